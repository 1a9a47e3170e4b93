// Interface stub.
module upt_ingress
  import kilauea_upt_pkg::*;
(

  input  logic [LANES-1:0]                  lane_clk,
  input  logic [LANES-1:0]                  lane_rst_n,
  input  logic [LANES-1:0][LANE_WORD_W-1:0] lane_data,
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic [LANES-1:0][SKEW_W-1:0]      cfg_lane_skew,
  output logic                              ing_valid,
  output logic [LANES-1:0][1:0][ADC_W-1:0]  ing_sample,
  output logic [LANES-1:0]                  lane_in_reset,
  output logic                              lanes_aligned,
  output logic [LANES-1:0]                  lane_slip,
  output logic [LANES-1:0][POINTER_W-1:0]   lane_fill
);

  assign ing_valid = '0;
  assign ing_sample = '0;
  assign lane_in_reset = '0;
  assign lanes_aligned = '0;
  assign lane_slip = '0;
  assign lane_fill = '0;

endmodule
