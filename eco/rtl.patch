diff --git a/rtl/carrier/upt_carrier.sv b/rtl/carrier/upt_carrier.sv
index 23c4e6e..0995e25 100644
--- a/rtl/carrier/upt_carrier.sv
+++ b/rtl/carrier/upt_carrier.sv
@@ -16,6 +16,7 @@ module upt_carrier
   input  logic [7:0]                  cfg_ref_level,
   input  logic [15:0]                 cfg_error_limit,
   input  logic                        preload_valid,
+  input  logic                        burst_accepted,
   input  logic [PHASE_W-1:0]          preload_freq,
   input  logic [PHASE_W-1:0]          preload_phase,
   output logic [19:0]                 cr_data,
@@ -203,6 +204,7 @@ module upt_carrier
     .clk            (clk),
     .reset          (reset),
     .preload_valid  (preload_valid),
+    .pattern_load   (burst_accepted),
     .cfg_preamble_x (cfg_preamble_x),
     .cfg_preamble_y (cfg_preamble_y),
     .count_s12      (flags[12].count),
diff --git a/rtl/carrier/upt_carrier_preamble.sv b/rtl/carrier/upt_carrier_preamble.sv
index 0114176..760b4ea 100644
--- a/rtl/carrier/upt_carrier_preamble.sv
+++ b/rtl/carrier/upt_carrier_preamble.sv
@@ -5,6 +5,7 @@ module upt_carrier_preamble
   input  logic                        clk,
   input  logic                        reset,
   input  logic                        preload_valid,
+  input  logic                        pattern_load,       // acceptance edge
   input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x,
   input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y,
   input  logic                        count_s12,        // symbol 2 to P-3 at stage 12
@@ -24,7 +25,7 @@ module upt_carrier_preamble
   logic [1:0][2*PREAMBLE_MAX-1:0] pattern;
 
   always_ff @(posedge clk) begin
-    if (preload_valid) begin
+    if (pattern_load) begin
       pattern[0] <= cfg_preamble_x;
       pattern[1] <= cfg_preamble_y;
     end else if (count_s12) begin
diff --git a/rtl/context/upt_context_manager.sv b/rtl/context/upt_context_manager.sv
index c714248..c04c24b 100644
--- a/rtl/context/upt_context_manager.sv
+++ b/rtl/context/upt_context_manager.sv
@@ -45,17 +45,18 @@ module upt_context_manager
   input  logic [2:0]                    burst_offset,
   input  logic                          burst_offset_valid,
   output logic [LANES-1:0][SKEW_W-1:0]  cfg_lane_skew,
-  output logic [3:0]                    cfg_timing_kp_shift,
-  output logic [3:0]                    cfg_timing_ki_shift,
-  output logic [3:0]                    cfg_mu_shift,
-  output logic [7:0]                    cfg_ref_level,
-  output logic [5:0]                    cfg_preamble_length,
   output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_x,
   output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_y,
-  output logic [3:0]                    cfg_freq_kp_shift,
-  output logic [3:0]                    cfg_freq_ki_shift,
-  output logic [3:0]                    cfg_llr_shift,
-  output logic [15:0]                   cfg_error_limit,
+  output logic                          burst_accepted,
+  output logic [3:0]                    burst_timing_kp_shift,
+  output logic [3:0]                    burst_timing_ki_shift,
+  output logic [3:0]                    burst_mu_shift,
+  output logic [7:0]                    burst_ref_level,
+  output logic [5:0]                    burst_preamble_length,
+  output logic [3:0]                    burst_freq_kp_shift,
+  output logic [3:0]                    burst_freq_ki_shift,
+  output logic [3:0]                    burst_llr_shift,
+  output logic [15:0]                   burst_error_limit,
   output logic [3:0]                    ctx_ce,
   output logic [3:0]                    ctx_we,
   output logic [3:0][ONU_W-1:0]         ctx_addr,
@@ -70,6 +71,7 @@ module upt_context_manager
 
   // SEQUENCER
   logic                  control_enable;
