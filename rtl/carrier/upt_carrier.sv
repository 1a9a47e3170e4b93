// Interface stub.
module upt_carrier
  import kilauea_upt_pkg::*;
(

  input  logic                        clk,
  input  logic                        reset,
  input  logic [1:0][1:0][EQ_W-1:0]   eq_out,
  input  symbol_tag_t                 eq_tag,
  output logic [PHASE_W-1:0]          lms_phase,
  input  logic [5:0]                  cfg_preamble_length,
  input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x,
  input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y,
  input  logic [3:0]                  cfg_freq_kp_shift,
  input  logic [3:0]                  cfg_freq_ki_shift,
  input  logic [3:0]                  cfg_llr_shift,
  input  logic [7:0]                  cfg_ref_level,
  input  logic [15:0]                 cfg_error_limit,
  input  logic                        preload_valid,
  input  logic [PHASE_W-1:0]          preload_freq,
  input  logic [PHASE_W-1:0]          preload_phase,
  output logic [19:0]                 cr_data,
  output symbol_tag_t                 cr_tag,
  output logic [2:0]                  burst_offset,
  output logic                        burst_offset_valid,
  output logic                        capture_valid,
  output logic [PHASE_W-1:0]          capture_freq,
  output logic [PHASE_W-1:0]          capture_phase,
  output logic [STAT_W-1:0]           capture_error,
  output logic [15:0]                 capture_slips,
  output logic                        capture_converged
);

  assign lms_phase = '0;
  assign cr_data = '0;
  assign cr_tag = '0;
  assign burst_offset = '0;
  assign burst_offset_valid = '0;
  assign capture_valid = '0;
  assign capture_freq = '0;
  assign capture_phase = '0;
  assign capture_error = '0;
  assign capture_slips = '0;
  assign capture_converged = '0;

endmodule
