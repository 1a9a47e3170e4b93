// Reset synchronizer: asserts on a clock edge soon after the pin, releases HOLD_CYCLES edges after it.
module upt_reset_sync #(
  parameter int HOLD_CYCLES = 32
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_coming   // high from the edge before reset rises until the pin's release is seen
);

  // ASYNCHRONOUS STAGES
  // Kit flip-flops with an asynchronous clear and set: scan flip-flops have neither.
  logic first_qn;
  logic second_qn;

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  // SYNCHRONOUS ASSERTION
  // Two plain stages make assertion as well as release land on a clock edge, so that
  // every register and memory enable of the domain sees the reset in the same cycle.
  logic released_meta;
  logic released;

  always_ff @(posedge clk) begin
    released_meta <= second_qn;
    released      <= released_meta;
  end

  // RELEASE HOLD
  localparam int COUNT_W = $clog2(HOLD_CYCLES + 1);

  logic [COUNT_W-1:0] hold_count;
  logic               hold_reset;

  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= COUNT_W'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Every register of the domain resets through its D input, which the scan enable overrides
  // while the chains shift, so the reset needs no test-mode path around these stages.
  always_ff @(posedge clk) begin
    hold_reset <= !released || (hold_count != '0);
  end

  assign reset        = hold_reset;
  assign reset_coming = !released;

endmodule
