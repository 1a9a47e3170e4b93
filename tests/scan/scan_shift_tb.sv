// Shift-mode bench: every scan chain must return its pattern after exactly its traced length.
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int SEGMENT = LONGEST + 32;
  localparam int CYCLES  = 3 * SEGMENT + LONGEST;
  localparam int WINDOW  = 64;

  // SHIFT CLOCK
  // Every clock pin runs from this one 10 ns clock. It starts high, so that the first
  // falling edge comes before the first shift.
  logic clock = 1'b1;

  always #5.0 clock = !clock;

  // PATTERNS
  // A pseudo-random segment longer than any chain, then ones, then zeros. Each chain has a
  // seed of its own, so that two crossed chains are told apart.
  bit   stream   [CHAINS][CYCLES];
  logic captured [CHAINS][CYCLES];

  function automatic void fill_stream(int chain);
    logic [31:0] lfsr = 32'h1 + 32'h9e37_79b9 * (chain + 1);
    for (int t = 0; t < CYCLES; t++) begin
      if (t < SEGMENT) begin
        stream[chain][t] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end else begin
        stream[chain][t] = (t < 2 * SEGMENT);
      end
    end
  endfunction

  // DESIGN IN SHIFT MODE
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire  [19:0]       sb_data;
  wire               sb_valid;
  wire               sb_first;
  wire               sb_last;
  wire               sb_abort;

  kilauea_upt dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .lane0_clk    (clock),
    .lane0_rst_n  (1'b1),
    .lane0_data   (24'd0),
    .lane1_clk    (clock),
    .lane1_rst_n  (1'b1),
    .lane1_data   (24'd0),
    .lane2_clk    (clock),
    .lane2_rst_n  (1'b1),
    .lane2_data   (24'd0),
    .lane3_clk    (clock),
    .lane3_rst_n  (1'b1),
    .lane3_data   (24'd0),
    .grant_start  (1'b0),
    .grant_onu    (8'd0),
    .grant_length (16'd0),
    .apb_clk      (clock),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .sb_data      (sb_data),
    .sb_valid     (sb_valid),
    .sb_first     (sb_first),
    .sb_last      (sb_last),
    .sb_abort     (sb_abort),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT
  // Each falling edge records what the chains show after the shifts so far and sets up the
  // next input bit.
  int failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_stream(chain);
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][t] = scan_out[chain];
        scan_in[chain]     = stream[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, CYCLES);
    end
    $finish;
  end

  // CHAIN CHECK
  // The length is also measured, as the first shift count at which the pattern's first
  // 64 bits come out in either polarity, so that a wrong count is reported as such.
  task automatic check_chain(int chain);
    int  length   = LENGTH[chain];
    bit  inverted = INVERTED[chain];
    int  measured = -1;
    bit  measured_inverted;
    int  mismatches = 0;
    int  first_mismatch = -1;

    for (int t = 0; t + WINDOW <= CYCLES && measured < 0; t++) begin
      bit direct_match = 1'b1;
      bit inverted_match = 1'b1;
      for (int k = 0; k < WINDOW && (direct_match || inverted_match); k++) begin
        direct_match   &= (captured[chain][t + k] === stream[chain][k]);
        inverted_match &= (captured[chain][t + k] === !stream[chain][k]);
      end
      if (direct_match || inverted_match) begin
        measured = t;
        measured_inverted = inverted_match;
      end
    end

    if (length > 0) begin
      for (int t = length; t < length + 3 * SEGMENT; t++) begin
        if (captured[chain][t] !== (stream[chain][t - length] ^ inverted)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = t;
          end
        end
      end
    end

    if (length == 0) begin
      failed_chains++;
      if (measured < 0) begin
        $display("chain %2d  FAIL: not traced in the netlist, and the pattern is not seen", chain);
      end else begin
        $display("chain %2d  FAIL: not traced in the netlist, measured length %0d", chain, measured);
      end
    end else if (measured != length || measured_inverted != inverted || mismatches != 0) begin
      failed_chains++;
      $display("chain %2d  FAIL: length %0d %s, measured %0d %s, %0d of %0d bits wrong from shift %0d",
               chain, length, inverted ? "inverted" : "direct", measured,
               measured < 0 ? "(pattern not seen)" : measured_inverted ? "inverted" : "direct",
               mismatches, 3 * SEGMENT, first_mismatch);
    end else begin
      $display("chain %2d  ok: length %0d %s, %0d bits through", chain, length,
               inverted ? "inverted" : "direct", 3 * SEGMENT);
    end
  endtask

endmodule
