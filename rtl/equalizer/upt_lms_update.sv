// Interface stub.
module upt_lms_update
  import kilauea_upt_pkg::*;
(

  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [1:0][1:0][EQ_W-1:0]               eq_out,
  input  symbol_tag_t                             eq_tag,
  input  logic [1:0][TAPS-1:0][1:0][SAMPLE_W-1:0] eq_window,
  input  logic [PHASE_W-1:0]                      lms_phase,
  input  logic [3:0]                              cfg_mu_shift,
  input  logic [7:0]                              cfg_ref_level,
  input  logic                                    preload_valid,
  input  tap_set_t                                preload_taps,
  output tap_set_t                                taps,
  output logic                                    capture_valid,
  output tap_set_t                                capture_taps
);

  assign taps = '0;
  assign capture_valid = '0;
  assign capture_taps = '0;

endmodule
