// Interface stub.
module upt_soft_output
  import kilauea_upt_pkg::*;
(

  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] cr_data,
  input  symbol_tag_t cr_tag,
  output logic [19:0] sb_data,
  output logic        sb_valid,
  output logic        sb_first,
  output logic        sb_last,
  output logic        sb_abort
);

  assign sb_data = '0;
  assign sb_valid = '0;
  assign sb_first = '0;
  assign sb_last = '0;
  assign sb_abort = '0;

endmodule
