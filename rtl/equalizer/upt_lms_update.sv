// Decision-directed LMS engine that adapts and holds the butterfly taps.
module upt_lms_update
  import kilauea_upt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [1:0][1:0][EQ_W-1:0]               eq_out,
  // The update needs valid and last only. An aborted burst never shows last.
  /* verilator lint_off UNUSEDSIGNAL */
  input  symbol_tag_t                             eq_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  // Window positions from 2 on repeat the previous symbol's pair, which the
  // window register below already holds, so they are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] eq_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PHASE_W-1:0]                      lms_phase,
  input  logic [3:0]                              cfg_mu_shift,
  input  logic [7:0]                              cfg_ref_level,
  input  logic                                    preload_valid,
  input  tap_set_t                                preload_taps,
  output tap_set_t                                taps,
  output logic                                    capture_valid,
  output tap_set_t                                capture_taps
);

  localparam int NIBBLE_W   = SAMPLE_W / 2;
  localparam int PHASOR_W   = 9;                             // 1.0 = 128
  localparam int ERROR_W    = EQ_W + 1;
  localparam int DEROTATE_W = EQ_W + PHASOR_W + 1;
  localparam int REF_W      = 8 + PHASOR_W;                  // R cos and R sin, 1.0 = 128
  localparam int DECISION_W = REF_W + 1;
  localparam int HALF_W     = ERROR_W + NIBBLE_W + 1;        // pair sum of two error x nibble products
  localparam int GRADIENT_W = HALF_W + NIBBLE_W;
  localparam int FRACTION_W = TAP_ACC_W - TAP_W;

  localparam logic signed [DECISION_W-1:0] DECISION_ROUND = DECISION_W'(64);
  localparam logic signed [TAP_ACC_W:0]    ACC_MAX        = (TAP_ACC_W+1)'(2 ** (TAP_ACC_W - 1) - 1);
  localparam logic signed [TAP_ACC_W:0]    ACC_MIN        = -(TAP_ACC_W+1)'(2 ** (TAP_ACC_W - 1));

  typedef logic [1:0][1:0][1:0][SAMPLE_W-1:0]      recent_t;   // polarization, window position 0 and 1, {Q, I}
  typedef logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] window_t;
  typedef logic signed [EQ_W-1:0]                  output_t;
  typedef logic signed [ERROR_W-1:0]               error_t;
  typedef logic signed [HALF_W-1:0]                half_t;
  typedef logic signed [GRADIENT_W:0]              step_t;     // twice the step, rounding bit at 0
  typedef logic signed [TAP_ACC_W-1:0]             acc_t;

  // TAG PIPELINE
  logic [6:1] valid_pipe;
  logic [6:1] last_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], eq_tag.valid};
      last_pipe  <= {last_pipe[5:1], eq_tag.valid & eq_tag.last};
    end
  end

  logic update_enable;

  assign update_enable = valid_pipe[6];

  // CAPTURE
  output_t [1:0][1:0] z_1;                                   // polarization, {Q, I}
  output_t [1:0][1:0] z_2;
  output_t [1:0][1:0] z_3;
  recent_t            recent_1;
  recent_t            recent_2;
  recent_t            recent_3;
  window_t            window_4;

  always_ff @(posedge clk) begin
    z_1 <= eq_out;
    z_2 <= z_1;
    z_3 <= z_2;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        recent_1[p][k] <= eq_window[p][k];
      end
    end
    recent_2 <= recent_1;
    recent_3 <= recent_2;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (k < 2) begin
          window_4[p][k] <= recent_3[p][k];
        end else begin
          window_4[p][k] <= window_4[p][k-2];
        end
      end
    end
  end

  // PHASOR
  // The look-up has a stage of its own because lms_phase arrives one cycle
  // after eq_out and the table does not fit in front of a complex multiply.
  logic signed [PHASOR_W-1:0] cosine_2;
  logic signed [PHASOR_W-1:0] sine_2;

  always_ff @(posedge clk) begin
    {sine_2, cosine_2} <= upt_trig_pkg::unit_phasor(lms_phase);
  end

  // DECISION
  // Only the signs of the derotated output are kept. The decision is turned
  // back into the equalizer frame from R cos and R sin, so the error needs no
  // second complex multiply.
  logic [1:0][1:0]         negative_next;                   // polarization, {Q, I}
  logic [1:0][1:0]         negative_3;
  logic signed [8:0]       ref_level;
  logic signed [REF_W-1:0] ref_cos_3;
  logic signed [REF_W-1:0] ref_sin_3;

  always_comb begin
    logic signed [DEROTATE_W-1:0] derotated_i;
    logic signed [DEROTATE_W-1:0] derotated_q;
    for (int p = 0; p < 2; p++) begin
      derotated_i         = z_2[p][0] * cosine_2 + z_2[p][1] * sine_2;
      derotated_q         = z_2[p][1] * cosine_2 - z_2[p][0] * sine_2;
      negative_next[p][0] = derotated_i[DEROTATE_W-1];
      negative_next[p][1] = derotated_q[DEROTATE_W-1];
    end
  end

  assign ref_level = {1'b0, cfg_ref_level};

  always_ff @(posedge clk) begin
    negative_3 <= negative_next;
    ref_cos_3  <= ref_level * cosine_2;
    ref_sin_3  <= ref_level * sine_2;
  end

  // ERROR
  error_t [1:0][1:0] error_next;                             // polarization, {Q, I}
  error_t [1:0][1:0] error_4;

  always_comb begin
    logic signed [DECISION_W-1:0] term_cos;
    logic signed [DECISION_W-1:0] term_sin;
    error_t                       rotated_i;
    error_t                       rotated_q;
    for (int p = 0; p < 2; p++) begin
      term_cos         = negative_3[p][0] ? -DECISION_W'(ref_cos_3) : DECISION_W'(ref_cos_3);
      term_sin         = negative_3[p][1] ? DECISION_W'(ref_sin_3) : -DECISION_W'(ref_sin_3);
      rotated_i        = ERROR_W'((term_cos + term_sin + DECISION_ROUND) >>> 7);
      term_cos         = negative_3[p][1] ? -DECISION_W'(ref_cos_3) : DECISION_W'(ref_cos_3);
      term_sin         = negative_3[p][0] ? -DECISION_W'(ref_sin_3) : DECISION_W'(ref_sin_3);
      rotated_q        = ERROR_W'((term_cos + term_sin + DECISION_ROUND) >>> 7);
      error_next[p][0] = rotated_i - ERROR_W'(z_3[p][0]);
      error_next[p][1] = rotated_q - ERROR_W'(z_3[p][1]);
    end
  end

  always_ff @(posedge clk) begin
    error_4 <= error_next;
  end

  // GRADIENT HALF PRODUCTS
  // The window samples split into nibbles as in the butterfly.
  half_t [FILTERS-1:0][TAPS-1:0][1:0] upper_next;            // filter, tap, {Q, I}
  half_t [FILTERS-1:0][TAPS-1:0][1:0] lower_next;
  half_t [FILTERS-1:0][TAPS-1:0][1:0] upper_5;
  half_t [FILTERS-1:0][TAPS-1:0][1:0] lower_5;

  always_comb begin
    error_t                     error_i;
    error_t                     error_q;
    logic signed [NIBBLE_W-1:0] upper_i;
    logic signed [NIBBLE_W-1:0] upper_q;
    logic signed [NIBBLE_W:0]   lower_i;
    logic signed [NIBBLE_W:0]   lower_q;
    for (int f = 0; f < FILTERS; f++) begin
      error_i = error_4[f/2][0];
      error_q = error_4[f/2][1];
      for (int k = 0; k < TAPS; k++) begin
        upper_i             = window_4[f%2][k][0][SAMPLE_W-1:NIBBLE_W];
        upper_q             = window_4[f%2][k][1][SAMPLE_W-1:NIBBLE_W];
        lower_i             = {1'b0, window_4[f%2][k][0][NIBBLE_W-1:0]};
        lower_q             = {1'b0, window_4[f%2][k][1][NIBBLE_W-1:0]};
        upper_next[f][k][0] = error_i * upper_i + error_q * upper_q;
        upper_next[f][k][1] = error_q * upper_i - error_i * upper_q;
        lower_next[f][k][0] = error_i * lower_i + error_q * lower_q;
        lower_next[f][k][1] = error_q * lower_i - error_i * lower_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_5 <= upper_next;
    lower_5 <= lower_next;
  end

  // SCALE
  step_t [FILTERS-1:0][TAPS-1:0][1:0] step_next;
  step_t [FILTERS-1:0][TAPS-1:0][1:0] step_6;

  always_comb begin
    step_t doubled;
    for (int f = 0; f < FILTERS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int c = 0; c < 2; c++) begin
          doubled            = ((GRADIENT_W+1)'(upper_5[f][k][c]) <<< (NIBBLE_W + 1)) + ((GRADIENT_W+1)'(lower_5[f][k][c]) <<< 1);
          step_next[f][k][c] = doubled >>> cfg_mu_shift;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    step_6 <= step_next;
  end

  // ACCUMULATE
  acc_t [FILTERS-1:0][TAPS-1:0][1:0] accumulator;
  acc_t [FILTERS-1:0][TAPS-1:0][1:0] accumulator_next;

  always_comb begin
    logic signed [TAP_ACC_W:0] total;
    for (int f = 0; f < FILTERS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int c = 0; c < 2; c++) begin
          // The rounding bit is zero-extended by concatenation: some readers extend a bit-select of a
          // signed element with its sign.
          total = (TAP_ACC_W+1)'(accumulator[f][k][c]) + (TAP_ACC_W+1)'(step_6[f][k][c] >>> 1) + {{TAP_ACC_W{1'b0}}, step_6[f][k][c][0]};
          if (total > ACC_MAX) begin
            accumulator_next[f][k][c] = ACC_MAX[TAP_ACC_W-1:0];
          end else if (total < ACC_MIN) begin
            accumulator_next[f][k][c] = ACC_MIN[TAP_ACC_W-1:0];
          end else begin
            accumulator_next[f][k][c] = total[TAP_ACC_W-1:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int c = 0; c < 2; c++) begin
          if (preload_valid) begin
            accumulator[f][k][c] <= {preload_taps[f][k][c], FRACTION_W'(0)};
          end else if (update_enable) begin
            accumulator[f][k][c] <= accumulator_next[f][k][c];
          end
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int c = 0; c < 2; c++) begin
          taps[f][k][c] = accumulator[f][k][c][TAP_ACC_W-1:FRACTION_W];
        end
      end
    end
  end

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= last_pipe[6];
    end
  end

  assign capture_taps = taps;

  // ASSERTIONS
  // A reset that is still unknown from a four-state start disables the checks like an asserted one.
  // An accumulator write enabled in the cycle before edge T+7 lands exactly
  // LMS_LOOP edges after the eq_out register edge T of its symbol.
  tap_update_delay : assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(eq_tag.valid, LMS_LOOP - 1) |-> update_enable);
  tap_update_source : assert property (@(posedge clk) disable iff (reset !== 1'b0) update_enable |-> $past(eq_tag.valid, LMS_LOOP - 1));
  tap_single_writer : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(preload_valid && update_enable));

endmodule
