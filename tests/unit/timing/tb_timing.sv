// Unit testbench of the timing loop against the reference model's per-cycle vectors.
`timescale 1ns / 1ps

module tb_timing;
  import kilauea_upt_pkg::*;

  localparam int ROWS_MAX = 16384;

  logic                               clk = 1'b0;
  logic                               reset = 1'b1;
  logic [LANES-1:0][1:0][ADC_W-1:0]   ing_sample = '0;
  symbol_tag_t                        ing_tag = '0;
  logic [3:0]                         cfg_kp_shift = '0;
  logic [3:0]                         cfg_ki_shift = '0;
  logic                               preload_valid = 1'b0;
  logic [PHASE_W-1:0]                 preload_tau = '0;
  logic [PHASE_W-1:0]                 preload_integ = '0;
  logic [1:0][1:0][1:0][SAMPLE_W-1:0] tl_sample;
  symbol_tag_t                        tl_tag;
  logic                               capture_valid;
  logic [PHASE_W-1:0]                 capture_tau;
  logic [PHASE_W-1:0]                 capture_integ;

  upt_timing_loop dut (.*);

  always #0.5 clk = !clk;

  // VECTORS
  logic [255:0] vectors [ROWS_MAX];
  string        path;
  int           rows;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_timing: no +vectors=FILE");
    end
    $readmemh(path, vectors);
    rows = 0;
    while (rows < ROWS_MAX && vectors[rows][255] !== 1'b1) begin
      rows++;
    end
  end

  // DRIVE AND CHECK
  int row = -1;
  int checks = 0;
  int misses = 0;
  int captures = 0;

  task automatic miss(input string what, input logic [127:0] got, input logic [127:0] want);
    misses++;
    if (misses <= 10) begin
      $display("tb_timing: row %0d %s got %0h expected %0h", row, what, got, want);
    end
  endtask

  always @(posedge clk) begin
    logic [127:0] stim;
    logic [127:0] expect_row;

    if (row >= 0 && row < rows) begin
      expect_row = vectors[row][255:128];
      checks++;
      if (tl_tag !== expect_row[68:65]) begin
        miss("tl_tag", 128'(tl_tag), 128'(expect_row[68:65]));
      end
      if (expect_row[0] && tl_sample !== expect_row[64:1]) begin
        miss("tl_sample", 128'(tl_sample), 128'(expect_row[64:1]));
      end
      if (capture_valid !== expect_row[69]) begin
        miss("capture_valid", 128'(capture_valid), 128'(expect_row[69]));
      end
      if (expect_row[69]) begin
        captures++;
        if (capture_tau !== expect_row[85:70] || capture_integ !== expect_row[101:86]) begin
          miss("capture {tau, integ}", 128'({capture_tau, capture_integ}), 128'({expect_row[85:70], expect_row[101:86]}));
        end
      end
    end

    if (row + 1 < rows) begin
      stim           = vectors[row + 1][127:0];
      ing_sample    <= stim[47:0];
      ing_tag       <= stim[51:48];
      preload_valid <= stim[52];
      preload_tau   <= stim[68:53];
      preload_integ <= stim[84:69];
      cfg_kp_shift  <= stim[88:85];
      cfg_ki_shift  <= stim[92:89];
    end
    if (!reset) begin
      row <= row + 1;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    wait (row == rows);
    $display("tb_timing: %0d rows checked, %0d captures, %0d mismatches", checks, captures, misses);
    if (misses != 0 || captures == 0) begin
      $error("tb_timing: FAIL");
    end else begin
      $display("tb_timing: PASS");
    end
    $finish;
  end

endmodule
