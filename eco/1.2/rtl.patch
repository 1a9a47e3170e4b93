diff -ru a/rtl/kilauea_upt.sv b/rtl/kilauea_upt.sv
--- a/rtl/kilauea_upt.sv
+++ b/rtl/kilauea_upt.sv
@@ -211,13 +211,43 @@
     .stat_rdata                (stat_rdata)
   );
 
+  // MEMORY CLOCK GATES
+  // A macro's clock runs only on the cycles on which it is accessed. The enable is the macro's
+  // ce, whose terms (the command register and the core reset) are both registers, so these
+  // gates take no core reset term. Test mode holds them open, as it does the unit gates.
+  logic [3:0] ctx_clk;
+  logic [1:0] stat_clk;
+
+  upt_clock_gate u_cg_ctx0 (.clk(core_clk), .enable(ctx_ce[0]), .test_mode(test_mode), .gated_clk(ctx_clk[0]));
+  upt_clock_gate u_cg_ctx1 (.clk(core_clk), .enable(ctx_ce[1]), .test_mode(test_mode), .gated_clk(ctx_clk[1]));
+  upt_clock_gate u_cg_ctx2 (.clk(core_clk), .enable(ctx_ce[2]), .test_mode(test_mode), .gated_clk(ctx_clk[2]));
+  upt_clock_gate u_cg_ctx3 (.clk(core_clk), .enable(ctx_ce[3]), .test_mode(test_mode), .gated_clk(ctx_clk[3]));
+  upt_clock_gate u_cg_err  (.clk(core_clk), .enable(stat_ce[0]), .test_mode(test_mode), .gated_clk(stat_clk[0]));
+  upt_clock_gate u_cg_slip (.clk(core_clk), .enable(stat_ce[1]), .test_mode(test_mode), .gated_clk(stat_clk[1]));
+
+  // Outside test mode a macro's clock rises at exactly the core edges before which its ce was
+  // high, in reset cycles too. Sampled at the falling edge, the gated clock shows whether the
+  // last rising edge passed. The checks start once the core reset is known.
+  logic [5:0] macro_ce;
+  logic [5:0] macro_clk;
+
+  assign macro_ce  = {stat_ce, ctx_ce};
+  assign macro_clk = {stat_clk, ctx_clk};
+
+  for (genvar m = 0; m < 6; m++) begin : g_macro_clock_check
+    macro_edge_on_access : assert property (@(negedge core_clk) disable iff (test_mode !== 1'b0 || $isunknown(core_reset))
+      !$isunknown($past(macro_ce[m])) |-> macro_clk[m] == $past(macro_ce[m]));
+    macro_no_edge_idle : assert property (@(posedge macro_clk[m]) disable iff (test_mode !== 1'b0 || $isunknown(core_reset))
+      macro_ce[m]);
+  end
+
   // CONTEXT AND STATISTICS MEMORIES
-  upt_sram_ctx u_ctx0 (.clk(core_clk), .ce(ctx_ce[0]), .we(ctx_we[0]), .addr(ctx_addr[0]), .wdata(ctx_wdata[0]), .rdata(ctx_rdata[0]));
-  upt_sram_ctx u_ctx1 (.clk(core_clk), .ce(ctx_ce[1]), .we(ctx_we[1]), .addr(ctx_addr[1]), .wdata(ctx_wdata[1]), .rdata(ctx_rdata[1]));
-  upt_sram_ctx u_ctx2 (.clk(core_clk), .ce(ctx_ce[2]), .we(ctx_we[2]), .addr(ctx_addr[2]), .wdata(ctx_wdata[2]), .rdata(ctx_rdata[2]));
-  upt_sram_ctx u_ctx3 (.clk(core_clk), .ce(ctx_ce[3]), .we(ctx_we[3]), .addr(ctx_addr[3]), .wdata(ctx_wdata[3]), .rdata(ctx_rdata[3]));
-  upt_sram_stat u_err  (.clk(core_clk), .ce(stat_ce[0]), .we(stat_we[0]), .addr(stat_addr[0]), .wdata(stat_wdata[0]), .rdata(stat_rdata[0]));
-  upt_sram_stat u_slip (.clk(core_clk), .ce(stat_ce[1]), .we(stat_we[1]), .addr(stat_addr[1]), .wdata(stat_wdata[1]), .rdata(stat_rdata[1]));
+  upt_sram_ctx u_ctx0 (.clk(ctx_clk[0]), .ce(ctx_ce[0]), .we(ctx_we[0]), .addr(ctx_addr[0]), .wdata(ctx_wdata[0]), .rdata(ctx_rdata[0]));
+  upt_sram_ctx u_ctx1 (.clk(ctx_clk[1]), .ce(ctx_ce[1]), .we(ctx_we[1]), .addr(ctx_addr[1]), .wdata(ctx_wdata[1]), .rdata(ctx_rdata[1]));
+  upt_sram_ctx u_ctx2 (.clk(ctx_clk[2]), .ce(ctx_ce[2]), .we(ctx_we[2]), .addr(ctx_addr[2]), .wdata(ctx_wdata[2]), .rdata(ctx_rdata[2]));
+  upt_sram_ctx u_ctx3 (.clk(ctx_clk[3]), .ce(ctx_ce[3]), .we(ctx_we[3]), .addr(ctx_addr[3]), .wdata(ctx_wdata[3]), .rdata(ctx_rdata[3]));
+  upt_sram_stat u_err  (.clk(stat_clk[0]), .ce(stat_ce[0]), .we(stat_we[0]), .addr(stat_addr[0]), .wdata(stat_wdata[0]), .rdata(stat_rdata[0]));
+  upt_sram_stat u_slip (.clk(stat_clk[1]), .ce(stat_ce[1]), .we(stat_we[1]), .addr(stat_addr[1]), .wdata(stat_wdata[1]), .rdata(stat_rdata[1]));
 
   // UNIT CLOCK GATES
   logic timing_clk;
