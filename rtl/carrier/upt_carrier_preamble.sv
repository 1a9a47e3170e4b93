// Preamble search over five symbol offsets and four quadrants per polarization.
module upt_carrier_preamble
  import kilauea_upt_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        preload_valid,
  input  logic                        pattern_load,       // acceptance edge
  input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x,
  input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y,
  input  logic                        count_s12,        // symbol 2 to P-3 at stage 12
  input  logic [1:0][1:0]             test_quadrant,    // stage 12
  input  logic [1:0]                  quarter,          // stage 12
  input  logic                        decide_s14,       // symbol P-3 at stage 14
  output logic                        decided,
  output logic signed [2:0]           offset,
  output logic [1:0][1:0]             quadrant,         // per polarization
  output logic                        offset_valid
);

  localparam int OFFSETS = 5;                           // slot s is offset s - 2

  // PATTERN WINDOW
  // Bits 9:0 hold pattern symbols i-2 to i+2 of the symbol i being counted.
  logic [1:0][2*PREAMBLE_MAX-1:0] pattern;

  always_ff @(posedge clk) begin
    if (pattern_load) begin
      pattern[0] <= cfg_preamble_x;
      pattern[1] <= cfg_preamble_y;
    end else if (count_s12) begin
      pattern[0] <= pattern[0] >> 2;
      pattern[1] <= pattern[1] >> 2;
    end
  end

  // MATCH COUNTS
  logic [1:0][OFFSETS-1:0][3:0][4:0] counts;

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      counts <= '0;
    end else if (count_s12) begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0] decision;
        decision = test_quadrant[p] - quarter;
        for (int s = 0; s < OFFSETS; s++) begin
          logic [1:0] negative;
          logic [1:0] expected;
          logic [1:0] turn;
          negative = pattern[p][2*(4-s) +: 2];
          expected = {negative[1], negative[0] ^ negative[1]};
          turn     = decision - expected;
          if (counts[p][s][turn] != 5'd31) begin
            counts[p][s][turn] <= counts[p][s][turn] + 5'd1;
          end
        end
      end
    end
  end

  // BEST QUADRANT PER OFFSET
  logic [1:0][OFFSETS-1:0][4:0] best_count;
  logic [1:0][OFFSETS-1:0][1:0] best_turn;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < OFFSETS; s++) begin
        logic [4:0] low_count;
        logic [4:0] high_count;
        logic       low_turn;
        logic       high_turn;
        low_turn   = counts[p][s][1] > counts[p][s][0];
        low_count  = low_turn ? counts[p][s][1] : counts[p][s][0];
        high_turn  = counts[p][s][3] > counts[p][s][2];
        high_count = high_turn ? counts[p][s][3] : counts[p][s][2];
        if (high_count > low_count) begin
          best_count[p][s] <= high_count;
          best_turn[p][s]  <= {1'b1, high_turn};
        end else begin
          best_count[p][s] <= low_count;
          best_turn[p][s]  <= {1'b0, low_turn};
        end
      end
    end
  end

  // OFFSET DECISION
  // Ties go to the smaller offset, in the order 0, -1, +1, -2, +2.
  localparam int PRIORITY [OFFSETS] = '{2, 1, 3, 0, 4};

  logic [OFFSETS-1:0][5:0] score;
  logic [OFFSETS-1:0]      chosen;

  always_comb begin
    for (int s = 0; s < OFFSETS; s++) begin
      score[s] = 6'(best_count[0][s]) + 6'(best_count[1][s]);
    end
  end

  always_comb begin
    for (int rank = 0; rank < OFFSETS; rank++) begin
      chosen[PRIORITY[rank]] = 1'b1;
      for (int other = 0; other < OFFSETS; other++) begin
        if (other < rank) begin
          chosen[PRIORITY[rank]] = chosen[PRIORITY[rank]] & (score[PRIORITY[rank]] > score[PRIORITY[other]]);
        end else if (other > rank) begin
          chosen[PRIORITY[rank]] = chosen[PRIORITY[rank]] & (score[PRIORITY[rank]] >= score[PRIORITY[other]]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      decided  <= 1'b0;
      offset   <= '0;
      quadrant <= '0;
    end else if (decide_s14) begin
      decided <= 1'b1;
      for (int s = 0; s < OFFSETS; s++) begin
        if (chosen[s]) begin
          offset      <= 3'(s - 2);
          quadrant[0] <= best_turn[0][s];
          quadrant[1] <= best_turn[1][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= decide_s14 && !preload_valid;
    end
  end

endmodule
