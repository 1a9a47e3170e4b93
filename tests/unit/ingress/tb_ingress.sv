// Unit testbench of the lane ingress with four drifting lane clocks.
`timescale 1ns / 1ps

module tb_ingress;
  import kilauea_upt_pkg::*;

  localparam real LANE_PERIOD = 2.0;
  localparam real START       = 3.0;

  logic                              core_clk = 1'b0;
  logic                              core_reset = 1'b1;
  logic [LANES-1:0]                  lane_clk = '0;
  logic [LANES-1:0]                  lane_rst_n = '0;
  logic [LANES-1:0][LANE_WORD_W-1:0] lane_data = '0;
  logic [LANES-1:0][SKEW_W-1:0]      cfg_lane_skew;
  logic                              ing_valid;
  logic [LANES-1:0][1:0][ADC_W-1:0]  ing_sample;
  logic [LANES-1:0]                  lane_in_reset;
  logic                              lanes_aligned;
  logic [LANES-1:0]                  lane_slip;
  logic [LANES-1:0][POINTER_W-1:0]   lane_fill;

  upt_ingress dut (.*);

  always #0.5 core_clk = !core_clk;

  // LANE SCENARIO
  // Lane k carries a sample count modulo 61, advanced by its skew, which the deskew must
  // take out. The modulus is prime so that a word read one buffer turn early or late
  // never looks right.
  localparam int MODULUS = 61;

  int  skew [LANES]        = '{0, 5, 15, 9};
  real amplitude [LANES]   = '{1.3, 1.6, 1.2, 1.5};     // ns, triangle wander
  int  wander_words [LANES] = '{3100, 1900, 2600, 4300};
  real push [LANES]        = '{0.0, 0.0, 0.0, 0.0};     // ns, set by the slip runs
  int  reset_from [LANES]  = '{0, 0, 0, 0};
  int  reset_to [LANES]    = '{40, 40, 40, 40};
  int  idle_from           = -1;
  int  idle_to             = -1;
  int  word [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_lane_skew[lane] = SKEW_W'(skew[lane]);
    end
  end

  function automatic real wander(input int lane, input int index);
    int  span;
    real ramp;
    span = wander_words[lane];
    ramp = real'((index + 700 * lane) % span) / real'(span);
    return amplitude[lane] * (ramp < 0.5 ? 4.0 * ramp - 1.0 : 3.0 - 4.0 * ramp);
  endfunction

  // Idle periods are set in sample counts, so that all lanes fall idle on the same
  // output cycle whatever their skew.
  function automatic logic [LANE_WORD_W-1:0] lane_word(input int lane, input int index);
    logic [LANE_WORD_W-1:0] value;
    int                     count;
    for (int sample = 0; sample < WORD_SAMPLES; sample++) begin
      count = WORD_SAMPLES * index + sample + skew[lane];
      value[ADC_W*sample +: ADC_W] = (count >= idle_from && count < idle_to) ? '0 : ADC_W'(count % MODULUS);
    end
    return value;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int unsigned jitter_state = 32'h1234_5678 + 32'(lane) * 32'h9E37_79B9;

    initial begin
      real edge_at;
      word[lane] = 0;
      forever begin
        jitter_state = jitter_state * 32'd1664525 + 32'd1013904223;
        edge_at = START + LANE_PERIOD * word[lane] + wander(lane, word[lane]) + push[lane]
                + 0.03 * (real'(jitter_state[31:24]) / 255.0 - 0.5);
        #(edge_at - $realtime);
        lane_clk[lane] = 1'b1;
        lane_data[lane]  <= lane_word(lane, word[lane] + 1);
        lane_rst_n[lane] <= !(word[lane] + 1 >= reset_from[lane] && word[lane] + 1 < reset_to[lane]);
        #(LANE_PERIOD / 2.0);
        lane_clk[lane] = 1'b0;
        word[lane] = word[lane] + 1;
      end
    end
  end

  // OUTPUT CHECKER
  // Every valid cycle must show one sample count on all four lanes, two more than the cycle
  // before. An all-zero cycle is idle and only advances the count.
  int          slips [LANES] = '{0, 0, 0, 0};
  int          misaligned = 0;
  int          broken = 0;
  int          valid_cycles = 0;
  logic        was_valid = 1'b0;
  logic [5:0]  expected;
  logic        idle;

  int fill_low [LANES]  = '{31, 31, 31, 31};
  int fill_high [LANES] = '{0, 0, 0, 0};

  function automatic logic [5:0] next_count(input logic [5:0] count);
    return count == 6'(MODULUS - 1) ? '0 : count + 1'b1;
  endfunction

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_aligned === 1'b1 && lane_slip === '0) begin
        fill_low[lane]  = int'(lane_fill[lane]) < fill_low[lane] ? int'(lane_fill[lane]) : fill_low[lane];
        fill_high[lane] = int'(lane_fill[lane]) > fill_high[lane] ? int'(lane_fill[lane]) : fill_high[lane];
      end
      if (lane_slip[lane] === 1'b1) begin
        slips[lane]++;
        $display("tb_ingress: %0t lane %0d slip, fill %0d", $realtime, lane, lane_fill[lane]);
      end
    end

    if (ing_valid === 1'b1) begin
      if (!was_valid) begin
        expected = ing_sample[0][0];
      end
      idle = ing_sample == '0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (ing_sample[lane] !== ing_sample[0]) begin
          misaligned++;
          if (misaligned <= 5) begin
            $display("tb_ingress: %0t lanes not aligned: %h", $realtime, ing_sample);
          end
        end
      end
      if (!idle && (ing_sample[0][0] !== expected || ing_sample[0][1] !== next_count(expected))) begin
        broken++;
        if (broken <= 5) begin
          $display("tb_ingress: %0t sample %0d %0d, expected %0d", $realtime, ing_sample[0][0], ing_sample[0][1], expected);
        end
      end
      expected = next_count(next_count(expected));
      valid_cycles++;
    end
    was_valid = ing_valid === 1'b1;
  end

  // SEQUENCE HELPERS
  int failures = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("tb_ingress: %0t FAILED %s", $realtime, what);
    end else begin
      $display("tb_ingress: %0t ok %s", $realtime, what);
    end
  endtask

  task automatic wait_words(input int count);
    int target;
    target = word[0] + count;
    wait (word[0] >= target);
  endtask

  task automatic lane_reset(input logic [LANES-1:0] lanes, input int length, input string what);
    int from;
    from = word[0] + 16;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        reset_from[lane] = from;
        reset_to[lane]   = from + length;
      end
    end
    wait_words(16 + length / 2);
    check(lane_in_reset === lanes && lanes_aligned === 1'b0 && ing_valid === 1'b0,
          $sformatf("%s: lanes %b seen in reset, unaligned", what, lanes));
    wait_words(length / 2 + 4);
    check(lane_in_reset === '0, $sformatf("%s: released", what));
  endtask

  task automatic expect_aligned(input string what);
    int waited;
    waited = 0;
    while (lanes_aligned !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    check(lanes_aligned === 1'b1, $sformatf("%s: aligned %0d cycles after release", what, waited));
    repeat (20) @(posedge core_clk);
    check(ing_valid === 1'b1, $sformatf("%s: samples valid", what));
  endtask

  task automatic expect_unaligned(input int cycles, input string what);
    int seen;
    seen = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      seen += int'(lanes_aligned !== 1'b0 || ing_valid !== 1'b0);
    end
    check(seen == 0, $sformatf("%s: unaligned for %0d cycles", what, cycles));
  endtask

  task automatic ramp_push(input int lane, input real target, input int words);
    real start;
    start = push[lane];
    for (int step = 1; step <= words; step++) begin
      push[lane] = start + (target - start) * step / words;
      wait_words(1);
    end
  endtask

  function automatic int total_slips();
    return slips[0] + slips[1] + slips[2] + slips[3];
  endfunction

  // SEQUENCE
  int slips_before;

  initial begin
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 1'b0;

    // First joint release, then a long drifting run with idle periods.
    expect_aligned("first joint lane reset");
    wait_words(1500);
    idle_from = WORD_SAMPLES * (word[0] + 20);
    idle_to   = idle_from + WORD_SAMPLES * 6;
    wait_words(800);
    idle_from = WORD_SAMPLES * (word[0] + 20);
    idle_to   = idle_from + WORD_SAMPLES * 600;
    wait_words(6000);
    check(total_slips() == 0 && broken == 0 && misaligned == 0, "drift run: no slip, continuous and aligned samples");
    $display("tb_ingress: drift run fill range %0d-%0d %0d-%0d %0d-%0d %0d-%0d words", fill_low[0], fill_high[0],
             fill_low[1], fill_high[1], fill_low[2], fill_high[2], fill_low[3], fill_high[3]);

    // A lane reset alone loses alignment until the next joint reset.
    lane_reset(4'b0100, 10, "lane 2 reset alone");
    expect_unaligned(1000, "after lane 2 reset alone");
    lane_reset(4'b1111, 12, "joint reset");
    expect_aligned("joint reset after lane 2 alone");
    wait_words(1500);

    // A core reset alone leaves the ingress unaligned until a joint lane reset.
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (40) @(negedge core_clk);
    core_reset = 1'b0;
    expect_unaligned(1000, "after core reset alone");
    lane_reset(4'b1111, 12, "joint reset");
    expect_aligned("joint reset after core reset");
    wait_words(1500);
    check(total_slips() == 0 && broken == 0 && misaligned == 0, "resets: no slip, continuous and aligned samples");

    // Lane 1 runs ahead until its buffer is nearly full.
    slips_before = slips[1];
    ramp_push(1, -12.0, 1500);
    check(slips[1] == slips_before + 1 && total_slips() == 1, "lane 1 ahead: one slip on lane 1");
    check(lanes_aligned === 1'b0, "lane 1 ahead: alignment lost");
    ramp_push(1, 0.0, 300);
    lane_reset(4'b1111, 12, "joint reset");
    expect_aligned("joint reset after overrun");
    wait_words(500);

    // Lane 3 falls behind until its buffer is nearly empty.
    slips_before = slips[3];
    ramp_push(3, 14.0, 1500);
    check(slips[3] == slips_before + 1 && total_slips() == 2, "lane 3 behind: one slip on lane 3");
    check(lanes_aligned === 1'b0, "lane 3 behind: alignment lost");
    ramp_push(3, 0.0, 300);
    lane_reset(4'b1111, 12, "joint reset");
    expect_aligned("joint reset after underrun");
    wait_words(1000);

    // Joint release with lanes 0 and 2 early and lanes 1 and 3 late by almost half a period.
    for (int lane = 0; lane < LANES; lane++) begin
      ramp_push(lane, (lane % 2 == 0 ? -0.95 : 0.95) - wander(lane, word[0] + 400), 100);
    end
    lane_reset(4'b1111, 12, "joint reset at phase extremes");
    expect_aligned("joint reset at phase extremes");
    wait_words(1000);
    for (int lane = 0; lane < LANES; lane++) begin
      ramp_push(lane, 0.0, 100);
    end
    wait_words(500);
    check(total_slips() == 2, "phase extremes: no further slip");

    check(broken == 0 && misaligned == 0, "whole run: every valid sample continuous and aligned");
    $display("tb_ingress: %0d valid cycles, slips %0d %0d %0d %0d, %0d broken, %0d misaligned",
             valid_cycles, slips[0], slips[1], slips[2], slips[3], broken, misaligned);
    if (failures != 0) begin
      $error("tb_ingress: FAIL, %0d checks failed", failures);
    end else begin
      $display("tb_ingress: PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $error("tb_ingress: FAIL, watchdog");
    $finish;
  end

endmodule