+  logic [5:0]            cfg_preamble_length;
   logic                  indirect_request;
   logic                  indirect_write;
   logic [ONU_W-1:0]      indirect_onu;
@@ -125,6 +127,8 @@ module upt_context_manager
     .event_masked              (event_masked)
   );
 
+  assign burst_accepted = event_accepted;
+
   // Each gate enable is ORed with the reset so that gated registers see the reset edges.
   assign unit_clock_enable = {4{units_enable || core_reset}};
 
@@ -318,18 +322,19 @@ module upt_context_manager
     .event_unconverged   (event_unconverged),
     .event_masked        (event_masked),
     .control_enable      (control_enable),
-    .cfg_lane_skew       (cfg_lane_skew),
-    .cfg_timing_kp_shift (cfg_timing_kp_shift),
-    .cfg_timing_ki_shift (cfg_timing_ki_shift),
-    .cfg_mu_shift        (cfg_mu_shift),
-    .cfg_ref_level       (cfg_ref_level),
-    .cfg_preamble_length (cfg_preamble_length),
-    .cfg_preamble_x      (cfg_preamble_x),
-    .cfg_preamble_y      (cfg_preamble_y),
-    .cfg_freq_kp_shift   (cfg_freq_kp_shift),
-    .cfg_freq_ki_shift   (cfg_freq_ki_shift),
-    .cfg_llr_shift       (cfg_llr_shift),
-    .cfg_error_limit     (cfg_error_limit),
+    .cfg_lane_skew         (cfg_lane_skew),
+    .cfg_preamble_length   (cfg_preamble_length),
+    .cfg_preamble_x        (cfg_preamble_x),
+    .cfg_preamble_y        (cfg_preamble_y),
+    .burst_timing_kp_shift (burst_timing_kp_shift),
+    .burst_timing_ki_shift (burst_timing_ki_shift),
+    .burst_mu_shift        (burst_mu_shift),
+    .burst_ref_level       (burst_ref_level),
+    .burst_preamble_length (burst_preamble_length),
+    .burst_freq_kp_shift   (burst_freq_kp_shift),
+    .burst_freq_ki_shift   (burst_freq_ki_shift),
+    .burst_llr_shift       (burst_llr_shift),
+    .burst_error_limit     (burst_error_limit),
     .indirect_request    (indirect_request),
     .indirect_write      (indirect_write),
     .indirect_onu        (indirect_onu),
diff --git a/rtl/context/upt_register_file.sv b/rtl/context/upt_register_file.sv
index 0e6f9fb..768baaf 100644
--- a/rtl/context/upt_register_file.sv
+++ b/rtl/context/upt_register_file.sv
@@ -31,20 +31,23 @@ module upt_register_file
   input  logic                          event_unconverged,
   input  logic                          event_masked,
 
-  // CONFIGURATION
+  // CONFIGURATION AS WRITTEN
   output logic                          control_enable,
   output logic [LANES-1:0][SKEW_W-1:0]  cfg_lane_skew,
-  output logic [3:0]                    cfg_timing_kp_shift,
-  output logic [3:0]                    cfg_timing_ki_shift,
-  output logic [3:0]                    cfg_mu_shift,
-  output logic [7:0]                    cfg_ref_level,
   output logic [5:0]                    cfg_preamble_length,
   output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_x,
   output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_y,
-  output logic [3:0]                    cfg_freq_kp_shift,
-  output logic [3:0]                    cfg_freq_ki_shift,
-  output logic [3:0]                    cfg_llr_shift,
-  output logic [15:0]                   cfg_error_limit,
+
+  // CONFIGURATION OF THE ACCEPTED BURST
+  output logic [3:0]                    burst_timing_kp_shift,
+  output logic [3:0]                    burst_timing_ki_shift,
+  output logic [3:0]                    burst_mu_shift,
+  output logic [7:0]                    burst_ref_level,
+  output logic [5:0]                    burst_preamble_length,
+  output logic [3:0]                    burst_freq_kp_shift,
+  output logic [3:0]                    burst_freq_ki_shift,
+  output logic [3:0]                    burst_llr_shift,
+  output logic [15:0]                   burst_error_limit,
 
   // INDIRECT MEMORY ACCESS
   output logic                          indirect_request,
