// Saturating event counter, cleared by a register write.
module upt_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (event_pulse && count != '1) begin
      count <= count + 1'b1;
    end
  end

endmodule
