diff --git a/tb/README.rst b/tb/README.rst
index b4885b4..7ea829f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,6 +104,48 @@ word as before. No soft bit of the window is judged. The next segment starts
 after reprogramming, a joint lane reset and new ranging, as after the run's
 first core reset, and its bursts resume from the kept contexts.
 
+Short APB resets
+================
+
+At the end of the ``apb_reset`` run, with the core clock back at 1.0 ns, the
+bench cuts a write of 0x391 to CARRIER with a pulse on ``apb_rst_n`` that is
+shorter than one APB period. The pulse is placed in the first cycle of the
+write's access phase, then in the second and so on, until the write is
+answered before the pulse. On the current RTL that happens after the fifth
+cycle. Each cycle is cut at two positions, by a 0.5 ns pulse that starts
+4.25 ns after the rising edge of ``apb_clk`` and by a 3 ns pulse that starts
+0.2 ns after it.
+
+The bench's APB master is reset by the same pin. It drops ``apb_psel`` and
+``apb_penable`` while the pin is low and sets up its next access on the first
+APB edge after the pin rises. That access is either a write of 0x1001 to
+ERROR_LIMIT, which the bench then reads back, or a read of PREAMBLE_Y_LOW.
+It must wait while the bus interface is held in reset and then be carried
+out, or end in ``apb_pslverr``. The run fails on any of these:
+
+* ``apb_pready`` in the first cycle of the access phase
+* an answer without ``apb_pslverr`` within 37 APB edges of the pin
+* ERROR_LIMIT other than 0x1001 after a write that completed, or other than
+  its configured value after one that ended in ``apb_pslverr``
+* PREAMBLE_Y_LOW other than its configured value
+* CARRIER other than 0x391 or its configured value, since the core may have
+  performed the cut write before the reset reached it
+
+Before each cut the bench writes CARRIER and ERROR_LIMIT back to their
+configured values, and at the end it reads every configuration register.
+
+Refused indirect commands
+=========================
+
+After the traffic of the ``apb_collisions`` run the bench writes word 0 of
+ONU 9, which no run uses, with 0x44444444_33333333_22222222_11111111 and
+then loads SRAM_WDATA0 to 3 with 0xA0000000 to 0xA0000003. It writes
+SRAM_COMMAND with 5, 6, 0x101, 0x102 and 0x80000002, and then with 2 while
+SRAM_SELECT selects macro 6 and macro 7. Every one of these writes must end
+in ``apb_pslverr``. SRAM_RDATA0 to 3 must read as they did before the
+commands, which shows that no read was started, and word 0 of ONU 9 must
+read back as stored, which shows that no write was.
+
 Runs
 ====
 
@@ -149,7 +191,7 @@ Runs
        accesses, with the core clock slowed to 250 ns, so that the core
        clears its acknowledge level only after the bus interface has left
        reset. The first access after it must return ERROR_LIMIT, not the
-       previous answer (PREAMBLE_X_LOW).
+       previous answer (PREAMBLE_X_LOW). Then the short APB resets (above).
    * - ``lane_reset``
      - Each lane in turn reset alone in mid-burst: ``sb_abort``, a grant
        dropped and counted, sticky flags, the ONU's context unchanged. A
@@ -161,7 +203,8 @@ Runs
    * - ``apb_collisions``
      - Indirect APB writes whose memory access lands within a few cycles of
        a preload read or a write-back, and a write of the live ONU's
-       ``u_slip`` word, which the write-back must skip and count.
+       ``u_slip`` word, which the write-back must skip and count. Then the
+       refused indirect commands (above).
    * - ``grant_errors``
      - Grants while unaligned, inside the gap, during a preload, too short
        and while disabled, each dropped and counted under its reason. The
@@ -270,10 +313,10 @@ Run                 Simulated  Core cycles  APB transfers  Seconds
 ``workload``        29 us      28,741       345            0.39
 ``drift``           49 us      49,371       435            0.62
 ``core_reset``      47 us      47,031       637            0.88
