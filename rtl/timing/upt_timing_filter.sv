// Proportional-integral loop filter and timing phase register.
module upt_timing_filter
  import kilauea_upt_pkg::*;
#(
  parameter int ERROR_W = 18
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic signed [ERROR_W-1:0]  error,
  input  logic                       error_valid,
  input  logic                       error_last,
  input  logic [3:0]                 kp_shift,
  input  logic [3:0]                 ki_shift,
  input  logic                       preload_valid,
  input  logic [PHASE_W-1:0]         preload_tau,
  input  logic [PHASE_W-1:0]         preload_integ,
  output logic [PHASE_W-1:0]         tau,
  output logic [PHASE_W-1:0]         integ,
  output logic                       capture_valid
);

  localparam logic [PHASE_W-1:0] TAU_RESET   = 16'h8000;
  localparam int                 INTEG_SHIFT = 8;
  localparam int                 INTEG_SUM_W = ERROR_W + 1;
  localparam int                 TAU_SUM_W   = ERROR_W + 2;

  // GAIN SHIFTS
  // Both shifts round half up. The bit below each cut goes on as a carry into the next add.
  logic signed [ERROR_W-1:0] proportional;
  logic signed [ERROR_W-1:0] integral;
  logic                      proportional_round;
  logic                      integral_round;
  logic [1:0]                shift_flags;

  always_ff @(posedge clk) begin
    proportional       <= error >>> kp_shift;
    integral           <= error >>> ki_shift;
    proportional_round <= (kp_shift != '0) && error[{1'b0, kp_shift - 4'd1}];
    integral_round     <= (ki_shift != '0) && error[{1'b0, ki_shift - 4'd1}];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_flags <= '0;
    end else begin
      shift_flags <= {error_valid && error_last, error_valid};
    end
  end

  // INTEGRATOR
  logic signed [INTEG_SUM_W-1:0] integ_sum;
  logic signed [ERROR_W-1:0]     proportional_delayed;
  logic                          proportional_round_delayed;
  logic [1:0]                    integ_flags;

  assign integ_sum = INTEG_SUM_W'($signed(integ)) + INTEG_SUM_W'(integral) + INTEG_SUM_W'(integral_round);

  always_ff @(posedge clk) begin
    if (reset) begin
      integ <= '0;
    end else if (preload_valid) begin
      integ <= preload_integ;
    end else if (shift_flags[0]) begin
      if (integ_sum > INTEG_SUM_W'(32767)) begin
        integ <= 16'h7FFF;
      end else if (integ_sum < -INTEG_SUM_W'(32768)) begin
        integ <= 16'h8000;
      end else begin
        integ <= integ_sum[PHASE_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    proportional_delayed       <= proportional;
    proportional_round_delayed <= proportional_round;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      integ_flags <= '0;
    end else begin
      integ_flags <= shift_flags;
    end
  end

  // TIMING PHASE
  // tau stays inside the six-sample window: it saturates at 0 and at 0xFFFF.
  logic signed [TAU_SUM_W-1:0] tau_sum;

  assign tau_sum = TAU_SUM_W'({1'b0, tau}) + TAU_SUM_W'(proportional_delayed) + TAU_SUM_W'(proportional_round_delayed)
                 + TAU_SUM_W'($signed(integ[PHASE_W-1:INTEG_SHIFT])) + TAU_SUM_W'(integ[INTEG_SHIFT-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      tau <= TAU_RESET;
    end else if (preload_valid) begin
      tau <= preload_tau;
    end else if (integ_flags[0]) begin
      if (tau_sum < 0) begin
        tau <= '0;
      end else if (tau_sum > TAU_SUM_W'(16'hFFFF)) begin
        tau <= '1;
      end else begin
        tau <= tau_sum[PHASE_W-1:0];
      end
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= integ_flags[1];
    end
  end

endmodule
