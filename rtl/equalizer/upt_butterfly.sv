// Two-by-two butterfly of T/2-spaced complex filters across the polarizations.
module upt_butterfly
  import kilauea_upt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [1:0][1:0][1:0][SAMPLE_W-1:0]      tl_sample,
  input  symbol_tag_t                             tl_tag,
  input  tap_set_t                                taps,
  output logic [1:0][1:0][EQ_W-1:0]               eq_out,
  output symbol_tag_t                             eq_tag,
  output logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] eq_window
);

  localparam int NIBBLE_W   = SAMPLE_W / 2;
  localparam int HALF_W     = TAP_W + NIBBLE_W + 1;          // pair sum of two tap x nibble products
  localparam int SUM_W      = HALF_W + $clog2(2 * TAPS);
  localparam int TOTAL_W    = SUM_W + NIBBLE_W + 1;
  localparam int OUT_SHIFT  = TAP_W - 2;                     // taps have 1.0 = 2**12
  localparam int QUOTIENT_W = TOTAL_W - OUT_SHIFT;

  localparam logic signed [TOTAL_W-1:0]    OUT_ROUND = TOTAL_W'(1) <<< (OUT_SHIFT - 1);
  localparam logic signed [QUOTIENT_W-1:0] OUT_MAX   = QUOTIENT_W'(2 ** (EQ_W - 1) - 1);
  localparam logic signed [QUOTIENT_W-1:0] OUT_MIN   = -QUOTIENT_W'(2 ** (EQ_W - 1));

  typedef logic [1:0][1:0][1:0][SAMPLE_W-1:0]      recent_t;   // polarization, window position 0 and 1, {Q, I}
  typedef logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] window_t;
  typedef logic signed [HALF_W-1:0]                half_t;
  typedef logic signed [SUM_W-1:0]                 sum_t;

  // TAG PIPELINE
  symbol_tag_t [LAT_EQ-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe <= {tag_pipe[LAT_EQ-2:0], tl_tag};
    end
  end

  assign eq_tag = tag_pipe[LAT_EQ-1];

  // SAMPLE PIPELINE
  // Only the newest pair moves between stages. The full windows at E3 and E6
  // take their older samples from the previous symbol in the same register,
  // which is valid because the stream does not pause while the clock runs.
  recent_t recent_1;
  recent_t recent_2;
  window_t window_3;
  recent_t recent_4;
  recent_t recent_5;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      recent_1[p][0] <= tl_sample[p][1];
      recent_1[p][1] <= tl_sample[p][0];
    end
    recent_2 <= recent_1;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (k < 2) begin
          window_3[p][k] <= recent_2[p][k];
        end else begin
          window_3[p][k] <= window_3[p][k-2];
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        recent_4[p][k] <= window_3[p][k];
      end
    end
    recent_5 <= recent_4;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (k < 2) begin
          eq_window[p][k] <= recent_5[p][k];
        end else begin
          eq_window[p][k] <= eq_window[p][k-2];
        end
      end
    end
  end

  // HALF PRODUCTS
  // Each sample splits into a signed upper and an unsigned lower nibble, so
  // every tap multiplies two 4-bit values here and the shift waits for E6.
  half_t [FILTERS-1:0][TAPS-1:0][1:0] upper_next;    // filter, tap, {Q, I}
  half_t [FILTERS-1:0][TAPS-1:0][1:0] lower_next;
  half_t [FILTERS-1:0][TAPS-1:0][1:0] upper_4;
  half_t [FILTERS-1:0][TAPS-1:0][1:0] lower_4;

  always_comb begin
    logic signed [TAP_W-1:0]    tap_i;
    logic signed [TAP_W-1:0]    tap_q;
    logic signed [NIBBLE_W-1:0] upper_i;
    logic signed [NIBBLE_W-1:0] upper_q;
    logic signed [NIBBLE_W:0]   lower_i;
    logic signed [NIBBLE_W:0]   lower_q;
    for (int f = 0; f < FILTERS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_i   = taps[f][k][0];
        tap_q   = taps[f][k][1];
        upper_i = window_3[f%2][k][0][SAMPLE_W-1:NIBBLE_W];
        upper_q = window_3[f%2][k][1][SAMPLE_W-1:NIBBLE_W];
        lower_i = {1'b0, window_3[f%2][k][0][NIBBLE_W-1:0]};
        lower_q = {1'b0, window_3[f%2][k][1][NIBBLE_W-1:0]};
        upper_next[f][k][0] = tap_i * upper_i - tap_q * upper_q;
        upper_next[f][k][1] = tap_i * upper_q + tap_q * upper_i;
        lower_next[f][k][0] = tap_i * lower_i - tap_q * lower_q;
        lower_next[f][k][1] = tap_i * lower_q + tap_q * lower_i;
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_4 <= upper_next;
    lower_4 <= lower_next;
  end

  // SUMS PER OUTPUT
  sum_t [1:0][1:0] upper_sum_next;                    // output polarization, {Q, I}
  sum_t [1:0][1:0] lower_sum_next;
  sum_t [1:0][1:0] upper_sum_5;
  sum_t [1:0][1:0] lower_sum_5;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        upper_sum_next[p][c] = '0;
        lower_sum_next[p][c] = '0;
        for (int b = 0; b < 2; b++) begin
          for (int k = 0; k < TAPS; k++) begin
            upper_sum_next[p][c] = upper_sum_next[p][c] + SUM_W'(upper_4[2*p+b][k][c]);
            lower_sum_next[p][c] = lower_sum_next[p][c] + SUM_W'(lower_4[2*p+b][k][c]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_sum_5 <= upper_sum_next;
    lower_sum_5 <= lower_sum_next;
  end

  // ROUND AND SATURATE
  logic [1:0][1:0][EQ_W-1:0] out_next;

  always_comb begin
    logic signed [QUOTIENT_W-1:0] quotient;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        quotient = QUOTIENT_W'(((TOTAL_W'(upper_sum_5[p][c]) <<< NIBBLE_W) + TOTAL_W'(lower_sum_5[p][c]) + OUT_ROUND) >>> OUT_SHIFT);
        if (quotient > OUT_MAX) begin
          out_next[p][c] = OUT_MAX[EQ_W-1:0];
        end else if (quotient < OUT_MIN) begin
          out_next[p][c] = OUT_MIN[EQ_W-1:0];
        end else begin
          out_next[p][c] = quotient[EQ_W-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    eq_out <= out_next;
  end

endmodule