-``apb_reset``       24 us      22,439       287            0.28
+``apb_reset``       40 us      38,114       420            0.68
 ``lane_reset``      46 us      45,811       582            0.40
 ``back_to_back``    16 us      16,051       201            0.20
-``apb_collisions``  25 us      25,201       331            0.32
+``apb_collisions``  28 us      27,721       367            0.49
 ``grant_errors``    27 us      27,011       354            0.33
 ``review``          49 us      48,731       631            0.51
 ``preamble``        29 us      29,021       345            0.34
@@ -291,12 +334,45 @@ changed (18 errors), the words of the ranging ONU read as before, and the
 soft bits of the next segment's first burst differ from the model. On release
 1.4's RTL the run passes.
 
+The ``apb_reset`` and ``apb_collisions`` rows include the short APB resets
+and the refused indirect commands. Their times come from a run of all twelve
+that took 7.3 s together on a busy machine.
+
+Both additions fail on release 1.4's RTL, and every other run still passes
+there.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Run
+     - What fails on release 1.4's RTL
+   * - ``apb_collisions``
+     - Every one of the five values is written without ``apb_pslverr``. The
+       values 5 and 0x101 start a read and 6, 0x102 and 0x80000002 a write,
+       so SRAM_RDATA and word 0 of ONU 9 both read
+       0xA0000003_A0000002_A0000001_A0000000 (7 errors). The macro selects
+       6 and 7 are refused as on the current RTL.
+   * - ``apb_reset``
+     - A pulse in access cycle 2 or 3 of the cut write, at either position,
+       lets the next access take the cut write's answer 4 or 3 APB edges
+       after the pin, in the second or first cycle of its access phase and
+       without ``apb_pslverr``. The read data is CARRIER's value before the
+       write (0x3B5), ERROR_LIMIT keeps 0x7D0 and the read of PREAMBLE_Y_LOW
+       returns 0x3B5 (20 errors). Pulses in cycles 1, 4 and 5 pass.
+
 The workload gives ``FIGURE symbols_per_cycle 1.0000`` over 16 bursts. Each
 check was seen to fail on a bad input: a flipped soft-bit word, a flipped
 tap bit in an expected context, a burst offset moved by one symbol, a wrong
 register reset value, lane 2 released one word late, lanes 1 and 2 swapped
 at the top, grants of one ONU suppressed, ``apb_pslverr`` tied low, and a
-watchdog shorter than the run.
+watchdog shorter than the run. The checks of the short APB resets and the
+refused indirect commands that pass on release 1.4's RTL were seen to fail as
+well: the macro select check on a copy of the RTL without the macro rule, the
+CARRIER check with the cut write driving 0x392, the check that a pulse met
+the write with every pulse moved 16 cycles late, the core clock check at
+``+period_ns=2.0``, and the final configuration check without the closing
+write of CARRIER.
 
 The checks added for the mutation analysis were each seen to fail on a copy
 of the RTL with one fault put in by hand:
diff --git a/tb/upt_tb.sv b/tb/upt_tb.sv
index f55364e..19039f0 100644
--- a/tb/upt_tb.sv
+++ b/tb/upt_tb.sv
@@ -327,8 +327,10 @@ module tb;
     apb_busy = 1'b0;
   endtask
 
-  // The setup phase starts on the next APB edge, whose core edge count is kept.
+  // The setup phase starts on the next APB edge, whose core edge count is kept, and the
+  // access phase's length in APB cycles is kept with it.
   int apb_setup_edge;
+  int apb_access_cycles;
 
   task automatic apb_phases(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output logic error);
