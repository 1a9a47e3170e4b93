diff -ru a/rtl/kilauea_upt.sv b/rtl/kilauea_upt.sv
--- a/rtl/kilauea_upt.sv
+++ b/rtl/kilauea_upt.sv
@@ -242,12 +242,22 @@
   end
 
   // CONTEXT AND STATISTICS MEMORIES
-  upt_sram_ctx u_ctx0 (.clk(ctx_clk[0]), .ce(ctx_ce[0]), .we(ctx_we[0]), .addr(ctx_addr[0]), .wdata(ctx_wdata[0]), .rdata(ctx_rdata[0]));
-  upt_sram_ctx u_ctx1 (.clk(ctx_clk[1]), .ce(ctx_ce[1]), .we(ctx_we[1]), .addr(ctx_addr[1]), .wdata(ctx_wdata[1]), .rdata(ctx_rdata[1]));
-  upt_sram_ctx u_ctx2 (.clk(ctx_clk[2]), .ce(ctx_ce[2]), .we(ctx_we[2]), .addr(ctx_addr[2]), .wdata(ctx_wdata[2]), .rdata(ctx_rdata[2]));
-  upt_sram_ctx u_ctx3 (.clk(ctx_clk[3]), .ce(ctx_ce[3]), .we(ctx_we[3]), .addr(ctx_addr[3]), .wdata(ctx_wdata[3]), .rdata(ctx_rdata[3]));
-  upt_sram_stat u_err  (.clk(stat_clk[0]), .ce(stat_ce[0]), .we(stat_we[0]), .addr(stat_addr[0]), .wdata(stat_wdata[0]), .rdata(stat_rdata[0]));
-  upt_sram_stat u_slip (.clk(stat_clk[1]), .ce(stat_ce[1]), .we(stat_we[1]), .addr(stat_addr[1]), .wdata(stat_wdata[1]), .rdata(stat_rdata[1]));
+  // Test mode holds each macro's CE pin low, so that a scan test leaves the contexts as they
+  // were. The term is test_mode and not scan_en, because the capture cycles run with scan_en
+  // low. The clock gates above keep ce as their enable and stay open in test mode, so that
+  // the shift mode still times the macro inputs.
+  logic [3:0] ctx_pin_ce;
+  logic [1:0] stat_pin_ce;
+
+  assign ctx_pin_ce  = ctx_ce & ~{4{test_mode}};
+  assign stat_pin_ce = stat_ce & ~{2{test_mode}};
+
+  upt_sram_ctx u_ctx0 (.clk(ctx_clk[0]), .ce(ctx_pin_ce[0]), .we(ctx_we[0]), .addr(ctx_addr[0]), .wdata(ctx_wdata[0]), .rdata(ctx_rdata[0]));
+  upt_sram_ctx u_ctx1 (.clk(ctx_clk[1]), .ce(ctx_pin_ce[1]), .we(ctx_we[1]), .addr(ctx_addr[1]), .wdata(ctx_wdata[1]), .rdata(ctx_rdata[1]));
+  upt_sram_ctx u_ctx2 (.clk(ctx_clk[2]), .ce(ctx_pin_ce[2]), .we(ctx_we[2]), .addr(ctx_addr[2]), .wdata(ctx_wdata[2]), .rdata(ctx_rdata[2]));
+  upt_sram_ctx u_ctx3 (.clk(ctx_clk[3]), .ce(ctx_pin_ce[3]), .we(ctx_we[3]), .addr(ctx_addr[3]), .wdata(ctx_wdata[3]), .rdata(ctx_rdata[3]));
+  upt_sram_stat u_err  (.clk(stat_clk[0]), .ce(stat_pin_ce[0]), .we(stat_we[0]), .addr(stat_addr[0]), .wdata(stat_wdata[0]), .rdata(stat_rdata[0]));
+  upt_sram_stat u_slip (.clk(stat_clk[1]), .ce(stat_pin_ce[1]), .we(stat_we[1]), .addr(stat_addr[1]), .wdata(stat_wdata[1]), .rdata(stat_rdata[1]));
 
   // UNIT CLOCK GATES
   logic timing_clk;
