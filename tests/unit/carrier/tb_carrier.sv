// Unit testbench of the carrier recovery and the soft-bit output register against model vectors.
`timescale 1ns / 1ps

module tb;
  import kilauea_upt_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int RESET_CYCLES = 20;

  // DUT
  logic                        clk = 1'b0;
  logic                        reset;
  logic [1:0][1:0][EQ_W-1:0]   eq_out;
  symbol_tag_t                 eq_tag;
  logic [PHASE_W-1:0]          lms_phase;
  logic [5:0]                  cfg_preamble_length;
  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x;
  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y;
  logic [3:0]                  cfg_freq_kp_shift;
  logic [3:0]                  cfg_freq_ki_shift;
  logic [3:0]                  cfg_llr_shift;
  logic [7:0]                  cfg_ref_level;
  logic [15:0]                 cfg_error_limit;
  logic                        preload_valid;
  logic [PHASE_W-1:0]          preload_freq;
  logic [PHASE_W-1:0]          preload_phase;
  logic [19:0]                 cr_data;
  symbol_tag_t                 cr_tag;
  logic [2:0]                  burst_offset;
  logic                        burst_offset_valid;
  logic                        capture_valid;
  logic [PHASE_W-1:0]          capture_freq;
  logic [PHASE_W-1:0]          capture_phase;
  logic [STAT_W-1:0]           capture_error;
  logic [15:0]                 capture_slips;
  logic                        capture_converged;
  logic [19:0]                 sb_data;
  logic                        sb_valid;
  logic                        sb_first;
  logic                        sb_last;
  logic                        sb_abort;

  always #0.5 clk = ~clk;

  upt_carrier u_carrier (
    .clk                 (clk),
    .reset               (reset),
    .eq_out              (eq_out),
    .eq_tag              (eq_tag),
    .lms_phase           (lms_phase),
    .cfg_preamble_length (cfg_preamble_length),
    .cfg_preamble_x      (cfg_preamble_x),
    .cfg_preamble_y      (cfg_preamble_y),
    .cfg_freq_kp_shift   (cfg_freq_kp_shift),
    .cfg_freq_ki_shift   (cfg_freq_ki_shift),
    .cfg_llr_shift       (cfg_llr_shift),
    .cfg_ref_level       (cfg_ref_level),
    .cfg_error_limit     (cfg_error_limit),
    .preload_valid       (preload_valid),
    .preload_freq        (preload_freq),
    .preload_phase       (preload_phase),
    .cr_data             (cr_data),
    .cr_tag              (cr_tag),
    .burst_offset        (burst_offset),
    .burst_offset_valid  (burst_offset_valid),
    .capture_valid       (capture_valid),
    .capture_freq        (capture_freq),
    .capture_phase       (capture_phase),
    .capture_error       (capture_error),
    .capture_slips       (capture_slips),
    .capture_converged   (capture_converged)
  );

  upt_soft_output u_output (
    .clk      (clk),
    .reset    (reset),
    .cr_data  (cr_data),
    .cr_tag   (cr_tag),
    .sb_data  (sb_data),
    .sb_valid (sb_valid),
    .sb_first (sb_first),
    .sb_last  (sb_last),
    .sb_abort (sb_abort)
  );

  // VECTORS
  logic [79:0]  stimulus [MAX_CYCLES];
  logic [127:0] expected [MAX_CYCLES];
  logic [63:0]  config_words [9];
  string        folder;
  int           cycles;
  int           failures;
  int           checks;

  task automatic check(input string what, input int cycle, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      if (failures <= 10) begin
        $display("MISMATCH %s cycle %0d: rtl %h model %h", what, cycle, seen, wanted);
      end
    end
  endtask

  // OUTPUT REGISTER
  symbol_tag_t tag_before;
  logic [19:0] data_before;

  always @(posedge clk) begin
    tag_before  <= reset ? '0 : cr_tag;
    data_before <= cr_data;
  end

  // RUN
  initial begin
    if (!$value$plusargs("VECTORS=%s", folder)) begin
      folder = "build/carrier/vectors/long_preamble";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/config.hex"}, config_words);
    cfg_preamble_length = config_words[0][5:0];
    cfg_preamble_x      = config_words[1];
    cfg_preamble_y      = config_words[2];
    cfg_freq_kp_shift   = config_words[3][3:0];
    cfg_freq_ki_shift   = config_words[4][3:0];
    cfg_llr_shift       = config_words[5][3:0];
    cfg_ref_level       = config_words[6][7:0];
    cfg_error_limit     = config_words[7][15:0];
    cycles              = int'(config_words[8]);
    failures            = 0;
    checks              = 0;

    reset         = 1'b1;
    eq_out        = '0;
    eq_tag        = '0;
    preload_valid = 1'b0;
    preload_freq  = '0;
    preload_phase = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;

    for (int c = 0; c < cycles; c++) begin
      logic [79:0]  drive;
      logic [127:0] want;
      @(negedge clk);
      want = expected[c];
      if (want[127]) begin
        check("lms_phase", c, 64'(lms_phase), 64'(want[15:0]));
      end
      check("cr_tag", c, 64'(cr_tag), 64'(want[39:36]));
      if (want[126]) begin
        check("cr_data", c, 64'(cr_data), 64'(want[35:16]));
      end
      check("burst_offset_valid", c, 64'(burst_offset_valid), 64'(want[43]));
      if (want[43]) begin
        check("burst_offset", c, 64'(burst_offset), 64'(want[42:40]));
      end
      check("capture_valid", c, 64'(capture_valid), 64'(want[44]));
      if (want[44]) begin
        check("capture_freq", c, 64'(capture_freq), 64'(want[60:45]));
        check("capture_phase", c, 64'(capture_phase), 64'(want[76:61]));
        check("capture_error", c, 64'(capture_error), 64'(want[108:77]));
        check("capture_slips", c, 64'(capture_slips), 64'(want[124:109]));
        check("capture_converged", c, 64'(capture_converged), 64'(want[125]));
      end
      check("sb_flags", c, 64'({sb_valid, sb_first, sb_last, sb_abort}), 64'(tag_before));
      if (sb_valid) begin
        check("sb_data", c, 64'(sb_data), 64'(data_before));
      end

      drive         = stimulus[c];
      eq_out        = drive[39:0];
      eq_tag        = drive[43:40];
      preload_valid = drive[44];
      preload_freq  = drive[60:45];
      preload_phase = drive[76:61];
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "carrier unit bench failed on %s", folder);
    end
    $finish;
  end

endmodule
