// Per-lane sample delay of 0 to 15 samples after the shared reader.
module upt_lane_deskew
  import kilauea_upt_pkg::*;
(
  input  logic                        clk,
  input  logic [1:0][ADC_W-1:0]       pair,
  input  logic [SKEW_W-1:0]           skew,
  output logic [1:0][ADC_W-1:0]       sample
);

  localparam int DEPTH = 1 << SKEW_W;   // samples older than the newest pair that a skew can reach

  // SAMPLE HISTORY
  // tap[d] is the sample d places before the newest one, tap[1:0] being the current pair.
  logic [DEPTH-2:0][ADC_W-1:0] history;
  logic [DEPTH:0][ADC_W-1:0]   tap;

  assign tap = {history, pair[0], pair[1]};

  always_ff @(posedge clk) begin
    history <= tap[DEPTH-2:0];
  end

  // SELECT
  always_ff @(posedge clk) begin
    sample[1] <= tap[skew];
    sample[0] <= tap[{1'b0, skew} + 1'b1];
  end

endmodule
