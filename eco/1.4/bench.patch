diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -82,6 +82,28 @@
 up on another setup edge fails the run. Writes in these runs are at least 90
 core edges apart, so that one transfer and the shift fit between them.
 
+Test-mode window
+================
+
+Between its two segments the ``core_reset`` run drives traffic with
+``test_mode`` high and ``scan_en`` low, as the capture cycles of a scan test
+would, and the macros must keep their contents. Before the window the bench
+reads all six words of four ONUs over APB: the two ONUs of the next segment's
+bursts, ONU 3, which carries no traffic in this run, and the ranging ONU, which
+stays idle in the window. In the window it grants those two bursts from the
+latency estimate, without ranging, and writes every word of ONU 3 with the
+inverse of what it read. COUNT_ACCEPTED must then read 2.
+
+The window ends as a scan test must. The bench asserts ``core_rst_n``, lets
+eight core edges pass, drops ``test_mode`` a quarter period into a low phase
+of ``core_clk`` and releases the pin eight edges later. The macro clock
+assertions are judged again from the next falling edge, and they fail if
+``test_mode`` falls in a high phase, for which the gates are still open.
+After the reset hold the bench reads the four ONUs again and expects every
+word as before. No soft bit of the window is judged. The next segment starts
+after reprogramming, a joint lane reset and new ranging, as after the run's
+first core reset, and its bursts resume from the kept contexts.
+
 Runs
 ====
 
@@ -117,8 +139,8 @@
        on edges 3, 13, 25 and 36 after the pin rises are ignored, a grant in
        the first cycle after the synchronized reset is dropped and counted,
        registers read their reset values and the ONU keeps its old context.
-       Traffic resumes after reprogramming, a joint lane reset and new
-       ranging.
+       Then the test-mode window (above), with its own core reset. Traffic
+       resumes after reprogramming, a joint lane reset and new ranging.
    * - ``apb_reset``
      - An APB reset after an odd number of accesses in mid-traffic, and an
        access in the first cycle after the pin, which must not be answered
@@ -247,7 +269,7 @@
 ==================  =========  ===========  =============  ========
 ``workload``        29 us      28,741       345            0.39
 ``drift``           49 us      49,371       435            0.62
-``core_reset``      23 us      22,851       298            0.26
+``core_reset``      47 us      47,031       637            0.88
 ``apb_reset``       24 us      22,439       287            0.28
 ``lane_reset``      46 us      45,811       582            0.40
 ``back_to_back``    16 us      16,051       201            0.20
@@ -259,6 +281,16 @@
 ``config_bursts``   29 us      29,348       358            0.21
 ==================  =========  ===========  =============  ========
 
+The ``core_reset`` row includes the test-mode window. Its time was measured
+later on a slower machine, on which the run without the window took 0.40 s
+and all twelve runs about 7 s with or without it.
+
+The test-mode window fails on the RTL of release 1.3, whose macro CE pins
+follow ``ce`` in test mode. All six words of ONUs 1, 2 and 3 read back
+changed (18 errors), the words of the ranging ONU read as before, and the
+soft bits of the next segment's first burst differ from the model. On release
+1.4's RTL the run passes.
+
 The workload gives ``FIGURE symbols_per_cycle 1.0000`` over 16 bursts. Each
 check was seen to fail on a bad input: a flipped soft-bit word, a flipped
 tap bit in an expected context, a burst offset moved by one symbol, a wrong
diff -ru a/tb/upt_tb.sv b/tb/upt_tb.sv
--- a/tb/upt_tb.sv
+++ b/tb/upt_tb.sv
@@ -1090,11 +1090,89 @@
     configure();
     align_lanes();
     set_enable(1'b1);
+    test_mode_window(1);
+
+    configure();
+    align_lanes();
+    set_enable(1'b1);
     run_segment(1);
     check_accepted();
     check_final_contexts();
   endtask
 
+  // TEST-MODE WINDOW
+  // Traffic as the capture cycles of a scan test run it, with test_mode high and scan_en low:
+  // the two bursts of the next segment after its ranging burst, granted from the estimate, and
+  // indirect writes of every word of ONU 3, which carries no traffic in this run. The window
+  // ends as a test does, with the core reset asserted before test_mode falls, and its soft
+  // bits are not judged. The words of these ONUs and of the idle ranging ONU must then read
+  // back as they were stored before the window.
+  task automatic test_mode_window(input int segment);
+    logic [7:0]   onus [4];
+    logic [127:0] stored [4][6];
+    logic [127:0] value;
+    int           first;
+    int           last;
+    first = segment_first(segment);
+    last = first + 2;
+    onus[0] = burst_onu(first + 1);
+    onus[1] = burst_onu(last);
+    onus[2] = 8'd3;
+    onus[3] = burst_onu(first);
+    for (int index = 0; index < 4; index++) begin
+      for (int word = 0; word < 6; word++) begin
+        context_read(onus[index], word, stored[index][word]);
+      end
+    end
+
+    monitor_on = 1'b0;
+    test_mode = 1'b1;
+    fork
+      begin
+        start_segment(segment);
+        for (int burst = first + 1; burst <= last; burst++) begin
+          grant_at(grant_edge_of(burst), burst_onu(burst), burst_length(burst));
+        end
+        while (core_edge < grant_edge_of(last) + OUTPUT_LEAD + burst_length(last) + 8) begin
+          @(negedge core_clk);
+        end
+      end
+      for (int word = 0; word < 6; word++) begin
+        context_write(onus[2], word, ~stored[2][word]);
+      end
+    join
+    counter_expect(REG_COUNT_ACCEPTED, 32'd2, "grants accepted in test mode");
+
+    // The macro clock checks resume when test_mode falls, so it falls in a low phase of the
+    // core clock, where the gates close before the next edge.
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (8) @(negedge core_clk);
+    #(core_period / 4.0);
+    test_mode = 1'b0;
+    repeat (8) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (RESET_HOLD + 4) @(posedge apb_clk);
+    forget_bursts();
+    accepted_grants = 0;
+    unconverged_bursts = 0;
+    dropped_grants = '{default: 0};
+    drop_flags = '0;
+    monitor_on = 1'b1;
+
+    for (int index = 0; index < 4; index++) begin
+      for (int word = 0; word < 6; word++) begin
+        context_read(onus[index], word, value);
+        if (value !== stored[index][word]) begin
+          fail($sformatf("ONU %0d word %0d after the test-mode window: read 0x%032h, stored before 0x%032h",
+                         onus[index], word, value, stored[index][word]));
+        end
+      end
+    end
+    $display("%0.1f ns: test-mode window over, ONUs %0d, %0d, %0d and %0d read back", $realtime, onus[0], onus[1],
+             onus[2], onus[3]);
+  endtask
+
   task automatic run_apb_reset();
     logic [31:0] value;
     logic        error;
