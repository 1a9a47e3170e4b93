// Context manager: burst sequencing, the context store and the APB registers.
module upt_context_manager
  import kilauea_upt_pkg::*;
(

  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          apb_clk,
  input  logic                          apb_reset,
  input  logic                          apb_reset_coming,
  input  logic                          grant_start,
  input  logic [ONU_W-1:0]              grant_onu,
  input  logic [LENGTH_W-1:0]           grant_length,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  input  logic                          ing_valid,
  input  logic [LANES-1:0]              lane_in_reset,
  input  logic                          lanes_aligned,
  input  logic [LANES-1:0]              lane_slip,
  input  logic [LANES-1:0][POINTER_W-1:0] lane_fill,
  output symbol_tag_t                   ing_tag,
  output logic [3:0]                    unit_clock_enable,
  output logic                          preload_valid,
  output tap_set_t                      preload_taps,
  output logic [PHASE_W-1:0]            preload_tau,
  output logic [PHASE_W-1:0]            preload_integ,
  output logic [PHASE_W-1:0]            preload_freq,
  output logic [PHASE_W-1:0]            preload_phase,
  input  logic                          timing_capture_valid,
  input  logic [PHASE_W-1:0]            timing_capture_tau,
  input  logic [PHASE_W-1:0]            timing_capture_integ,
  input  logic                          lms_capture_valid,
  input  tap_set_t                      lms_capture_taps,
  input  logic                          carrier_capture_valid,
  input  logic [PHASE_W-1:0]            carrier_capture_freq,
  input  logic [PHASE_W-1:0]            carrier_capture_phase,
  input  logic [STAT_W-1:0]             carrier_capture_error,
  input  logic [15:0]                   carrier_capture_slips,
  input  logic                          carrier_capture_converged,
  input  logic [2:0]                    burst_offset,
  input  logic                          burst_offset_valid,
  output logic [LANES-1:0][SKEW_W-1:0]  cfg_lane_skew,
  output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_x,
  output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_y,
  output logic                          burst_accepted,
  output logic [3:0]                    burst_timing_kp_shift,
  output logic [3:0]                    burst_timing_ki_shift,
  output logic [3:0]                    burst_mu_shift,
  output logic [7:0]                    burst_ref_level,
  output logic [5:0]                    burst_preamble_length,
  output logic [3:0]                    burst_freq_kp_shift,
  output logic [3:0]                    burst_freq_ki_shift,
  output logic [3:0]                    burst_llr_shift,
  output logic [15:0]                   burst_error_limit,
  output logic [3:0]                    ctx_ce,
  output logic [3:0]                    ctx_we,
  output logic [3:0][ONU_W-1:0]         ctx_addr,
  output logic [3:0][CTX_W-1:0]         ctx_wdata,
  input  logic [3:0][CTX_W-1:0]         ctx_rdata,
  output logic [1:0]                    stat_ce,
  output logic [1:0]                    stat_we,
  output logic [1:0][ONU_W-1:0]         stat_addr,
  output logic [1:0][STAT_W-1:0]        stat_wdata,
  input  logic [1:0][STAT_W-1:0]        stat_rdata
);

  // SEQUENCER
  logic                  control_enable;
  logic [5:0]            cfg_preamble_length;
  logic                  indirect_request;
  logic                  indirect_write;
  logic [ONU_W-1:0]      indirect_onu;
  logic [2:0]            indirect_macro;
  logic [CTX_W-1:0]      indirect_data;
  logic                  indirect_issue;
  logic                  preload_issue;
  logic [ONU_W-1:0]      preload_onu;
  logic                  read_done;
  logic                  capture_open;
  logic                  writeback_issue;
  logic [5:0]            writeback_enable;
  logic [ONU_W-1:0]      burst_onu;
  logic                  units_enable;
  logic                  event_accepted;
  logic [4:0]            event_dropped;
  logic                  event_aborted;
  logic                  event_unconverged;
  logic                  event_masked;

  upt_grant_sequencer u_sequencer (
    .clk                       (core_clk),
    .reset                     (core_reset),
    .grant_start               (grant_start),
    .grant_onu                 (grant_onu),
    .grant_length              (grant_length),
    .control_enable            (control_enable),
    .cfg_preamble_length       (cfg_preamble_length),
    .lane_in_reset             (lane_in_reset),
    .lanes_aligned             (lanes_aligned),
    .ing_valid                 (ing_valid),
    .carrier_capture_valid     (carrier_capture_valid),
    .carrier_capture_converged (carrier_capture_converged),
    .indirect_request          (indirect_request),
    .indirect_write            (indirect_write),
    .indirect_onu              (indirect_onu),
    .indirect_macro            (indirect_macro),
    .indirect_issue            (indirect_issue),
    .preload_issue             (preload_issue),
    .preload_onu               (preload_onu),
    .read_done                 (read_done),
    .preload_valid             (preload_valid),
    .capture_open              (capture_open),
    .writeback_issue           (writeback_issue),
    .writeback_enable          (writeback_enable),
    .burst_onu                 (burst_onu),
    .ing_tag                   (ing_tag),
    .units_enable              (units_enable),
    .event_accepted            (event_accepted),
    .event_dropped             (event_dropped),
    .event_aborted             (event_aborted),
    .event_unconverged         (event_unconverged),
    .event_masked              (event_masked)
  );

  assign burst_accepted = event_accepted;

  // Each gate enable is ORed with the reset so that gated registers see the reset edges.
  assign unit_clock_enable = {4{units_enable || core_reset}};

  // CAPTURE LOADS
  logic timing_load;
  logic lms_load;
  logic carrier_load;

  assign timing_load  = capture_open && timing_capture_valid;
  assign lms_load     = capture_open && lms_capture_valid;
  assign carrier_load = capture_open && carrier_capture_valid;

  // CONTEXT WORDS
  // Tap k of a filter sits at bits 28k+27:28k with I in the low half. Unused tap fields are zero.
  logic [3:0][CTX_W-1:0] ctx_channel;
  logic [3:0][CTX_W-1:0] ctx_capture_data;
  logic [3:0][CTX_W-1:0] ctx_capture_enable;
  logic [3:0][PHASE_W-1:0] ctx_field;
  logic [3:0]            ctx_field_load;

  assign ctx_field      = {timing_capture_integ, carrier_capture_phase, timing_capture_tau, carrier_capture_freq};
  assign ctx_field_load = {timing_load, carrier_load, timing_load, carrier_load};

  always_comb begin
    for (int filter = 0; filter < FILTERS; filter++) begin
      ctx_capture_data[filter] = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        ctx_capture_data[filter][28*tap +: 14]      = lms_capture_taps[filter][tap][0];
        ctx_capture_data[filter][28*tap + 14 +: 14] = lms_capture_taps[filter][tap][1];
      end
      ctx_capture_data[filter][CTX_W-1 -: PHASE_W] = ctx_field[filter];
      ctx_capture_enable[filter] = {{PHASE_W{ctx_field_load[filter]}}, {(CTX_W-PHASE_W){lms_load}}};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_ctx_port
    upt_macro_port #(.WIDTH(CTX_W)) u_port (
      .clk              (core_clk),
      .reset            (core_reset),
      .preload_issue    (preload_issue),
      .preload_onu      (preload_onu),
      .writeback_issue  (writeback_issue),
      .writeback_enable (writeback_enable[m]),
      .burst_onu        (burst_onu),
      .indirect_issue   (indirect_issue && indirect_macro == 3'(m)),
      .indirect_write   (indirect_write),
      .indirect_onu     (indirect_onu),
      .indirect_data    (indirect_data),
      .read_done        (read_done),
      .capture_enable   (ctx_capture_enable[m]),
      .capture_data     (ctx_capture_data[m]),
      .channel          (ctx_channel[m]),
      .macro_ce         (ctx_ce[m]),
      .macro_we         (ctx_we[m]),
      .macro_addr       (ctx_addr[m]),
      .macro_wdata      (ctx_wdata[m]),
      .macro_rdata      (ctx_rdata[m])
    );
  end

  // PRELOAD VALUES FROM THE CHANNEL REGISTERS
  always_comb begin
    for (int filter = 0; filter < FILTERS; filter++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        preload_taps[filter][tap][0] = ctx_channel[filter][28*tap +: 14];
        preload_taps[filter][tap][1] = ctx_channel[filter][28*tap + 14 +: 14];
      end
    end
  end

  assign preload_freq  = ctx_channel[0][CTX_W-1 -: PHASE_W];
  assign preload_tau   = ctx_channel[1][CTX_W-1 -: PHASE_W];
  assign preload_phase = ctx_channel[2][CTX_W-1 -: PHASE_W];
  assign preload_integ = ctx_channel[3][CTX_W-1 -: PHASE_W];

  // STATISTICS WORDS
  // u_err is not read at preload, because no unit starts from the previous error. u_slip is
  // read so that its two counts accumulate, each saturating.
  logic [STAT_W-1:0] slip_channel;
  logic [STAT_W-1:0] slip_update;
  logic [16:0]       slip_sum;
  logic [15:0]       burst_total;

  assign slip_sum    = {1'b0, slip_channel[15:0]} + {1'b0, carrier_capture_slips};
  assign burst_total = (slip_channel[31:16] == '1) ? slip_channel[31:16] : slip_channel[31:16] + 1'b1;
  assign slip_update = {burst_total, slip_sum[16] ? 16'hFFFF : slip_sum[15:0]};

  // The error word goes only to its macro, so its channel output stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  upt_macro_port #(.WIDTH(STAT_W)) u_err_port (
    .clk              (core_clk),
    .reset            (core_reset),
    .preload_issue    (1'b0),
    .preload_onu      (preload_onu),
    .writeback_issue  (writeback_issue),
    .writeback_enable (writeback_enable[4]),
    .burst_onu        (burst_onu),
    .indirect_issue   (indirect_issue && indirect_macro == 3'd4),
    .indirect_write   (indirect_write),
    .indirect_onu     (indirect_onu),
    .indirect_data    (indirect_data[STAT_W-1:0]),
    .read_done        (1'b0),
    .capture_enable   ({STAT_W{carrier_load}}),
    .capture_data     (carrier_capture_error),
    .channel          (),
    .macro_ce         (stat_ce[0]),
    .macro_we         (stat_we[0]),
    .macro_addr       (stat_addr[0]),
    .macro_wdata      (stat_wdata[0]),
    .macro_rdata      (stat_rdata[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  upt_macro_port #(.WIDTH(STAT_W)) u_slip_port (
    .clk              (core_clk),
    .reset            (core_reset),
    .preload_issue    (preload_issue),
    .preload_onu      (preload_onu),
    .writeback_issue  (writeback_issue),
    .writeback_enable (writeback_enable[5]),
    .burst_onu        (burst_onu),
    .indirect_issue   (indirect_issue && indirect_macro == 3'd5),
    .indirect_write   (indirect_write),
    .indirect_onu     (indirect_onu),
    .indirect_data    (indirect_data[STAT_W-1:0]),
    .read_done        (read_done),
    .capture_enable   ({STAT_W{carrier_load}}),
    .capture_data     (slip_update),
    .channel          (slip_channel),
    .macro_ce         (stat_ce[1]),
    .macro_we         (stat_we[1]),
    .macro_addr       (stat_addr[1]),
    .macro_wdata      (stat_wdata[1]),
    .macro_rdata      (stat_rdata[1])
  );

  // APB SIDE
  logic        request;
  logic        reset_echo;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        ack;
  logic [31:0] response_data;
  logic        response_error;

  upt_apb_slave u_apb (
    .apb_clk         (apb_clk),
    .apb_reset       (apb_reset),
    .apb_reset_coming (apb_reset_coming),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_reset      (core_reset),
    .core_ack        (ack),
    .core_read_data  (response_data),
    .core_error      (response_error),
    .request         (request),
    .reset_echo      (reset_echo),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write)
  );

  // CORE REGISTERS
  upt_register_file u_registers (
    .clk                 (core_clk),
    .reset               (core_reset),
    .apb_reset           (apb_reset),
    .request             (request),
    .reset_echo          (reset_echo),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_write       (request_write),
    .ack                 (ack),
    .read_data           (response_data),
    .error               (response_error),
    .lane_in_reset       (lane_in_reset),
    .lanes_aligned       (lanes_aligned),
    .lane_slip           (lane_slip),
    .lane_fill           (lane_fill),
    .burst_offset        (burst_offset),
    .burst_offset_valid  (burst_offset_valid),
    .event_accepted      (event_accepted),
    .event_dropped       (event_dropped),
    .event_aborted       (event_aborted),
    .event_unconverged   (event_unconverged),
    .event_masked        (event_masked),
    .control_enable      (control_enable),
    .cfg_lane_skew         (cfg_lane_skew),
    .cfg_preamble_length   (cfg_preamble_length),
    .cfg_preamble_x        (cfg_preamble_x),
    .cfg_preamble_y        (cfg_preamble_y),
    .burst_timing_kp_shift (burst_timing_kp_shift),
    .burst_timing_ki_shift (burst_timing_ki_shift),
    .burst_mu_shift        (burst_mu_shift),
    .burst_ref_level       (burst_ref_level),
    .burst_preamble_length (burst_preamble_length),
    .burst_freq_kp_shift   (burst_freq_kp_shift),
    .burst_freq_ki_shift   (burst_freq_ki_shift),
    .burst_llr_shift       (burst_llr_shift),
    .burst_error_limit     (burst_error_limit),
    .indirect_request    (indirect_request),
    .indirect_write      (indirect_write),
    .indirect_onu        (indirect_onu),
    .indirect_macro      (indirect_macro),
    .indirect_data       (indirect_data),
    .indirect_issue      (indirect_issue),
    .ctx_rdata           (ctx_rdata),
    .stat_rdata          (stat_rdata)
  );

endmodule
