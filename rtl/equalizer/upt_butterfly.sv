// Interface stub.
module upt_butterfly
  import kilauea_upt_pkg::*;
(

  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [1:0][1:0][1:0][SAMPLE_W-1:0]     tl_sample,
  input  symbol_tag_t                            tl_tag,
  input  tap_set_t                               taps,
  output logic [1:0][1:0][EQ_W-1:0]              eq_out,
  output symbol_tag_t                            eq_tag,
  output logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] eq_window
);

  assign eq_out = '0;
  assign eq_tag = '0;
  assign eq_window = '0;

endmodule