@@ -133,6 +136,14 @@ module upt_register_file
   end
 
   // DECLARATIONS
+  logic [3:0]  cfg_timing_kp_shift;
+  logic [3:0]  cfg_timing_ki_shift;
+  logic [3:0]  cfg_mu_shift;
+  logic [7:0]  cfg_ref_level;
+  logic [3:0]  cfg_freq_kp_shift;
+  logic [3:0]  cfg_freq_ki_shift;
+  logic [3:0]  cfg_llr_shift;
+  logic [15:0] cfg_error_limit;
   logic [9:0]  index;
   logic        aligned;
   logic [31:0] read_value;
@@ -319,6 +330,34 @@ module upt_register_file
     end
   end
 
+  // BURST COPY
+  // The copy is loaded at the edge that samples the acceptance, so a write performed on the
+  // grant edge still applies to that burst. Readback and the acceptance check use the
+  // written registers, and the units read only the copy.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      burst_timing_kp_shift <= 4'd5;
+      burst_timing_ki_shift <= 4'd11;
+      burst_mu_shift        <= 4'd9;
+      burst_ref_level       <= 8'd64;
+      burst_preamble_length <= 6'd16;
+      burst_freq_kp_shift   <= 4'd4;
+      burst_freq_ki_shift   <= 4'd9;
+      burst_llr_shift       <= 4'd3;
+      burst_error_limit     <= 16'hFFFF;
+    end else if (event_accepted) begin
+      burst_timing_kp_shift <= cfg_timing_kp_shift;
+      burst_timing_ki_shift <= cfg_timing_ki_shift;
+      burst_mu_shift        <= cfg_mu_shift;
+      burst_ref_level       <= cfg_ref_level;
+      burst_preamble_length <= cfg_preamble_length;
+      burst_freq_kp_shift   <= cfg_freq_kp_shift;
+      burst_freq_ki_shift   <= cfg_freq_ki_shift;
+      burst_llr_shift       <= cfg_llr_shift;
+      burst_error_limit     <= cfg_error_limit;
+    end
+  end
+
   // STICKY STATUS
   logic status_write;
 
diff --git a/rtl/kilauea_upt.sv b/rtl/kilauea_upt.sv
index 08a94b5..4d9770f 100644
--- a/rtl/kilauea_upt.sv
+++ b/rtl/kilauea_upt.sv
@@ -118,17 +118,18 @@ module kilauea_upt
   logic [STAT_W-1:0]           carrier_capture_error;
   logic [15:0]                 carrier_capture_slips;
   logic                        carrier_capture_converged;
-  logic [3:0]                  cfg_timing_kp_shift;
-  logic [3:0]                  cfg_timing_ki_shift;
-  logic [3:0]                  cfg_mu_shift;
-  logic [7:0]                  cfg_ref_level;
-  logic [5:0]                  cfg_preamble_length;
+  logic [3:0]                  burst_timing_kp_shift;
+  logic [3:0]                  burst_timing_ki_shift;
+  logic [3:0]                  burst_mu_shift;
+  logic [7:0]                  burst_ref_level;
+  logic [5:0]                  burst_preamble_length;
   logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x;
   logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y;
-  logic [3:0]                  cfg_freq_kp_shift;
-  logic [3:0]                  cfg_freq_ki_shift;
-  logic [3:0]                  cfg_llr_shift;
-  logic [15:0]                 cfg_error_limit;
+  logic                        burst_accepted;
+  logic [3:0]                  burst_freq_kp_shift;
+  logic [3:0]                  burst_freq_ki_shift;
+  logic [3:0]                  burst_llr_shift;
+  logic [15:0]                 burst_error_limit;
   logic [2:0]                  burst_offset;         // preamble position found, -2 to +2 symbols
   logic                        burst_offset_valid;
 
