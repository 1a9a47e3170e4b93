// Soft-bit output register on the free-running core clock.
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

  always_ff @(posedge clk) begin
    sb_data <= cr_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sb_valid <= 1'b0;
      sb_first <= 1'b0;
      sb_last  <= 1'b0;
      sb_abort <= 1'b0;
    end else begin
      sb_valid <= cr_tag.valid;
      sb_first <= cr_tag.first;
      sb_last  <= cr_tag.last;
      sb_abort <= cr_tag.abort;
    end
  end

endmodule
