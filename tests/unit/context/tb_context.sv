// Unit testbench of the context manager with its six memories.
`timescale 1ps/1ps

module tb;
  import kilauea_upt_pkg::*;

  localparam int CORE_PERIOD = 1000;
  localparam int APB_PERIOD  = 10000;
  localparam int DRAIN       = LAT_TIMING + LAT_EQ + LAT_CARRIER;

  // REGISTER ADDRESSES
  localparam logic [11:0] CONTROL         = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] LANE_SKEW       = 12'h010;
  localparam logic [11:0] PREAMBLE_LENGTH = 12'h01C;
  localparam logic [11:0] COUNT_ACCEPTED  = 12'h040;
  localparam logic [11:0] COUNT_DISABLED  = 12'h044;
  localparam logic [11:0] COUNT_LANES     = 12'h048;
  localparam logic [11:0] COUNT_PRELOAD   = 12'h04C;
  localparam logic [11:0] COUNT_GAP       = 12'h050;
  localparam logic [11:0] COUNT_LENGTH    = 12'h054;
  localparam logic [11:0] COUNT_ABORTED   = 12'h058;
  localparam logic [11:0] COUNT_UNCONV    = 12'h05C;
  localparam logic [11:0] COUNT_MASKED    = 12'h060;
  localparam logic [11:0] COUNT_SLIP0     = 12'h064;
  localparam logic [11:0] BURST_OFFSET    = 12'h080;
  localparam logic [11:0] SRAM_SELECT     = 12'h100;
  localparam logic [11:0] SRAM_COMMAND    = 12'h104;
  localparam logic [11:0] SRAM_WDATA      = 12'h110;
  localparam logic [11:0] SRAM_RDATA      = 12'h120;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset;
  logic apb_reset;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  int apb_half = APB_PERIOD / 2;

  initial begin
    #3300;
    forever #(apb_half) apb_clk = !apb_clk;
  end

  upt_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .reset(core_reset));
  upt_reset_sync u_apb_reset_sync  (.clk(apb_clk),  .rst_n(apb_rst_n),  .test_mode(1'b0), .reset(apb_reset));

  // DEVICE UNDER TEST
  logic                          grant_start;
  logic [ONU_W-1:0]              grant_onu;
  logic [LENGTH_W-1:0]           grant_length;
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic                          ing_valid;
  logic [LANES-1:0]              lane_in_reset;
  logic                          lanes_aligned;
  logic [LANES-1:0]              lane_slip;
  logic [LANES-1:0][POINTER_W-1:0] lane_fill;
  symbol_tag_t                   ing_tag;
  logic [3:0]                    unit_clock_enable;
  logic                          preload_valid;
  tap_set_t                      preload_taps;
  logic [PHASE_W-1:0]            preload_tau;
  logic [PHASE_W-1:0]            preload_integ;
  logic [PHASE_W-1:0]            preload_freq;
  logic [PHASE_W-1:0]            preload_phase;
  logic                          timing_capture_valid;
  logic [PHASE_W-1:0]            timing_capture_tau;
  logic [PHASE_W-1:0]            timing_capture_integ;
  logic                          lms_capture_valid;
  tap_set_t                      lms_capture_taps;
  logic                          carrier_capture_valid;
  logic [PHASE_W-1:0]            carrier_capture_freq;
  logic [PHASE_W-1:0]            carrier_capture_phase;
  logic [STAT_W-1:0]             carrier_capture_error;
  logic [15:0]                   carrier_capture_slips;
  logic                          carrier_capture_converged;
  logic [2:0]                    burst_offset;
  logic                          burst_offset_valid;
  logic [LANES-1:0][SKEW_W-1:0]  cfg_lane_skew;
  logic [3:0]                    cfg_timing_kp_shift;
  logic [3:0]                    cfg_timing_ki_shift;
  logic [3:0]                    cfg_mu_shift;
  logic [7:0]                    cfg_ref_level;
  logic [5:0]                    cfg_preamble_length;
  logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_x;
  logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_y;
  logic [3:0]                    cfg_freq_kp_shift;
  logic [3:0]                    cfg_freq_ki_shift;
  logic [3:0]                    cfg_llr_shift;
  logic [15:0]                   cfg_error_limit;
  logic [3:0]                    ctx_ce;
  logic [3:0]                    ctx_we;
  logic [3:0][ONU_W-1:0]         ctx_addr;
  logic [3:0][CTX_W-1:0]         ctx_wdata;
  logic [3:0][CTX_W-1:0]         ctx_rdata;
  logic [1:0]                    stat_ce;
  logic [1:0]                    stat_we;
  logic [1:0][ONU_W-1:0]         stat_addr;
  logic [1:0][STAT_W-1:0]        stat_wdata;
  logic [1:0][STAT_W-1:0]        stat_rdata;

  upt_context_manager u_dut (.*);

  upt_sram_ctx  u_ctx0 (.clk(core_clk), .ce(ctx_ce[0]), .we(ctx_we[0]), .addr(ctx_addr[0]), .wdata(ctx_wdata[0]), .rdata(ctx_rdata[0]));
  upt_sram_ctx  u_ctx1 (.clk(core_clk), .ce(ctx_ce[1]), .we(ctx_we[1]), .addr(ctx_addr[1]), .wdata(ctx_wdata[1]), .rdata(ctx_rdata[1]));
  upt_sram_ctx  u_ctx2 (.clk(core_clk), .ce(ctx_ce[2]), .we(ctx_we[2]), .addr(ctx_addr[2]), .wdata(ctx_wdata[2]), .rdata(ctx_rdata[2]));
  upt_sram_ctx  u_ctx3 (.clk(core_clk), .ce(ctx_ce[3]), .we(ctx_we[3]), .addr(ctx_addr[3]), .wdata(ctx_wdata[3]), .rdata(ctx_rdata[3]));
  upt_sram_stat u_err  (.clk(core_clk), .ce(stat_ce[0]), .we(stat_we[0]), .addr(stat_addr[0]), .wdata(stat_wdata[0]), .rdata(stat_rdata[0]));
  upt_sram_stat u_slip (.clk(core_clk), .ce(stat_ce[1]), .we(stat_we[1]), .addr(stat_addr[1]), .wdata(stat_wdata[1]), .rdata(stat_rdata[1]));

  // BOOKKEEPING
  int cycle = 0;
  int failures = 0;
  int checks = 0;

  // Monitors and drivers work on the falling edge, where cycle is the number of the latest rising edge.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS at cycle %0d: %s", cycle, what);
    end
  endtask

  // EXPECTED MEMORY CONTENTS
  logic [CTX_W-1:0]  expect_ctx [4][256];
  logic [STAT_W-1:0] expect_stat[2][256];

  function automatic logic [CTX_W-1:0] context_word(input int onu, input int filter, input int version);
    logic [CTX_W-1:0] word;
    word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      word[28*tap +: 14]      = 14'((onu * 97 + filter * 31 + tap * 7 + version * 13) & 14'h3FFF);
      word[28*tap + 14 +: 14] = 14'((onu * 53 + filter * 17 + tap * 5 + version * 29 + 3) & 14'h3FFF);
    end
    word[127:112] = 16'((onu << 8) + filter * 16 + version + 16'h1000);
    return word;
  endfunction

  task automatic fill_memories(input int version);
    for (int onu = 0; onu < 256; onu++) begin
      for (int m = 0; m < 4; m++) begin
        expect_ctx[m][onu] = context_word(onu, m, version);
      end
      expect_stat[0][onu] = 32'(onu * 3 + 32'h00AB_0000);
      expect_stat[1][onu] = {16'(onu), 16'(onu + 2)};
      u_ctx0.u_macro.mem[onu] = expect_ctx[0][onu];
      u_ctx1.u_macro.mem[onu] = expect_ctx[1][onu];
      u_ctx2.u_macro.mem[onu] = expect_ctx[2][onu];
      u_ctx3.u_macro.mem[onu] = expect_ctx[3][onu];
      u_err.u_macro.mem[onu]  = expect_stat[0][onu];
      u_slip.u_macro.mem[onu] = expect_stat[1][onu];
    end
  endtask

  task automatic compare_memories(input string where);
    bit same;
    same = 1'b1;
    for (int onu = 0; onu < 256; onu++) begin
      same &= u_ctx0.u_macro.mem[onu] === expect_ctx[0][onu];
      same &= u_ctx1.u_macro.mem[onu] === expect_ctx[1][onu];
      same &= u_ctx2.u_macro.mem[onu] === expect_ctx[2][onu];
      same &= u_ctx3.u_macro.mem[onu] === expect_ctx[3][onu];
      same &= u_err.u_macro.mem[onu]  === expect_stat[0][onu];
      same &= u_slip.u_macro.mem[onu] === expect_stat[1][onu];
      if (!same) begin
        $display("  first difference at ONU %0d", onu);
        break;
      end
    end
    check(same, {where, ": memory contents"});
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit failed);
    int waited;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!apb_pready && waited < 200);
    check(apb_pready, "APB transfer completes");
    read_value = apb_prdata;
    failed     = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit failed;
    apb_access(1'b1, address, data, ignored, failed);
    check(!failed, $sformatf("APB write to %03h without error", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit failed;
    apb_access(1'b0, address, '0, data, failed);
    check(!failed, $sformatf("APB read of %03h without error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    check(data === value, $sformatf("%s: read %08h, expected %08h", what, data, value));
  endtask

  task automatic indirect_wait();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(SRAM_COMMAND, status);
      polls++;
    end while (status[0] && polls < 50);
    check(status[1:0] == 2'b10, "indirect access done");
  endtask

  task automatic indirect_write(input int macro, input int onu, input logic [127:0] data);
    apb_write(SRAM_SELECT, {21'd0, 3'(macro), 8'(onu)});
    for (int word = 0; word < 4; word++) begin
      apb_write(SRAM_WDATA + 12'(4 * word), data[32*word +: 32]);
    end
    apb_write(SRAM_COMMAND, 32'd2);
    indirect_wait();
  endtask

  task automatic indirect_read(input int macro, input int onu, output logic [127:0] data);
    apb_write(SRAM_SELECT, {21'd0, 3'(macro), 8'(onu)});
    apb_write(SRAM_COMMAND, 32'd1);
    indirect_wait();
    for (int word = 0; word < 4; word++) begin
      apb_read(SRAM_RDATA + 12'(4 * word), data[32*word +: 32]);
    end
  endtask

  // UNIT STAND-INS
  // The bench plays the timing loop, LMS and carrier units: it answers each last tag with the
  // three captures at the stage counts of the pipeline.
  int  carrier_delay = 0;
  bit  hold_carrier = 1'b0;
  int  expect_first_at = -1;
  bit  burst_converged = 1'b1;
  int  burst_version = 1;
  int  timing_at = -1;
  int  lms_at = -1;
  int  carrier_at = -1;
  int  last_activity = -1000;
  int  preload_edges[$];
  int  tag_count = 0;
  int  abort_count = 0;
  int  abort_edge = -1;
  bit  after_abort = 1'b0;
  int  performed = 0;

  function automatic tap_set_t capture_taps(input int version);
    tap_set_t taps;
    for (int f = 0; f < FILTERS; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        taps[f][k][0] = 14'((version * 211 + f * 19 + k * 3) & 14'h3FFF);
        taps[f][k][1] = 14'((version * 101 + f * 23 + k * 11 + 5) & 14'h3FFF);
      end
    end
    return taps;
  endfunction

  always @(negedge core_clk) begin
    if (core_reset) begin
      timing_at  = -1;
      lms_at     = -1;
      carrier_at = -1;
    end else if (ing_tag.last) begin
      timing_at  = cycle + LAT_TIMING + 1;
      lms_at     = cycle + LAT_TIMING + LAT_EQ + LMS_LOOP + 1;
      carrier_at = hold_carrier ? -1 : cycle + DRAIN + carrier_delay;
    end
    timing_capture_valid  = cycle == timing_at;
    lms_capture_valid     = cycle == lms_at;
    carrier_capture_valid = cycle == carrier_at;
  end

  always_comb begin
    timing_capture_tau        = 16'h7000 + 16'(burst_version);
    timing_capture_integ      = 16'h0100 + 16'(burst_version);
    lms_capture_taps          = capture_taps(burst_version);
    carrier_capture_freq      = 16'hF000 + 16'(burst_version);
    carrier_capture_phase     = 16'h2000 + 16'(burst_version);
    carrier_capture_error     = 32'h0000_0400 + 32'(burst_version);
    carrier_capture_slips     = 16'(burst_version);
    carrier_capture_converged = burst_converged;
  end

  // MONITORS
  always @(negedge core_clk) begin
    if (!core_reset) begin
      if (preload_valid) begin
        preload_edges.push_back(cycle + 1);
      end
      if (ing_tag.valid) begin
        tag_count++;
        check(!after_abort, "no valid tag after an abort");
        if (ing_tag.first) begin
          check(cycle == expect_first_at, $sformatf("first symbol at edge 1 + GRANT_LEAD (edge %0d, expected %0d)", cycle, expect_first_at));
        end
      end
      if (ing_tag.valid || ing_tag.abort) begin
        last_activity = cycle + DRAIN;
      end
      if (ing_tag.abort) begin
        abort_count++;
        abort_edge = cycle;
        after_abort = 1'b1;
      end
      if (cycle <= last_activity) begin
        check(unit_clock_enable == 4'hF, "unit clocks run while a unit holds symbols");
      end
    end
    if (core_reset) begin
      check(ctx_ce == '0 && stat_ce == '0, "no macro access in the reset cycles");
    end
    if (u_dut.u_registers.perform) begin
      performed++;
    end
  end

  // GRANTS AND LANE STATUS
  task automatic grant(input int onu, input int length, output int edge_one);
    @(negedge core_clk);
    grant_start  = 1'b1;
    grant_onu    = 8'(onu);
    grant_length = 16'(length);
    @(negedge core_clk);
    edge_one    = cycle;
    grant_start = 1'b0;
  endtask

  task automatic accepted_grant(input int onu, input int length, output int edge_one);
    grant(onu, length, edge_one);
    expect_first_at = edge_one + GRANT_LEAD;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((unit_clock_enable != '0 || timing_at >= cycle || carrier_at >= cycle) && guard < 5000) begin
      @(negedge core_clk);
      guard++;
    end
    check(guard < 5000, "sequencer returns to idle");
    core_cycles(4);
  endtask

  // A burst as the units see it, with the write-back expected by the rules.
  task automatic expect_writeback(input int onu, input bit converged, input logic [5:0] mask);
    tap_set_t taps;
    taps = capture_taps(burst_version);
    if (converged) begin
      for (int f = 0; f < 4; f++) begin
        if (!mask[f]) begin
          expect_ctx[f][onu] = '0;
          for (int k = 0; k < TAPS; k++) begin
            expect_ctx[f][onu][28*k +: 14]      = taps[f][k][0];
            expect_ctx[f][onu][28*k + 14 +: 14] = taps[f][k][1];
          end
        end
      end
      if (!mask[0]) expect_ctx[0][onu][127:112] = 16'hF000 + 16'(burst_version);
      if (!mask[1]) expect_ctx[1][onu][127:112] = 16'h7000 + 16'(burst_version);
      if (!mask[2]) expect_ctx[2][onu][127:112] = 16'h2000 + 16'(burst_version);
      if (!mask[3]) expect_ctx[3][onu][127:112] = 16'h0100 + 16'(burst_version);
    end
    if (!mask[4]) expect_stat[0][onu] = 32'h0000_0400 + 32'(burst_version);
  endtask

  task automatic check_preload(input int onu, input int edge_one, input string where);
    logic [CTX_W-1:0] word;
    bit same;
    check(preload_edges.size() == 1 && preload_edges[0] == edge_one + 4,
          $sformatf("%s: preload_valid in the cycle closing at edge 5", where));
    same = 1'b1;
    for (int f = 0; f < 4; f++) begin
      word = expect_ctx[f][onu];
      for (int k = 0; k < TAPS; k++) begin
        same &= preload_taps[f][k][0] === word[28*k +: 14];
        same &= preload_taps[f][k][1] === word[28*k + 14 +: 14];
      end
    end
    same &= preload_freq  === expect_ctx[0][onu][127:112];
    same &= preload_tau   === expect_ctx[1][onu][127:112];
    same &= preload_phase === expect_ctx[2][onu][127:112];
    same &= preload_integ === expect_ctx[3][onu][127:112];
    check(same, {where, ": preload values are the ONU's stored context"});
    preload_edges.delete();
  endtask

  // Preload values are held in the channel registers only until the captures arrive,
  // so they are compared in the cycle after edge 5.
  task automatic run_burst(input int onu, input int length, input string where);
    int edge_one;
    tag_count = 0;
    accepted_grant(onu, length, edge_one);
    wait (preload_edges.size() != 0);
    check_preload(onu, edge_one, where);
  endtask

  task automatic expect_slip_word(input int onu, input logic [5:0] mask);
    logic [15:0] bursts;
    logic [16:0] slips;
    if (!mask[5]) begin
      bursts = expect_stat[1][onu][31:16];
      slips  = {1'b0, expect_stat[1][onu][15:0]} + 17'(burst_version);
      expect_stat[1][onu] = {(bursts == 16'hFFFF) ? bursts : bursts + 16'd1, slips[16] ? 16'hFFFF : slips[15:0]};
    end
  endtask

  // TESTS
  task automatic grant_at(input int onu, input int length, input int target_edge, output int edge_one);
    while (cycle < target_edge - 1) @(negedge core_clk);
    grant_start  = 1'b1;
    grant_onu    = 8'(onu);
    grant_length = 16'(length);
    @(negedge core_clk);
    edge_one    = cycle;
    grant_start = 1'b0;
  endtask

  task automatic test_basic_burst();
    logic [127:0] word;
    $display("test: basic burst and read-back");
    carrier_delay = -1;
    burst_version = 1;
    run_burst(5, 40, "basic");
    expect_writeback(5, 1'b1, '0);
    expect_slip_word(5, '0);
    wait_quiet();
    check(tag_count == 40, "basic: 40 tagged symbols");
    compare_memories("basic");
    indirect_read(1, 5, word);
    check(word === expect_ctx[1][5], "basic: context word read back over APB");
    indirect_read(5, 5, word);
    check(word[31:0] === expect_stat[1][5], "basic: slip word read back over APB");
    expect_register(COUNT_ACCEPTED, 32'd1, "basic: accepted count");
    carrier_delay = 0;
  endtask

  // Counterexample of the sequencer model with GAP_MIN = 35: the carrier capture two cycles
  // after the last symbol reaches the pins.
  task automatic test_back_to_back();
    int first_edge;
    int second_edge;
    $display("test: the same ONU back to back at exactly GAP_MIN");
    carrier_delay = 2;
    burst_version = 2;
    run_burst(9, 20, "back to back, first");
    expect_writeback(9, 1'b1, '0);
    expect_slip_word(9, '0);
    first_edge = expect_first_at - GRANT_LEAD;
    grant_at(9, 20, first_edge + 20 + GAP_MIN, second_edge);
    expect_first_at = second_edge + GRANT_LEAD;
    burst_version = 3;
    check(second_edge == first_edge + 20 + GAP_MIN, "back to back: second grant at the earliest legal edge");
    wait (preload_edges.size() != 0);
    check_preload(9, second_edge, "back to back, second");
    expect_writeback(9, 1'b1, '0);
    expect_slip_word(9, '0);
    wait_quiet();
    compare_memories("back to back");
    expect_register(COUNT_GAP, 32'd0, "back to back: no gap drop");
    expect_register(COUNT_ACCEPTED, 32'd3, "back to back: accepted count");
    carrier_delay = 0;
  endtask

  task automatic test_grant_errors();
    int edge_one;
    int ignored;
    $display("test: grant errors leave the running burst undisturbed");
    apb_write(COUNT_ACCEPTED, 0);
    burst_version = 4;
    tag_count = 0;
    accepted_grant(20, 30, edge_one);
    grant(21, 30, ignored);
    check(ignored == edge_one + 2, "grant errors: second grant during the preload");
    wait (preload_edges.size() != 0);
    check_preload(20, edge_one, "grant errors");
    grant_at(22, 30, edge_one + 30 + GAP_MIN - 1, ignored);
    expect_writeback(20, 1'b1, '0);
    expect_slip_word(20, '0);
    wait_quiet();
    check(tag_count == 30, "grant errors: running burst keeps its 30 symbols");
    core_cycles(40);
    grant(23, 16, ignored);
    core_cycles(10);
    lanes_aligned = 1'b0;
    grant(24, 30, ignored);
    core_cycles(2);
    lanes_aligned = 1'b1;
    apb_write(CONTROL, 0);
    grant(25, 30, ignored);
    core_cycles(10);
    apb_write(CONTROL, 1);
    check(preload_edges.size() == 0, "grant errors: no preload for a dropped grant");
    expect_register(COUNT_ACCEPTED, 32'd1, "grant errors: accepted");
    expect_register(COUNT_PRELOAD,  32'd1, "grant errors: dropped during the preload");
    expect_register(COUNT_GAP,      32'd1, "grant errors: dropped one cycle inside the gap");
    expect_register(COUNT_LENGTH,   32'd1, "grant errors: dropped as too short");
    expect_register(COUNT_LANES,    32'd1, "grant errors: dropped while unaligned");
    expect_register(COUNT_DISABLED, 32'd1, "grant errors: dropped while disabled");
    compare_memories("grant errors");
  endtask

  // Counterexample of both models without the write mask.
  task automatic test_live_slip_write();
    logic [31:0] status;
    $display("test: APB write to the live ONU's u_slip word");
    burst_version = 5;
    run_burst(30, 1000, "live slip write");
    indirect_write(5, 30, 128'h0);
    check(unit_clock_enable == 4'hF, "live slip write: the write lands during the burst");
    expect_stat[1][30] = 32'h0;
    expect_writeback(30, 1'b1, 6'b100000);
    wait_quiet();
    compare_memories("live slip write");
    expect_register(COUNT_MASKED, 32'd1, "live slip write: masked write-back counted");
    apb_read(STATUS, status);
    check(status[16], "live slip write: masked flag");
    apb_write(STATUS, 32'h0001_0000);
  endtask

  task automatic test_unconverged();
    $display("test: a burst that did not converge keeps the stored context");
    burst_version = 6;
    burst_converged = 1'b0;
    run_burst(40, 50, "unconverged");
    expect_writeback(40, 1'b0, '0);
    expect_slip_word(40, '0);
    wait_quiet();
    burst_converged = 1'b1;
    compare_memories("unconverged");
    expect_register(COUNT_UNCONV, 32'd1, "unconverged: counted");
  endtask

  // The command is performed at the edge after u_registers.serving rises; a grant whose
  // edge 1 is that edge makes the preload and the indirect access want the same slot.
  task automatic test_preload_collision();
    int edge_one;
    $display("test: indirect access against the preload slot");
    burst_version = 7;
    tag_count = 0;
    apb_write(SRAM_SELECT, {21'd0, 3'd2, 8'd51});
    fork
      apb_write(SRAM_COMMAND, 32'd1);
      begin
        wait (u_dut.u_registers.serving && u_dut.u_registers.access_address == SRAM_COMMAND);
        grant_start  = 1'b1;
        grant_onu    = 8'd50;
        grant_length = 16'd30;
        @(negedge core_clk);
        @(negedge core_clk);
        edge_one        = cycle;
        expect_first_at = edge_one + GRANT_LEAD;
        grant_start     = 1'b0;
        check(u_dut.indirect_request && u_dut.preload_issue && !u_dut.indirect_issue,
              "preload collision: the indirect access waits for the preload");
        @(negedge core_clk);
        check(u_dut.indirect_issue, "preload collision: the indirect access takes the next cycle");
      end
    join
    wait (preload_edges.size() != 0);
    check_preload(50, edge_one, "preload collision");
    indirect_wait();
    expect_register(SRAM_RDATA, expect_ctx[2][51][31:0], "preload collision: indirect read data");
    expect_writeback(50, 1'b1, '0);
    expect_slip_word(50, '0);
    wait_quiet();
    compare_memories("preload collision");
  endtask

  task automatic test_writeback_collision();
    $display("test: indirect write against the write-back slot");
    burst_version = 8;
    hold_carrier = 1'b1;
    run_burst(60, 30, "write-back collision");
    apb_write(SRAM_SELECT, {21'd0, 3'd0, 8'd61});
    for (int word = 0; word < 4; word++) begin
      apb_write(SRAM_WDATA + 12'(4 * word), 32'hCAFE_0000 + 32'(word));
    end
    fork
      apb_write(SRAM_COMMAND, 32'd2);
      begin
        wait (u_dut.indirect_request);
        force carrier_capture_valid = 1'b1;
        @(negedge core_clk);
        check(u_dut.writeback_issue && !u_dut.indirect_issue, "write-back collision: the write-back wins the slot");
        @(negedge core_clk);
        release carrier_capture_valid;
        check(u_dut.indirect_issue, "write-back collision: the indirect access takes the next cycle");
      end
    join
    hold_carrier = 1'b0;
    indirect_wait();
    expect_ctx[0][61] = {32'hCAFE_0003, 32'hCAFE_0002, 32'hCAFE_0001, 32'hCAFE_0000};
    expect_writeback(60, 1'b1, '0);
    expect_slip_word(60, '0);
    wait_quiet();
    compare_memories("write-back collision");
  endtask

  task automatic test_lane_reset();
    int ignored;
    logic [31:0] status;
    $display("test: lane reset alone in mid-burst");
    burst_version = 9;
    run_burst(70, 100, "lane reset");
    core_cycles(20);
    lane_in_reset[2] = 1'b1;
    lanes_aligned    = 1'b0;
    core_cycles(3);
    lane_in_reset[2] = 1'b0;
    wait_quiet();
    check(abort_count == 1, "lane reset: one abort tag");
    check(tag_count < 100, "lane reset: the burst was cut");
    compare_memories("lane reset drops the write-back");
    grant(71, 30, ignored);
    core_cycles(10);
    check(preload_edges.size() == 0, "lane reset: grant dropped while unaligned");
    expect_register(COUNT_ABORTED, 32'd1, "lane reset: abort counted");
    expect_register(COUNT_LANES, 32'd2, "lane reset: unaligned drop counted");
    apb_read(STATUS, status);
    check(status[8] && status[14], "lane reset: misaligned and aborted flags");
    lanes_aligned = 1'b1;
    after_abort   = 1'b0;
    abort_count   = 0;
    burst_version = 10;
    run_burst(71, 30, "first cycle after realignment");
    expect_writeback(71, 1'b1, '0);
    expect_slip_word(71, '0);
    wait_quiet();
    compare_memories("after realignment");
    apb_write(STATUS, 32'hFFFF_FFFF);
  endtask

  // Message model counterexample: a request made as the core reset asserts must end with an
  // error and must never be performed later. The APB clock is slowed to 25 ns so that the
  // core leaves its reset before the cleared request arrives, while the reset still outlasts
  // one APB period as it must.
  task automatic test_core_reset();
    logic [31:0] data;
    bit failed;
    int ignored;
    $display("test: core reset alone in mid-burst with an APB access in flight");
    burst_version = 11;
    run_burst(80, 400, "core reset");
    core_cycles(30);
    apb_half = 12500;
    fork
      apb_access(1'b1, LANE_SKEW, 32'h0000_5555, data, failed);
      begin
        wait (apb_psel && apb_penable);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check(failed, "core reset: the access in flight ends with an error");
    if (core_reset) begin
      @(negedge core_reset);
    end
    grant(81, 30, ignored);
    core_cycles(8);
    check(preload_edges.size() == 0, "core reset: grant in the first cycle after the reset is dropped");
    apb_half = APB_PERIOD / 2;
    after_abort = 1'b0;
    apb_access(1'b0, CONTROL, '0, data, failed);
    check(failed || data == 32'd0, "core reset: first access after the reset is refused or reads disabled");
    expect_register(CONTROL, 32'd0, "core reset: CONTROL back to disabled");
    expect_register(LANE_SKEW, 32'd0, "core reset: the access in flight was not performed");
    expect_register(PREAMBLE_LENGTH, 32'd16, "core reset: configuration at reset values");
    compare_memories("core reset keeps the memories and drops the write-back");
    apb_write(PREAMBLE_LENGTH, 32'd16);
    apb_write(CONTROL, 32'd1);
    expect_register(COUNT_DISABLED, 32'd1, "core reset: grant dropped while disabled");
  endtask

  // Message model counterexample: an APB reset after an odd number of accesses must not
  // make the core perform an access.
  task automatic test_apb_reset();
    logic [31:0] data;
    int performed_before;
    $display("test: APB reset alone after an odd number of accesses, in mid-burst");
    apb_write(LANE_SKEW, 32'h0000_4321);
    if (!u_dut.u_apb.request) begin
      apb_read(LANE_SKEW, data);
    end
    check(u_dut.u_apb.request, "APB reset: request level high after an odd number of accesses");
    burst_version = 12;
    run_burst(90, 300, "APB reset");
    performed_before = performed;
    @(posedge apb_clk);
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    apb_rst_n = 1'b1;
    wait (apb_reset);
    @(negedge apb_reset);
    check(performed == performed_before, "APB reset: no access performed by the reset");
    apb_read(LANE_SKEW, data);
    check(data == 32'h0000_4321, "APB reset: configuration kept, read in the first cycle after the reset");
    check(performed == performed_before + 1, "APB reset: exactly the new access performed");
    expect_writeback(90, 1'b1, '0);
    expect_slip_word(90, '0);
    wait_quiet();
    compare_memories("APB reset leaves the burst undisturbed");
  endtask

  // MAIN
  initial begin
    grant_start   = 1'b0;
    grant_onu     = '0;
    grant_length  = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    ing_valid     = 1'b1;
    lane_in_reset = '0;
    lanes_aligned = 1'b1;
    lane_slip     = '0;
    lane_fill     = '0;
    burst_offset  = '0;
    burst_offset_valid = 1'b0;
    core_rst_n    = 1'b0;
    apb_rst_n     = 1'b0;
    fill_memories(0);
    #50000;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    wait (!core_reset && !apb_reset);
    apb_write(PREAMBLE_LENGTH, 32'd16);
    apb_write(CONTROL, 32'd1);

    test_basic_burst();
    test_back_to_back();
    test_grant_errors();
    test_live_slip_write();
    test_unconverged();
    test_preload_collision();
    test_writeback_collision();
    test_lane_reset();
    test_core_reset();
    test_apb_reset();

    $display("%0d checks, %0d misses, %0d core cycles", checks, failures, cycle);
    if (failures == 0) begin
      $display("CONTEXT BENCH PASS");
    end else begin
      $error("CONTEXT BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    $error("CONTEXT BENCH FAIL: watchdog");
    $finish;
  end

endmodule
