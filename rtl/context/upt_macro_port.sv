// Command and channel registers placed beside one memory macro.
module upt_macro_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,

  // COMMAND SOURCES, IN PRIORITY ORDER
  input  logic             preload_issue,
  input  logic [7:0]       preload_onu,
  input  logic             writeback_issue,
  input  logic             writeback_enable,
  input  logic [7:0]       burst_onu,
  input  logic             indirect_issue,
  input  logic             indirect_write,
  input  logic [7:0]       indirect_onu,
  input  logic [WIDTH-1:0] indirect_data,

  // CHANNEL REGISTER LOADS
  input  logic             read_done,
  input  logic [WIDTH-1:0] capture_enable,
  input  logic [WIDTH-1:0] capture_data,
  output logic [WIDTH-1:0] channel,

  // MACRO PINS
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  // COMMAND REGISTERS
  logic ce_q;
  logic indirect_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_q            <= 1'b0;
      macro_we        <= 1'b0;
      indirect_select <= 1'b0;
    end else if (preload_issue) begin
      ce_q            <= 1'b1;
      macro_we        <= 1'b0;
      indirect_select <= 1'b0;
    end else if (writeback_issue) begin
      ce_q            <= writeback_enable;
      macro_we        <= 1'b1;
      indirect_select <= 1'b0;
    end else if (indirect_issue) begin
      ce_q            <= 1'b1;
      macro_we        <= indirect_write;
      indirect_select <= 1'b1;
    end else begin
      ce_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (preload_issue) begin
      macro_addr <= preload_onu;
    end else if (writeback_issue) begin
      macro_addr <= burst_onu;
    end else if (indirect_issue) begin
      macro_addr <= indirect_onu;
    end
  end

  // A command registered before a core reset must not reach the macro in the reset cycles.
  assign macro_ce = ce_q && !reset;

  // CHANNEL REGISTER
  always_ff @(posedge clk) begin
    if (read_done) begin
      channel <= macro_rdata;
    end else begin
      channel <= (channel & ~capture_enable) | (capture_data & capture_enable);
    end
  end

  assign macro_wdata = indirect_select ? indirect_data : channel;

endmodule
