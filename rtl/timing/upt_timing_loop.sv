// Timing loop: interpolators on a six-sample window, Gardner detector and PI loop filter.
module upt_timing_loop
  import kilauea_upt_pkg::*;
(

  input  logic                               clk,
  input  logic                               reset,
  input  logic [LANES-1:0][1:0][ADC_W-1:0]   ing_sample,
  input  symbol_tag_t                        ing_tag,
  input  logic [3:0]                         cfg_kp_shift,
  input  logic [3:0]                         cfg_ki_shift,
  input  logic                               preload_valid,
  input  logic [PHASE_W-1:0]                 preload_tau,
  input  logic [PHASE_W-1:0]                 preload_integ,
  output logic [1:0][1:0][1:0][SAMPLE_W-1:0] tl_sample,
  output symbol_tag_t                        tl_tag,
  output logic                               capture_valid,
  output logic [PHASE_W-1:0]                 capture_tau,
  output logic [PHASE_W-1:0]                 capture_integ
);

  localparam int FRACTION_W = 6;
  localparam int ERROR_W    = 18;

  logic [PHASE_W-1:0] tau;
  logic [PHASE_W-1:0] integ;

  // SAMPLE WINDOW
  // Three symbols per lane, oldest sample at index 0.
  logic [LANES-1:0][5:0][ADC_W-1:0] window;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane] <= {ing_sample[lane], window[lane][5:2]};
    end
  end

  // INTERPOLATORS
  logic [FRACTION_W-1:0] weight;

  always_ff @(posedge clk) begin
    weight <= tau[PHASE_W-3 -: FRACTION_W];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar half = 0; half < 2; half++) begin : g_half
      upt_interpolator #(
        .OFFSET     (half),
        .FRACTION_W (FRACTION_W)
      ) u_interpolator (
        .clk      (clk),
        .window   (window[lane]),
        .position (tau[PHASE_W-1:PHASE_W-2]),
        .weight   (weight),
        .sample   (tl_sample[lane / 2][half][lane % 2])
      );
    end
  end

  // TAG
  symbol_tag_t [LAT_TIMING-2:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pipe <= '0;
      tl_tag   <= '0;
    end else begin
      tag_pipe <= {tag_pipe[LAT_TIMING-3:0], ing_tag};
      tl_tag   <= tag_pipe[LAT_TIMING-2];
    end
  end

  // DETECTOR AND LOOP FILTER
  logic signed [ERROR_W-1:0] error;
  logic                      error_valid;
  logic                      error_last;

  upt_gardner_detector #(.ERROR_W(ERROR_W)) u_detector (
    .clk         (clk),
    .reset       (reset),
    .tl_sample   (tl_sample),
    .valid       (tl_tag.valid),
    .last        (tl_tag.last),
    .error       (error),
    .error_valid (error_valid),
    .error_last  (error_last)
  );

  upt_timing_filter #(.ERROR_W(ERROR_W)) u_filter (
    .clk           (clk),
    .reset         (reset),
    .error         (error),
    .error_valid   (error_valid),
    .error_last    (error_last),
    .kp_shift      (cfg_kp_shift),
    .ki_shift      (cfg_ki_shift),
    .preload_valid (preload_valid),
    .preload_tau   (preload_tau),
    .preload_integ (preload_integ),
    .tau           (tau),
    .integ         (integ),
    .capture_valid (capture_valid)
  );

  assign capture_tau   = tau;
  assign capture_integ = integ;

endmodule
