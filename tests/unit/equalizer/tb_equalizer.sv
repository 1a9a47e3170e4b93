// Unit testbench of the butterfly and the LMS engine against the model's vectors.
`timescale 1ns / 1ps

module tb;
  import kilauea_upt_pkg::*;

  localparam int MAX_CYCLES = 4096;

  typedef logic [1:0][1:0][1:0][SAMPLE_W-1:0]      pair_set_t;
  typedef logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] window_t;
  typedef logic [1:0][1:0][EQ_W-1:0]               output_t;

  typedef struct packed {
    logic               done;
    logic               reset;
    logic               preload_valid;
    logic [3:0]         mu_shift;
    logic [7:0]         ref_level;
    logic [PHASE_W-1:0] lms_phase;
    symbol_tag_t        tag;
    pair_set_t          sample;
    tap_set_t           preload_taps;
  } stimulus_t;

  typedef struct packed {
    logic        check_output;
    logic        check_taps;
    logic        check_capture;
    logic        capture_valid;
    symbol_tag_t tag;
    output_t     z;
    window_t     window;
    tap_set_t    taps;
  } expected_t;

  stimulus_t stimulus [MAX_CYCLES];
  expected_t expected [MAX_CYCLES];

  // DESIGN
  logic               clk;
  logic               reset;
  pair_set_t          tl_sample;
  symbol_tag_t        tl_tag;
  tap_set_t           taps;
  output_t            eq_out;
  symbol_tag_t        eq_tag;
  window_t            eq_window;
  logic [PHASE_W-1:0] lms_phase;
  logic [3:0]         cfg_mu_shift;
  logic [7:0]         cfg_ref_level;
  logic               preload_valid;
  tap_set_t           preload_taps;
  logic               capture_valid;
  tap_set_t           capture_taps;

  upt_butterfly u_butterfly (
    .clk        (clk),
    .reset      (reset),
    .tl_sample  (tl_sample),
    .tl_tag     (tl_tag),
    .taps       (taps),
    .eq_out     (eq_out),
    .eq_tag     (eq_tag),
    .eq_window  (eq_window)
  );

  upt_lms_update u_lms (
    .clk            (clk),
    .reset          (reset),
    .eq_out         (eq_out),
    .eq_tag         (eq_tag),
    .eq_window      (eq_window),
    .lms_phase      (lms_phase),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_ref_level  (cfg_ref_level),
    .preload_valid  (preload_valid),
    .preload_taps   (preload_taps),
    .taps           (taps),
    .capture_valid  (capture_valid),
    .capture_taps   (capture_taps)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DRIVE AND COMPARE
  int output_misses;
  int window_misses;
  int tag_misses;
  int tap_misses;
  int capture_misses;
  int outputs_checked;
  int taps_checked;
  int captures_seen;

  task automatic apply(input stimulus_t line);
    reset         = line.reset;
    preload_valid = line.preload_valid;
    preload_taps  = line.preload_taps;
    cfg_mu_shift  = line.mu_shift;
    cfg_ref_level = line.ref_level;
    lms_phase     = line.lms_phase;
    tl_tag        = line.tag;
    tl_sample     = line.sample;
  endtask

  task automatic report_miss(input string what, input int cycle, input logic [1023:0] seen, input logic [1023:0] wanted);
    if (output_misses + window_misses + tag_misses + tap_misses + capture_misses <= 10) begin
      $display("MISS %s in cycle %0d: seen %0h, expected %0h", what, cycle, seen, wanted);
    end
  endtask

  task automatic compare(input int cycle, input expected_t line);
    if (line.check_output) begin
      outputs_checked++;
      if (eq_out !== line.z) begin
        output_misses++;
        report_miss("eq_out", cycle, 1024'(eq_out), 1024'(line.z));
      end
      if (eq_window !== line.window) begin
        window_misses++;
        report_miss("eq_window", cycle, 1024'(eq_window), 1024'(line.window));
      end
    end
    if (line.check_taps) begin
      taps_checked++;
      if (taps !== line.taps) begin
        tap_misses++;
        report_miss("taps", cycle, 1024'(taps), 1024'(line.taps));
      end
    end
    if (line.check_capture) begin
      if (eq_tag !== line.tag) begin
        tag_misses++;
        report_miss("eq_tag", cycle, 1024'(eq_tag), 1024'(line.tag));
      end
      if (capture_valid !== line.capture_valid) begin
        capture_misses++;
        report_miss("capture_valid", cycle, 1024'(capture_valid), 1024'(line.capture_valid));
      end
      if (line.capture_valid) begin
        captures_seen++;
        if (capture_taps !== line.taps) begin
          capture_misses++;
          report_miss("capture_taps", cycle, 1024'(capture_taps), 1024'(line.taps));
        end
      end
    end
  endtask

  initial begin
    string folder;
    int    cycle;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/equalizer/vectors";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    cycle = 0;
    apply(stimulus[0]);
    while (stimulus[cycle].done !== 1'b1) begin
      @(negedge clk);
      cycle++;
      compare(cycle, expected[cycle]);
      apply(stimulus[cycle]);
    end

    // RESULTS
    $display("cycles %0d, outputs checked %0d, tap sets checked %0d, captures %0d", cycle + 1, outputs_checked, taps_checked, captures_seen);
    $display("misses: eq_out %0d, eq_window %0d, eq_tag %0d, taps %0d, capture %0d", output_misses, window_misses, tag_misses, tap_misses, capture_misses);
    if (output_misses + window_misses + tag_misses + tap_misses + capture_misses != 0 || outputs_checked == 0 || captures_seen == 0) begin
      $error("equalizer unit testbench FAILED");
    end else begin
      $display("equalizer unit testbench PASSED");
    end
    $finish;
  end

endmodule