@@ -186,17 +187,18 @@ module kilauea_upt
     .burst_offset              (burst_offset),
     .burst_offset_valid        (burst_offset_valid),
     .cfg_lane_skew             (cfg_lane_skew),
-    .cfg_timing_kp_shift       (cfg_timing_kp_shift),
-    .cfg_timing_ki_shift       (cfg_timing_ki_shift),
-    .cfg_mu_shift              (cfg_mu_shift),
-    .cfg_ref_level             (cfg_ref_level),
-    .cfg_preamble_length       (cfg_preamble_length),
+    .burst_timing_kp_shift     (burst_timing_kp_shift),
+    .burst_timing_ki_shift     (burst_timing_ki_shift),
+    .burst_mu_shift            (burst_mu_shift),
+    .burst_ref_level           (burst_ref_level),
+    .burst_preamble_length     (burst_preamble_length),
     .cfg_preamble_x            (cfg_preamble_x),
     .cfg_preamble_y            (cfg_preamble_y),
-    .cfg_freq_kp_shift         (cfg_freq_kp_shift),
-    .cfg_freq_ki_shift         (cfg_freq_ki_shift),
-    .cfg_llr_shift             (cfg_llr_shift),
-    .cfg_error_limit           (cfg_error_limit),
+    .burst_accepted            (burst_accepted),
+    .burst_freq_kp_shift       (burst_freq_kp_shift),
+    .burst_freq_ki_shift       (burst_freq_ki_shift),
+    .burst_llr_shift           (burst_llr_shift),
+    .burst_error_limit         (burst_error_limit),
     .ctx_ce                    (ctx_ce),
     .ctx_we                    (ctx_we),
     .ctx_addr                  (ctx_addr),
@@ -237,8 +239,8 @@ module kilauea_upt
     .reset            (core_reset),
     .ing_sample       (ing_sample),
     .ing_tag          (ing_tag),
-    .cfg_kp_shift     (cfg_timing_kp_shift),
-    .cfg_ki_shift     (cfg_timing_ki_shift),
+    .cfg_kp_shift     (burst_timing_kp_shift),
+    .cfg_ki_shift     (burst_timing_ki_shift),
     .preload_valid    (preload_valid),
     .preload_tau      (preload_tau),
     .preload_integ    (preload_integ),
@@ -276,8 +278,8 @@ module kilauea_upt
     .eq_tag         (eq_tag),
     .eq_window      (eq_window),
     .lms_phase      (lms_phase),
-    .cfg_mu_shift   (cfg_mu_shift),
-    .cfg_ref_level  (cfg_ref_level),
+    .cfg_mu_shift   (burst_mu_shift),
+    .cfg_ref_level  (burst_ref_level),
     .preload_valid  (preload_valid),
     .preload_taps   (preload_taps),
     .taps           (taps),
@@ -295,15 +297,16 @@ module kilauea_upt
     .eq_out              (eq_out),
     .eq_tag              (eq_tag),
     .lms_phase           (lms_phase),
-    .cfg_preamble_length (cfg_preamble_length),
+    .cfg_preamble_length (burst_preamble_length),
     .cfg_preamble_x      (cfg_preamble_x),
     .cfg_preamble_y      (cfg_preamble_y),
-    .cfg_freq_kp_shift   (cfg_freq_kp_shift),
-    .cfg_freq_ki_shift   (cfg_freq_ki_shift),
-    .cfg_llr_shift       (cfg_llr_shift),
-    .cfg_ref_level       (cfg_ref_level),
-    .cfg_error_limit     (cfg_error_limit),
+    .cfg_freq_kp_shift   (burst_freq_kp_shift),
+    .cfg_freq_ki_shift   (burst_freq_ki_shift),
+    .cfg_llr_shift       (burst_llr_shift),
+    .cfg_ref_level       (burst_ref_level),
+    .cfg_error_limit     (burst_error_limit),
     .preload_valid       (preload_valid),
+    .burst_accepted      (burst_accepted),
     .preload_freq        (preload_freq),
     .preload_phase       (preload_phase),
     .cr_data             (cr_data),
