// Coherent burst-mode upstream tracker for one PON port: four ADC lanes in, DP-QPSK soft bits out.
module kilauea_upt
  import kilauea_upt_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // ADC LANES (XI, XQ, YI, YQ)
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [23:0] lane0_data,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [23:0] lane1_data,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [23:0] lane2_data,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [23:0] lane3_data,

  // BURST GRANT FROM THE MAC
  input  logic        grant_start,
  input  logic [7:0]  grant_onu,
  input  logic [15:0] grant_length,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SOFT BITS TO THE FEC DECODER
  output logic [19:0] sb_data,
  output logic        sb_valid,
  output logic        sb_first,
  output logic        sb_last,
  output logic        sb_abort,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // RESETS
  logic core_reset;
  logic apb_reset;
  logic apb_reset_coming;

  upt_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .reset        (core_reset),
    .reset_coming ()
  );

  upt_reset_sync u_apb_reset_sync (
    .clk          (apb_clk),
    .rst_n        (apb_rst_n),
    .reset        (apb_reset),
    .reset_coming (apb_reset_coming)
  );

  // LANE INGRESS
  logic [LANES-1:0]                        lane_clk;
  logic [LANES-1:0]                        lane_rst_n;
  logic [LANES-1:0][LANE_WORD_W-1:0]       lane_data;
  logic [LANES-1:0][SKEW_W-1:0]            cfg_lane_skew;
  logic                                    ing_valid;
  logic [LANES-1:0][1:0][ADC_W-1:0]        ing_sample;
  logic [LANES-1:0]                        lane_in_reset;
  logic                                    lanes_aligned;
  logic [LANES-1:0]                        lane_slip;
  logic [LANES-1:0][POINTER_W-1:0]         lane_fill;

  assign lane_clk   = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};

  upt_ingress u_ingress (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane_data     (lane_data),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .cfg_lane_skew (cfg_lane_skew),
    .ing_valid     (ing_valid),
    .ing_sample    (ing_sample),
    .lane_in_reset (lane_in_reset),
    .lanes_aligned (lanes_aligned),
    .lane_slip     (lane_slip),
    .lane_fill     (lane_fill)
  );

  // CONTEXT MANAGER AND REGISTERS
  symbol_tag_t                 ing_tag;
  logic [3:0]                  unit_clock_enable;   // timing, equalizer, LMS, carrier
  logic                        preload_valid;
  tap_set_t                    preload_taps;
  logic [PHASE_W-1:0]          preload_tau;
  logic [PHASE_W-1:0]          preload_integ;
  logic [PHASE_W-1:0]          preload_freq;
  logic [PHASE_W-1:0]          preload_phase;
  logic                        timing_capture_valid;
  logic [PHASE_W-1:0]          timing_capture_tau;
  logic [PHASE_W-1:0]          timing_capture_integ;
  logic                        lms_capture_valid;
  tap_set_t                    lms_capture_taps;
  logic                        carrier_capture_valid;
  logic [PHASE_W-1:0]          carrier_capture_freq;
  logic [PHASE_W-1:0]          carrier_capture_phase;
  logic [STAT_W-1:0]           carrier_capture_error;
  logic [15:0]                 carrier_capture_slips;
  logic                        carrier_capture_converged;
  logic [3:0]                  burst_timing_kp_shift;
  logic [3:0]                  burst_timing_ki_shift;
  logic [3:0]                  burst_mu_shift;
  logic [7:0]                  burst_ref_level;
  logic [5:0]                  burst_preamble_length;
  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x;
  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y;
  logic                        burst_accepted;
  logic [3:0]                  burst_freq_kp_shift;
  logic [3:0]                  burst_freq_ki_shift;
  logic [3:0]                  burst_llr_shift;
  logic [15:0]                 burst_error_limit;
  logic [2:0]                  burst_offset;         // preamble position found, -2 to +2 symbols
  logic                        burst_offset_valid;

  logic [3:0]                  ctx_ce;
  logic [3:0]                  ctx_we;
  logic [3:0][ONU_W-1:0]       ctx_addr;
  logic [3:0][CTX_W-1:0]       ctx_wdata;
  logic [3:0][CTX_W-1:0]       ctx_rdata;
  logic [1:0]                  stat_ce;
  logic [1:0]                  stat_we;
  logic [1:0][ONU_W-1:0]       stat_addr;
  logic [1:0][STAT_W-1:0]      stat_wdata;
  logic [1:0][STAT_W-1:0]      stat_rdata;

  upt_context_manager u_context (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .apb_clk                   (apb_clk),
    .apb_reset                 (apb_reset),
    .apb_reset_coming          (apb_reset_coming),
    .grant_start               (grant_start),
    .grant_onu                 (grant_onu),
    .grant_length              (grant_length),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .ing_valid                 (ing_valid),
    .lane_in_reset             (lane_in_reset),
    .lanes_aligned             (lanes_aligned),
    .lane_slip                 (lane_slip),
    .lane_fill                 (lane_fill),
    .ing_tag                   (ing_tag),
    .unit_clock_enable         (unit_clock_enable),
    .preload_valid             (preload_valid),
    .preload_taps              (preload_taps),
    .preload_tau               (preload_tau),
    .preload_integ             (preload_integ),
    .preload_freq              (preload_freq),
    .preload_phase             (preload_phase),
    .timing_capture_valid      (timing_capture_valid),
    .timing_capture_tau        (timing_capture_tau),
    .timing_capture_integ      (timing_capture_integ),
    .lms_capture_valid         (lms_capture_valid),
    .lms_capture_taps          (lms_capture_taps),
    .carrier_capture_valid     (carrier_capture_valid),
    .carrier_capture_freq      (carrier_capture_freq),
    .carrier_capture_phase     (carrier_capture_phase),
    .carrier_capture_error     (carrier_capture_error),
    .carrier_capture_slips     (carrier_capture_slips),
    .carrier_capture_converged (carrier_capture_converged),
    .burst_offset              (burst_offset),
    .burst_offset_valid        (burst_offset_valid),
    .cfg_lane_skew             (cfg_lane_skew),
    .burst_timing_kp_shift     (burst_timing_kp_shift),
    .burst_timing_ki_shift     (burst_timing_ki_shift),
    .burst_mu_shift            (burst_mu_shift),
    .burst_ref_level           (burst_ref_level),
    .burst_preamble_length     (burst_preamble_length),
    .cfg_preamble_x            (cfg_preamble_x),
    .cfg_preamble_y            (cfg_preamble_y),
    .burst_accepted            (burst_accepted),
    .burst_freq_kp_shift       (burst_freq_kp_shift),
    .burst_freq_ki_shift       (burst_freq_ki_shift),
    .burst_llr_shift           (burst_llr_shift),
    .burst_error_limit         (burst_error_limit),
    .ctx_ce                    (ctx_ce),
    .ctx_we                    (ctx_we),
    .ctx_addr                  (ctx_addr),
    .ctx_wdata                 (ctx_wdata),
    .ctx_rdata                 (ctx_rdata),
    .stat_ce                   (stat_ce),
    .stat_we                   (stat_we),
    .stat_addr                 (stat_addr),
    .stat_wdata                (stat_wdata),
    .stat_rdata                (stat_rdata)
  );

  // MEMORY CLOCK GATES
  // A macro's clock runs only on the cycles on which it is accessed. The enable is the macro's
  // ce, whose terms (the command register and the core reset) are both registers, so these
  // gates take no core reset term. Test mode holds them open, as it does the unit gates.
  logic [3:0] ctx_clk;
  logic [1:0] stat_clk;

  upt_clock_gate u_cg_ctx0 (.clk(core_clk), .enable(ctx_ce[0]), .test_mode(test_mode), .gated_clk(ctx_clk[0]));
  upt_clock_gate u_cg_ctx1 (.clk(core_clk), .enable(ctx_ce[1]), .test_mode(test_mode), .gated_clk(ctx_clk[1]));
  upt_clock_gate u_cg_ctx2 (.clk(core_clk), .enable(ctx_ce[2]), .test_mode(test_mode), .gated_clk(ctx_clk[2]));
  upt_clock_gate u_cg_ctx3 (.clk(core_clk), .enable(ctx_ce[3]), .test_mode(test_mode), .gated_clk(ctx_clk[3]));
  upt_clock_gate u_cg_err  (.clk(core_clk), .enable(stat_ce[0]), .test_mode(test_mode), .gated_clk(stat_clk[0]));
  upt_clock_gate u_cg_slip (.clk(core_clk), .enable(stat_ce[1]), .test_mode(test_mode), .gated_clk(stat_clk[1]));

  // Outside test mode a macro's clock rises at exactly the core edges before which its ce was
  // high, in reset cycles too. Sampled at the falling edge, the gated clock shows whether the
  // last rising edge passed. The checks start once the core reset is known.
  logic [5:0] macro_ce;
  logic [5:0] macro_clk;

  assign macro_ce  = {stat_ce, ctx_ce};
  assign macro_clk = {stat_clk, ctx_clk};

  for (genvar m = 0; m < 6; m++) begin : g_macro_clock_check
    macro_edge_on_access : assert property (@(negedge core_clk) disable iff (test_mode !== 1'b0 || $isunknown(core_reset))
      !$isunknown($past(macro_ce[m])) |-> macro_clk[m] == $past(macro_ce[m]));
    macro_no_edge_idle : assert property (@(posedge macro_clk[m]) disable iff (test_mode !== 1'b0 || $isunknown(core_reset))
      macro_ce[m]);
  end

  // CONTEXT AND STATISTICS MEMORIES
  // Test mode holds each macro's CE pin low, so that a scan test leaves the contexts as they
  // were. The term is test_mode and not scan_en, because the capture cycles run with scan_en
  // low. The clock gates above keep ce as their enable and stay open in test mode, so that
  // the shift mode still times the macro inputs.
  logic [3:0] ctx_pin_ce;
  logic [1:0] stat_pin_ce;

  assign ctx_pin_ce  = ctx_ce & ~{4{test_mode}};
  assign stat_pin_ce = stat_ce & ~{2{test_mode}};

  upt_sram_ctx u_ctx0 (.clk(ctx_clk[0]), .ce(ctx_pin_ce[0]), .we(ctx_we[0]), .addr(ctx_addr[0]), .wdata(ctx_wdata[0]), .rdata(ctx_rdata[0]));
  upt_sram_ctx u_ctx1 (.clk(ctx_clk[1]), .ce(ctx_pin_ce[1]), .we(ctx_we[1]), .addr(ctx_addr[1]), .wdata(ctx_wdata[1]), .rdata(ctx_rdata[1]));
  upt_sram_ctx u_ctx2 (.clk(ctx_clk[2]), .ce(ctx_pin_ce[2]), .we(ctx_we[2]), .addr(ctx_addr[2]), .wdata(ctx_wdata[2]), .rdata(ctx_rdata[2]));
  upt_sram_ctx u_ctx3 (.clk(ctx_clk[3]), .ce(ctx_pin_ce[3]), .we(ctx_we[3]), .addr(ctx_addr[3]), .wdata(ctx_wdata[3]), .rdata(ctx_rdata[3]));
  upt_sram_stat u_err  (.clk(stat_clk[0]), .ce(stat_pin_ce[0]), .we(stat_we[0]), .addr(stat_addr[0]), .wdata(stat_wdata[0]), .rdata(stat_rdata[0]));
  upt_sram_stat u_slip (.clk(stat_clk[1]), .ce(stat_pin_ce[1]), .we(stat_we[1]), .addr(stat_addr[1]), .wdata(stat_wdata[1]), .rdata(stat_rdata[1]));

  // UNIT CLOCK GATES
  logic timing_clk;
  logic equalizer_clk;
  logic lms_clk;
  logic carrier_clk;

  upt_clock_gate u_cg_timing    (.clk(core_clk), .enable(unit_clock_enable[0]), .test_mode(test_mode), .gated_clk(timing_clk));
  upt_clock_gate u_cg_equalizer (.clk(core_clk), .enable(unit_clock_enable[1]), .test_mode(test_mode), .gated_clk(equalizer_clk));
  upt_clock_gate u_cg_lms       (.clk(core_clk), .enable(unit_clock_enable[2]), .test_mode(test_mode), .gated_clk(lms_clk));
  upt_clock_gate u_cg_carrier   (.clk(core_clk), .enable(unit_clock_enable[3]), .test_mode(test_mode), .gated_clk(carrier_clk));

  // TIMING LOOP
  logic [1:0][1:0][1:0][SAMPLE_W-1:0] tl_sample;    // polarization, T/2 sample (0 older), {Q, I}
  symbol_tag_t                        tl_tag;

  upt_timing_loop u_timing (
    .clk              (timing_clk),
    .reset            (core_reset),
    .ing_sample       (ing_sample),
    .ing_tag          (ing_tag),
    .cfg_kp_shift     (burst_timing_kp_shift),
    .cfg_ki_shift     (burst_timing_ki_shift),
    .preload_valid    (preload_valid),
    .preload_tau      (preload_tau),
    .preload_integ    (preload_integ),
    .tl_sample        (tl_sample),
    .tl_tag           (tl_tag),
    .capture_valid    (timing_capture_valid),
    .capture_tau      (timing_capture_tau),
    .capture_integ    (timing_capture_integ)
  );

  // BUTTERFLY EQUALIZER
  tap_set_t                                     taps;
  logic [1:0][1:0][EQ_W-1:0]                    eq_out;       // polarization, {Q, I}
  symbol_tag_t                                  eq_tag;
  logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0]      eq_window;    // inputs that formed eq_out

  upt_butterfly u_equalizer (
    .clk        (equalizer_clk),
    .reset      (core_reset),
    .tl_sample  (tl_sample),
    .tl_tag     (tl_tag),
    .taps       (taps),
    .eq_out     (eq_out),
    .eq_tag     (eq_tag),
    .eq_window  (eq_window)
  );

  // DD-LMS UPDATE ENGINE
  logic [PHASE_W-1:0] lms_phase;

  upt_lms_update u_lms (
    .clk            (lms_clk),
    .reset          (core_reset),
    .eq_out         (eq_out),
    .eq_tag         (eq_tag),
    .eq_window      (eq_window),
    .lms_phase      (lms_phase),
    .cfg_mu_shift   (burst_mu_shift),
    .cfg_ref_level  (burst_ref_level),
    .preload_valid  (preload_valid),
    .preload_taps   (preload_taps),
    .taps           (taps),
    .capture_valid  (lms_capture_valid),
    .capture_taps   (lms_capture_taps)
  );

  // CARRIER RECOVERY
  logic [19:0]  cr_data;
  symbol_tag_t  cr_tag;

  upt_carrier u_carrier (
    .clk                 (carrier_clk),
    .reset               (core_reset),
    .eq_out              (eq_out),
    .eq_tag              (eq_tag),
    .lms_phase           (lms_phase),
    .cfg_preamble_length (burst_preamble_length),
    .cfg_preamble_x      (cfg_preamble_x),
    .cfg_preamble_y      (cfg_preamble_y),
    .cfg_freq_kp_shift   (burst_freq_kp_shift),
    .cfg_freq_ki_shift   (burst_freq_ki_shift),
    .cfg_llr_shift       (burst_llr_shift),
    .cfg_ref_level       (burst_ref_level),
    .cfg_error_limit     (burst_error_limit),
    .preload_valid       (preload_valid),
    .burst_accepted      (burst_accepted),
    .preload_freq        (preload_freq),
    .preload_phase       (preload_phase),
    .cr_data             (cr_data),
    .cr_tag              (cr_tag),
    .burst_offset        (burst_offset),
    .burst_offset_valid  (burst_offset_valid),
    .capture_valid       (carrier_capture_valid),
    .capture_freq        (carrier_capture_freq),
    .capture_phase       (carrier_capture_phase),
    .capture_error       (carrier_capture_error),
    .capture_slips       (carrier_capture_slips),
    .capture_converged   (carrier_capture_converged)
  );

  // SOFT-BIT OUTPUT REGISTER
  upt_soft_output u_output (
    .clk       (core_clk),
    .reset     (core_reset),
    .cr_data   (cr_data),
    .cr_tag    (cr_tag),
    .sb_data   (sb_data),
    .sb_valid  (sb_valid),
    .sb_first  (sb_first),
    .sb_last   (sb_last),
    .sb_abort  (sb_abort)
  );

  // SCAN
  // Chains are stitched in the layout, which drives these outputs; the RTL holds them low.
  assign scan_out = '0;

endmodule
