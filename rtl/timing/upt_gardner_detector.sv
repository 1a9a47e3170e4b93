// Gardner timing error summed over both polarizations.
module upt_gardner_detector
  import kilauea_upt_pkg::*;
#(
  parameter int ERROR_W = 18
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic [1:0][1:0][1:0][SAMPLE_W-1:0] tl_sample,   // polarization, on time / midpoint, {Q, I}
  input  logic                               valid,
  input  logic                               last,
  output logic signed [ERROR_W-1:0]          error,
  output logic                               error_valid,
  output logic                               error_last
);

  localparam int DIFF_W    = SAMPLE_W + 1;
  localparam int PRODUCT_W = DIFF_W + SAMPLE_W - 1;   // |diff * midpoint| < 2**15

  // SYMBOL DIFFERENCE
  logic [1:0][1:0][SAMPLE_W-1:0]       on_time_previous;
  logic [1:0][1:0][SAMPLE_W-1:0]       midpoint_previous;
  logic signed [1:0][1:0][DIFF_W-1:0]  difference;
  logic signed [1:0][1:0][SAMPLE_W-1:0] midpoint;

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      for (int part = 0; part < 2; part++) begin
        on_time_previous[pol][part]  <= tl_sample[pol][0][part];
        midpoint_previous[pol][part] <= tl_sample[pol][1][part];
        difference[pol][part]        <= DIFF_W'($signed(on_time_previous[pol][part])) - DIFF_W'($signed(tl_sample[pol][0][part]));
        midpoint[pol][part]          <= midpoint_previous[pol][part];
      end
    end
  end

  // PRODUCTS
  logic signed [1:0][1:0][PRODUCT_W-1:0] product;

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      for (int part = 0; part < 2; part++) begin
        product[pol][part] <= PRODUCT_W'($signed(difference[pol][part]) * $signed(midpoint[pol][part]));
      end
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    error <= ERROR_W'($signed(product[0][0])) + ERROR_W'($signed(product[0][1]))
           + ERROR_W'($signed(product[1][0])) + ERROR_W'($signed(product[1][1]));
  end

  // SYMBOL FLAGS
  logic [2:0] valid_pipe;
  logic [2:0] last_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid};
      last_pipe  <= {last_pipe[1:0], last};
    end
  end

  assign error_valid = valid_pipe[2];
  assign error_last  = last_pipe[2];

endmodule
