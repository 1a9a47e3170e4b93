// Checks that no control output of the block is unknown once its resets have acted, and traces them.
`timescale 1ns/1ps
module reset_check_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic [3:0] lane_clk = '0;

  always #0.5 core_clk = !core_clk;
  always #5.0 apb_clk  = !apb_clk;
  always #1.0 lane_clk[0] = !lane_clk[0];
  always #1.0 lane_clk[1] = !lane_clk[1];
  always #1.0 lane_clk[2] = !lane_clk[2];
  always #1.0 lane_clk[3] = !lane_clk[3];

  // STIMULUS
  logic        core_rst_n  = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic [3:0]  lane_rst_n  = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] sb_data;
  logic        sb_valid;
  logic        sb_first;
  logic        sb_last;
  logic        sb_abort;
  logic [12:0] scan_out;

  kilauea_upt dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_data   (24'd0),
    .lane1_clk    (lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_data   (24'd0),
    .lane2_clk    (lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_data   (24'd0),
    .lane3_clk    (lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_data   (24'd0),
    .grant_start  (1'b0),
    .grant_onu    (8'd0),
    .grant_length (16'd0),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (1'b0),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .sb_data      (sb_data),
    .sb_valid     (sb_valid),
    .sb_first     (sb_first),
    .sb_last      (sb_last),
    .sb_abort     (sb_abort),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (13'd0),
    .scan_out     (scan_out)
  );

  // MONITOR
  // Once the first reset has settled, every core edge of every later phase is checked, so a
  // control output may not go unknown while a single reset is held or released either.
  localparam int PHASES = 10;

  string phase_name [PHASES] = '{
    "all resets held", "all resets released", "APB read", "core reset alone", "APB reset alone",
    "lane 0 reset alone", "lane 1 reset alone", "lane 2 reset alone", "lane 3 reset alone",
    "APB read after resets"
  };
  int phase = 0;
  bit checking = 1'b0;
  int checked_cycles [PHASES] = '{default: 0};
  int unknown_cycles [PHASES] = '{default: 0};
  int reported = 0;
  int stalled_reads = 0;

  // With +trace=FILE every checked edge is written out, so that runs from different start
  // states can be compared.
  string trace_path;
  int trace = 0;

  initial begin
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (checking) begin
      checked_cycles[phase]++;
      if (trace != 0) begin
        $fdisplay(trace, "%t (%s): valid %b first %b last %b abort %b pready %b pslverr %b",
                  $time, phase_name[phase], sb_valid, sb_first, sb_last, sb_abort, apb_pready, apb_pslverr);
      end
      if ($isunknown({sb_valid, sb_first, sb_last, sb_abort, apb_pready, apb_pslverr})) begin
        unknown_cycles[phase]++;
        if (reported < 5) begin
          reported++;
          $display("unknown control output at %0t (%s): valid %b first %b last %b abort %b pready %b pslverr %b",
                   $time, phase_name[phase], sb_valid, sb_first, sb_last, sb_abort, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Each wait ends a quarter of a nanosecond after a core edge, away from every clock edge.
  task automatic wait_ns(int nanoseconds);
    #(nanoseconds - 1.0);
    @(posedge core_clk);
    #0.25;
  endtask

  // APB READ
  // A read of CONTROL, given up after 200 APB cycles without pready.
  task automatic apb_read();
    int cycles = 0;
    @(posedge apb_clk);
    #2.0;
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    @(posedge apb_clk);
    #2.0;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 200);
    if (apb_pready !== 1'b1) begin
      stalled_reads++;
      $display("APB read of CONTROL at %0t: no pready after %0d cycles", $time, cycles);
    end
    #2.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESET SEQUENCE
  // The design's assertions are held off for the first 200 ns. Their disable condition is
  // the synchronized reset, which is itself unknown until the synchronizer's first edges.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff;
    wait_ns(200);
    checking = 1'b1;
    $asserton;
    wait_ns(100);

    phase = 1;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    lane_rst_n = '1;
    wait_ns(700);

    phase = 2;
    apb_read();
    wait_ns(100);

    phase = 3;
    core_rst_n = 1'b0;
    wait_ns(200);
    core_rst_n = 1'b1;
    wait_ns(500);

    phase = 4;
    apb_rst_n = 1'b0;
    wait_ns(300);
    apb_rst_n = 1'b1;
    wait_ns(700);

    for (int lane = 0; lane < 4; lane++) begin
      phase = 5 + lane;
      lane_rst_n[lane] = 1'b0;
      wait_ns(200);
      lane_rst_n[lane] = 1'b1;
      wait_ns(300);
    end

    phase = 9;
    apb_read();
    wait_ns(100);
    checking = 1'b0;

    report();
    if (trace != 0) begin
      $fclose(trace);
    end
    $finish;
  end

  // REPORT
  task automatic report();
    int failed = 0;
    for (int index = 0; index < PHASES; index++) begin
      $display("%6d core cycles, %6d with an unknown control output: %s", checked_cycles[index],
               unknown_cycles[index], phase_name[index]);
      if (unknown_cycles[index] != 0 || checked_cycles[index] == 0) begin
        failed++;
      end
    end
    if (failed != 0 || stalled_reads != 0) begin
      $error("RESET CHECK FAIL: %0d phases with unknown control outputs, %0d reads without pready",
             failed, stalled_reads);
    end else begin
      $display("RESET CHECK PASS: control outputs known in all %0d phases", PHASES);
    end
  endtask

endmodule
