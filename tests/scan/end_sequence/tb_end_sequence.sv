// Ends a scan test of the block and checks that APB answers and the macros keep their words.
module tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER ADDRESSES
  localparam logic [11:0] SRAM_SELECT  = 12'h100;
  localparam logic [11:0] SRAM_COMMAND = 12'h104;
  localparam logic [11:0] SRAM_WDATA   = 12'h110;
  localparam logic [11:0] SRAM_RDATA   = 12'h120;
  localparam logic [31:0] SRAM_READ    = 32'd1;
  localparam logic [31:0] SRAM_WRITE   = 32'd2;

  localparam int APB_TIMEOUT = 200;   // APB cycles
  localparam int WORDS       = 6;     // four context macros, two statistics macros

  // The scanned write lands on a word that the bench has written.
  localparam logic [7:0]   SCAN_ONU  = 8'd5;
  localparam logic [2:0]   SCAN_WORD = 3'd2;
  localparam logic [127:0] SCAN_DATA = {4{32'h5CA7_7E57}};

  logic [7:0] onus [4] = '{8'd1, 8'd5, 8'd77, 8'd200};

  // CLOCKS
  // The tester stops apb_clk after the last unload, so the APB clock has an enable.
  logic core_clk    = 1'b0;
  logic apb_clk     = 1'b0;
  logic lane_clk    = 1'b0;
  logic apb_running = 1'b1;

  always #0.5 core_clk = !core_clk;
  always #1.0 lane_clk = !lane_clk;
  always #5.0 apb_clk  = apb_running && !apb_clk;

  // DEVICE UNDER TEST
  logic        core_rst_n  = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] sb_data;
  logic        sb_valid;
  logic        sb_first;
  logic        sb_last;
  logic        sb_abort;
  logic [12:0] scan_out;

  // The lanes stay in reset, since no burst is granted.
  kilauea_upt dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane_clk),
    .lane0_rst_n  (1'b0),
    .lane0_data   (24'd0),
    .lane1_clk    (lane_clk),
    .lane1_rst_n  (1'b0),
    .lane1_data   (24'd0),
    .lane2_clk    (lane_clk),
    .lane2_rst_n  (1'b0),
    .lane2_data   (24'd0),
    .lane3_clk    (lane_clk),
    .lane3_rst_n  (1'b0),
    .lane3_data   (24'd0),
    .grant_start  (1'b0),
    .grant_onu    (8'd0),
    .grant_length (16'd0),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .sb_data      (sb_data),
    .sb_valid     (sb_valid),
    .sb_first     (sb_first),
    .sb_last      (sb_last),
    .sb_abort     (sb_abort),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (13'd0),
    .scan_out     (scan_out)
  );

  // APB MASTER
  // After one transfer goes unanswered the bus is left idle and every later transfer is skipped.
  bit hung = 1'b0;
  int errors = 0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int cycles;
    read_data = 'x;
    if (hung) begin
      return;
    end
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      hung = 1'b1;
      $display("%t: APB transfer to 0x%03h unanswered after %0d cycles", $realtime, address, cycles);
    end else if (apb_pslverr !== 1'b0) begin
      errors++;
      $display("%t: APB transfer to 0x%03h answered with an error", $realtime, address);
    end
    read_data = apb_prdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, value, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    apb_transfer(1'b0, address, '0, value);
  endtask

  // INDIRECT ACCESS
  task automatic access_wait();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(SRAM_COMMAND, status);
      polls++;
    end while (!hung && status[0] !== 1'b0 && polls < 64);
    if (!hung && status[1:0] !== 2'b10) begin
      errors++;
      $display("%t: indirect access not done, SRAM_COMMAND reads %b", $realtime, status[1:0]);
    end
  endtask

  task automatic context_write(input logic [7:0] onu, input int word, input logic [127:0] value);
    reg_write(SRAM_SELECT, {21'd0, 3'(word), onu});
    for (int part = 0; part < ((word < 4) ? 4 : 1); part++) begin
      reg_write(SRAM_WDATA + 12'(4 * part), value[32*part +: 32]);
    end
    reg_write(SRAM_COMMAND, SRAM_WRITE);
    access_wait();
  endtask

  task automatic context_read(input logic [7:0] onu, input int word, output logic [127:0] value);
    reg_write(SRAM_SELECT, {21'd0, 3'(word), onu});
    reg_write(SRAM_COMMAND, SRAM_READ);
    access_wait();
    value = '0;
    for (int part = 0; part < ((word < 4) ? 4 : 1); part++) begin
      reg_read(SRAM_RDATA + 12'(4 * part), value[32*part +: 32]);
    end
  endtask

  // STORED WORDS
  function automatic logic [127:0] stored_word(input logic [7:0] onu, input int word);
    logic [127:0] value;
    for (int part = 0; part < 4; part++) begin
      value[32*part +: 32] = {onu, 8'(word), 8'(part), 8'(onu ^ 8'h3C)};
    end
    return (word < 4) ? value : {96'd0, value[31:0]};
  endfunction

  task automatic check_words(input string when, output int changed);
    logic [127:0] value;
    changed = 0;
    foreach (onus[index]) begin
      for (int word = 0; word < WORDS; word++) begin
        context_read(onus[index], word, value);
        if (hung) begin
          return;
        end
        if (value !== stored_word(onus[index], word)) begin
          changed++;
          $display("%s: ONU %0d word %0d reads %h, written %h", when, onus[index], word, value,
                   stored_word(onus[index], word));
        end
      end
    end
  endtask

  // SCAN STATE
  // The RTL has no chains, so the state that the last scan load leaves is forced into the
  // registers and released at once, and the registers keep it until they are next written.
  // The APB slave holds a write of SRAM_COMMAND that the core has not acknowledged, and its
  // synchronizer shows the core out of reset, so the slave does not drop the request by
  // itself. The register file holds a scanned ONU, macro and data, which have no reset.
  logic scanned_echo;   // 1 unless +reset_echo gives it

  task automatic load_scan_state();
    @(negedge core_clk);
    force dut.u_context.u_apb.request              = 1'b1;
    force dut.u_context.u_apb.request_write        = 1'b1;
    force dut.u_context.u_apb.request_address      = SRAM_COMMAND;
    force dut.u_context.u_apb.request_data         = SRAM_WRITE;
    force dut.u_context.u_apb.reset_echo           = scanned_echo;
    force dut.u_context.u_apb.u_core_sync.meta     = 2'b00;
    force dut.u_context.u_apb.u_core_sync.q        = 2'b00;
    force dut.u_context.u_registers.indirect_onu   = SCAN_ONU;
    force dut.u_context.u_registers.indirect_macro = SCAN_WORD;
    force dut.u_context.u_registers.indirect_data  = SCAN_DATA;
    #0.1;
    release dut.u_context.u_apb.request;
    release dut.u_context.u_apb.request_write;
    release dut.u_context.u_apb.request_address;
    release dut.u_context.u_apb.request_data;
    release dut.u_context.u_apb.reset_echo;
    release dut.u_context.u_apb.u_core_sync.meta;
    release dut.u_context.u_apb.u_core_sync.q;
    release dut.u_context.u_registers.indirect_onu;
    release dut.u_context.u_registers.indirect_macro;
    release dut.u_context.u_registers.indirect_data;
  endtask

  // MAIN
  bit core_reset_only;
  int changed;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    core_reset_only = $test$plusargs("core_reset_only");
    if (!$value$plusargs("reset_echo=%b", scanned_echo)) begin
      scanned_echo = 1'b1;
    end

    // POWER-UP
    repeat (4) @(posedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    wait (dut.core_reset === 1'b0 && dut.apb_reset === 1'b0);

    // PROGRAM CONTEXTS
    foreach (onus[index]) begin
      for (int word = 0; word < WORDS; word++) begin
        context_write(onus[index], word, stored_word(onus[index], word));
      end
    end
    check_words("before the test", changed);
    if (hung || changed != 0 || errors != 0) begin
      $fatal(1, "END SEQUENCE FAIL: contexts not programmed");
    end
    $display("%t: %0d words of %0d ONUs written and read back", $realtime, WORDS * $size(onus),
             $size(onus));

    // TEST MODE ENTRY
    // test_mode changes a quarter period into a low phase of core_clk, where the macro clock
    // gates are closed.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    if (dut.core_reset !== 1'b1) begin
      $fatal(1, "END SEQUENCE FAIL: synchronized core reset not asserted before test_mode rises");
    end
    #0.25;
    test_mode = 1'b1;

    // SCAN TEST
    scan_en = 1'b1;
    repeat (3) @(posedge apb_clk);
    #1.0;
    apb_running = 1'b0;
    load_scan_state();
    repeat (4) @(negedge core_clk);
    scan_en = 1'b0;
    $display("%t: scan state loaded, reset_echo %b, %s", $realtime, scanned_echo,
             core_reset_only ? "ending with the core reset alone and apb_clk stopped" :
                               "ending with the core and APB resets");

    // END OF TEST
    if (core_reset_only) begin
      // Core reset alone, apb_clk stopped until the core is out of reset
      repeat (8) @(negedge core_clk);
      #0.25;
      test_mode = 1'b0;
      repeat (8) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait (dut.core_reset === 1'b0);
      repeat (8) @(negedge core_clk);
      apb_running = 1'b1;
    end else begin
      // Both resets for at least four edges of each clock (specification, Macros in a scan test)
      apb_rst_n   = 1'b0;
      apb_running = 1'b1;
      repeat (4) @(posedge apb_clk);
      @(negedge core_clk);
      if (dut.core_reset !== 1'b1 || dut.apb_reset !== 1'b1) begin
        $fatal(1, "END SEQUENCE FAIL: synchronized resets not both asserted before test_mode falls");
      end
      #0.25;
      test_mode = 1'b0;
      repeat (8) @(negedge core_clk);
      core_rst_n = 1'b1;
      apb_rst_n  = 1'b1;
    end
    wait (dut.core_reset === 1'b0 && dut.apb_reset === 1'b0);
    repeat (4) @(posedge apb_clk);

    // CHECK
    check_words("after the test", changed);
    if (hung) begin
      $error("END SEQUENCE FAIL: APB unanswered after the test");
    end else if (changed != 0 || errors != 0) begin
      $error("END SEQUENCE FAIL: %0d of %0d words changed, %0d APB errors", changed,
             WORDS * $size(onus), errors);
    end else begin
      $display("END SEQUENCE PASS: APB answers and all %0d words kept", WORDS * $size(onus));
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #500_000;
    $fatal(1, "END SEQUENCE FAIL: watchdog");
  end

endmodule
