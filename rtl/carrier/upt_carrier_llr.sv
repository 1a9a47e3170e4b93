// Final derotation by the fine phase estimate, LLR scaling and quadrant turn.
module upt_carrier_llr (
  input  logic                             clk,
  input  logic [3:0]                       cfg_llr_shift,
  input  logic signed [1:0][1:0][10:0]     r_s12,          // polarization, {Q, I}
  input  logic signed [8:0]                fine_cos,       // stage 12
  input  logic signed [8:0]                fine_sin,       // stage 12
  input  logic [1:0]                       quarter_s12,
  input  logic [1:0][1:0]                  quadrant,       // preamble decision per polarization
  output logic [19:0]                      llr_data        // stage 15
);

  // PRODUCTS
  logic signed [1:0][3:0][19:0] product;   // I cos, Q sin, Q cos, I sin
  logic [1:0]                   quarter_s13;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      product[p][0] <= $signed(r_s12[p][0]) * fine_cos;
      product[p][1] <= $signed(r_s12[p][1]) * fine_sin;
      product[p][2] <= $signed(r_s12[p][1]) * fine_cos;
      product[p][3] <= $signed(r_s12[p][0]) * fine_sin;
    end
    quarter_s13 <= quarter_s12;
  end

  // ROUNDED AND SCALED SUMS
  logic signed [1:0][1:0][10:0] scaled;
  logic [1:0]                   quarter_s14;

  always_ff @(posedge clk) begin
    logic signed [23:0] half;
    half = 24'sd64 <<< cfg_llr_shift;
    for (int p = 0; p < 2; p++) begin
      logic signed [23:0] sum_i;
      logic signed [23:0] sum_q;
      logic signed [23:0] shifted_i;
      logic signed [23:0] shifted_q;
      sum_i     = 24'($signed(product[p][0])) + 24'($signed(product[p][1])) + half;
      sum_q     = 24'($signed(product[p][2])) - 24'($signed(product[p][3])) + half;
      shifted_i = sum_i >>> (5'd7 + 5'(cfg_llr_shift));
      shifted_q = sum_q >>> (5'd7 + 5'(cfg_llr_shift));
      scaled[p][0] <= shifted_i[10:0];
      scaled[p][1] <= shifted_q[10:0];
    end
    quarter_s14 <= quarter_s13;
  end

  // LIMIT AND QUADRANT TURN
  function automatic logic signed [4:0] limit(input logic signed [10:0] value);
    if (value > 11'sd15) begin
      limit = 5'sd15;
    end else if (value < -11'sd15) begin
      limit = -5'sd15;
    end else begin
      limit = value[4:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [4:0] llr_i;
      logic signed [4:0] llr_q;
      logic [1:0]        turns;
      llr_i = limit(scaled[p][0]);
      llr_q = limit(scaled[p][1]);
      turns = quarter_s14 + quadrant[p];
      case (turns)
        2'd0: llr_data[10*p +: 10] <= {llr_q, llr_i};
        2'd1: llr_data[10*p +: 10] <= {-llr_i, llr_q};
        2'd2: llr_data[10*p +: 10] <= {-llr_q, -llr_i};
        default: llr_data[10*p +: 10] <= {llr_i, -llr_q};
      endcase
    end
  end

endmodule
