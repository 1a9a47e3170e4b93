// Interface stub.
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

  assign tl_sample = '0;
  assign tl_tag = '0;
  assign capture_valid = '0;
  assign capture_tau = '0;
  assign capture_integ = '0;

endmodule
