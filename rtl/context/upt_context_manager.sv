// Interface stub.
module upt_context_manager
  import kilauea_upt_pkg::*;
(

  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          apb_clk,
  input  logic                          apb_reset,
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
  output logic [3:0]                    cfg_timing_kp_shift,
  output logic [3:0]                    cfg_timing_ki_shift,
  output logic [3:0]                    cfg_mu_shift,
  output logic [7:0]                    cfg_ref_level,
  output logic [5:0]                    cfg_preamble_length,
  output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_x,
  output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_y,
  output logic [3:0]                    cfg_freq_kp_shift,
  output logic [3:0]                    cfg_freq_ki_shift,
  output logic [3:0]                    cfg_llr_shift,
  output logic [15:0]                   cfg_error_limit,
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

  assign apb_prdata = '0;
  assign apb_pready = '0;
  assign apb_pslverr = '0;
  assign ing_tag = '0;
  assign unit_clock_enable = '0;
  assign preload_valid = '0;
  assign preload_taps = '0;
  assign preload_tau = '0;
  assign preload_integ = '0;
  assign preload_freq = '0;
  assign preload_phase = '0;
  assign cfg_lane_skew = '0;
  assign cfg_timing_kp_shift = '0;
  assign cfg_timing_ki_shift = '0;
  assign cfg_mu_shift = '0;
  assign cfg_ref_level = '0;
  assign cfg_preamble_length = '0;
  assign cfg_preamble_x = '0;
  assign cfg_preamble_y = '0;
  assign cfg_freq_kp_shift = '0;
  assign cfg_freq_ki_shift = '0;
  assign cfg_llr_shift = '0;
  assign cfg_error_limit = '0;
  assign ctx_ce = '0;
  assign ctx_we = '0;
  assign ctx_addr = '0;
  assign ctx_wdata = '0;
  assign stat_ce = '0;
  assign stat_we = '0;
  assign stat_addr = '0;
  assign stat_wdata = '0;

endmodule