@@ -350,6 +352,7 @@ module tb;
     if (apb_pready !== 1'b1) begin
       fail($sformatf("APB transfer to 0x%03h stalled", address));
     end
+    apb_access_cycles = cycles;
     read_data = apb_prdata;
     error = apb_pslverr;
     apb_psel <= 1'b0;
@@ -1211,6 +1214,7 @@ module tb;
     check_counters_clean();
     check_final_contexts();
     apb_reset_slow_core();
+    short_apb_resets();
   endtask
 
   // The core runs at 250 ns during this APB reset, so it clears its acknowledge level only
@@ -1239,6 +1243,116 @@ module tb;
     core_period = period;
   endtask
 
+  // SHORT APB RESETS
+  // A pulse on apb_rst_n shorter than one APB period cuts a write of CARRIER in each cycle of
+  // its access phase in turn, in the middle of the cycle and just after its edge. The master is
+  // reset by the same pin, so it drops apb_psel and apb_penable while the pin is low and starts
+  // its next access on the first APB edge after the pin rises. That access must wait out the
+  // reset hold and then be carried out, or end in apb_pslverr, and never take the cut write's
+  // answer. CARRIER and ERROR_LIMIT are written back to their configured values before each cut.
+  localparam logic [31:0] CUT_VALUE   = 32'h0000_0391;
+  localparam logic [31:0] LIMIT_VALUE = 32'h0000_1001;
+
+  task automatic short_apb_resets();
+    real   delays [2] = '{4.25, 0.2};   // pin falls this long after the rising APB edge
+    real   widths [2] = '{0.5, 3.0};
+    string places [2] = '{"mid-cycle", "after the edge"};
+    string accesses [2] = '{"read", "write"};
+    string what;
+    int    cycle;
+    bit    cut;
+    if (core_period != 1.0) begin
+      fail("short APB resets need the 1.0 ns core clock");
+    end
+    for (int place = 0; place < 2; place++) begin
+      for (int next_write = 1; next_write >= 0; next_write--) begin
+        cycle = 0;
+        do begin
+          cycle++;
+          what = $sformatf("short APB reset %s in access cycle %0d, next access a %s", places[place], cycle,
+                           accesses[next_write]);
+          short_apb_reset(cycle, delays[place], widths[place], next_write, what, cut);
+        end while (cut && cycle < 16);
+        $display("%0.1f ns: short APB resets %s cut the write in access cycles 1 to %0d, next access a %s", $realtime,
+                 places[place], cycle - 1, accesses[next_write]);
+        if (cycle < 2) begin
+          fail($sformatf("short APB resets %s: no pulse met the write in its access phase", places[place]));
+        end
+      end
+    end
+    reg_write(REG_CARRIER, config_value(REG_CARRIER));
+    check_configuration("configuration after the short APB resets", 1'b0, 0);
+  endtask
+
+  task automatic short_apb_reset(input int cut_cycle, input real delay, input real width, input bit next_write,
+                                 input string what, output bit cut);
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic        error;
+    reg_write(REG_CARRIER, config_value(REG_CARRIER));
+    reg_write(REG_ERROR_LIMIT, config_value(REG_ERROR_LIMIT));
+
+    // CUT WRITE
+    apb_busy = 1'b1;
+    @(posedge apb_clk);
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b1;
+    apb_paddr <= REG_CARRIER;
+    apb_pwdata <= CUT_VALUE;
+    @(posedge apb_clk);
+    apb_penable <= 1'b1;
+    apb_transfers++;
+    cut = 1'b1;
+    for (int cycle = 1; cycle < cut_cycle && cut; cycle++) begin
+      @(posedge apb_clk);
+      cut = apb_pready !== 1'b1;
+    end
+    if (!cut) begin
+      apb_psel <= 1'b0;
+      apb_penable <= 1'b0;
+      apb_busy = 1'b0;
+      return;
+    end
+
+    // PULSE
+    #(delay);
+    apb_rst_n = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    #(width);
+    apb_rst_n = 1'b1;
+
+    // NEXT ACCESS
+    // Its setup phase is on the first edge after the pin, so pready sampled after n cycles of
+    // the access phase comes n + 2 edges after the pin.
+    apb_phases(next_write, next_write ? REG_ERROR_LIMIT : REG_PREAMBLE_Y_LOW, LIMIT_VALUE, value, error);
+    apb_busy = 1'b0;
+    $display("%0.1f ns: %s: answered %0d APB edges after the pin, error %b", $realtime, what, apb_access_cycles + 2, error);
+    if (apb_access_cycles < 2) begin
+      fail($sformatf("%s: apb_pready in the first cycle of the access phase, error %b, read data 0x%08h", what, error,
+                     value));
+    end
+    if (error !== 1'b1 && apb_access_cycles + 2 <= RESET_HOLD) begin
+      fail($sformatf("%s: answered %0d APB edges after the pin, inside the reset hold, error %b, read data 0x%08h", what,
+                     apb_access_cycles + 2, error, value));
+    end
+    if (next_write) begin
+      expected = (error === 1'b1) ? config_value(REG_ERROR_LIMIT) : LIMIT_VALUE;
+      reg_read(REG_ERROR_LIMIT, value);
+      if (value !== expected) begin
+        fail($sformatf("%s: ERROR_LIMIT read 0x%08h after a write of 0x%08h ended with error %b, expected 0x%08h", what,
+                       value, LIMIT_VALUE, error, expected));
+      end
+    end else if (error !== 1'b1 && value !== config_value(REG_PREAMBLE_Y_LOW)) begin
+      fail($sformatf("%s: PREAMBLE_Y_LOW read 0x%08h, expected 0x%08h", what, value, config_value(REG_PREAMBLE_Y_LOW)));
+    end
+    reg_read(REG_CARRIER, value);
+    if (value !== CUT_VALUE && value !== config_value(REG_CARRIER)) begin
+      fail($sformatf("%s: CARRIER read 0x%08h, neither the cut write nor its value before", what, value));
+    end
+  endtask
+
   task automatic run_lane_reset();
     logic [31:0] value;
     int          aborted;
@@ -1290,6 +1404,7 @@ module tb;
       run_segment(0);
       background_accesses(0);
     join
+    refused_commands();
     counter_expect(REG_COUNT_MASKED, 32'd1, "write-backs that skipped an APB-written word");
     reg_expect(REG_STATUS, STATUS_MASKED, STATUS_MASKED, "sticky masked write-back");
     check_accepted();
@@ -1351,6 +1466,62 @@ module tb;
     end
   endtask
 
+  // REFUSED COMMANDS
+  // SRAM_COMMAND takes only 1 and 2 with a macro select of 0 to 5. Every other write must end
+  // in apb_pslverr and start no access. ONU 9 carries no traffic in any run, so its word 0 is
+  // stored once and must read back unchanged after new write data and the refused commands.
+  // A refused read would show in the read data, which must also stay as it was.
+  localparam logic [7:0] REFUSED_ONU = 8'd9;
+
+  task automatic refused_commands();
+    logic [31:0]  commands [5] = '{32'h0000_0005, 32'h0000_0006, 32'h0000_0101, 32'h0000_0102, 32'h8000_0002};
+    logic [127:0] stored;
+    logic [127:0] read_before;
+    logic [127:0] read_after;
+    logic [127:0] value;
+    logic [31:0]  ignored;
+    logic         error;
+    stored = {32'h4444_4444, 32'h3333_3333, 32'h2222_2222, 32'h1111_1111};
+    context_write(REFUSED_ONU, 0, stored);
+
+    sram_claim();
+    for (int part = 0; part < 4; part++) begin
+      reg_write(REG_SRAM_WDATA + 12'(4 * part), 32'hA000_0000 + 32'(part));
+      reg_read(REG_SRAM_RDATA + 12'(4 * part), read_before[32*part +: 32]);
+    end
+    foreach (commands[index]) begin
+      apb_transfer(1'b1, REG_SRAM_COMMAND, commands[index], ignored, error);
+      if (error !== 1'b1) begin
+        fail($sformatf("refused command: SRAM_COMMAND write of 0x%08h answered without apb_pslverr", commands[index]));
+      end
+    end
+
+    // Macro selects 6 and 7 with a valid command.
+    for (int macro = 6; macro < 8; macro++) begin
+      reg_write(REG_SRAM_SELECT, {21'd0, 3'(macro), REFUSED_ONU});
+      apb_transfer(1'b1, REG_SRAM_COMMAND, SRAM_WRITE, ignored, error);
+      if (error !== 1'b1) begin
+        fail($sformatf("refused command: write command to macro %0d answered without apb_pslverr", macro));
+      end
+    end
+    reg_write(REG_SRAM_SELECT, {21'd0, 3'd0, REFUSED_ONU});
+
+    for (int part = 0; part < 4; part++) begin
+      reg_read(REG_SRAM_RDATA + 12'(4 * part), read_after[32*part +: 32]);
+    end
+    if (read_after !== read_before) begin
+      fail($sformatf("refused command: read data 0x%032h after the refused commands, 0x%032h before", read_after,
+                     read_before));
+    end
+    sram_owned = 1'b0;
+
+    context_read(REFUSED_ONU, 0, value);
+    if (value !== stored) begin
+      fail($sformatf("refused command: ONU %0d word 0 read 0x%032h, stored 0x%032h", REFUSED_ONU, value, stored));
+    end
+    $display("%0.1f ns: refused commands checked on ONU %0d", $realtime, REFUSED_ONU);
+  endtask
+
   task automatic run_grant_errors();
     int first;
     int grant_edge;
diff --git a/tb/upt_tb_pkg.sv b/tb/upt_tb_pkg.sv
index c33f83c..667646b 100644
--- a/tb/upt_tb_pkg.sv
+++ b/tb/upt_tb_pkg.sv
@@ -41,6 +41,8 @@ package upt_tb_pkg;
   localparam logic [11:0] REG_STATUS            = 12'h004;
   localparam logic [11:0] REG_LANE_SKEW         = 12'h010;
   localparam logic [11:0] REG_PREAMBLE_X_LOW    = 12'h020;
+  localparam logic [11:0] REG_PREAMBLE_Y_LOW    = 12'h028;
+  localparam logic [11:0] REG_CARRIER           = 12'h030;
   localparam logic [11:0] REG_ERROR_LIMIT       = 12'h034;
   localparam logic [11:0] REG_COUNT_ACCEPTED    = 12'h040;
   localparam logic [11:0] REG_COUNT_DISABLED    = 12'h044;
diff --git a/tests/unit/context/tb_context.sv b/tests/unit/context/tb_context.sv
index e2972d4..32a660b 100644
--- a/tests/unit/context/tb_context.sv
+++ b/tests/unit/context/tb_context.sv
@@ -40,6 +40,7 @@ module tb;
   logic apb_rst_n;
   logic core_reset;
   logic apb_reset;
+  logic apb_reset_coming;
 
   always #(CORE_PERIOD / 2) core_clk = !core_clk;
 
@@ -50,8 +51,8 @@ module tb;
     forever #(apb_half) apb_clk = !apb_clk;
   end
 
-  upt_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .reset(core_reset));
-  upt_reset_sync u_apb_reset_sync  (.clk(apb_clk),  .rst_n(apb_rst_n),  .reset(apb_reset));
+  upt_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .reset(core_reset), .reset_coming());
+  upt_reset_sync u_apb_reset_sync  (.clk(apb_clk),  .rst_n(apb_rst_n),  .reset(apb_reset),  .reset_coming(apb_reset_coming));
 
   // DEVICE UNDER TEST
   logic                          grant_start;
