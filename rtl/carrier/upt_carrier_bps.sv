// Blind phase search over eight test phases and a nine-symbol window, with unwrap.
module upt_carrier_bps (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             preload_valid,
  input  logic [7:0]                       cfg_ref_level,
  input  logic signed [1:0][1:0][10:0]     r_in,             // stage 2, polarization, {Q, I}
  input  logic                             valid_s4,
  input  logic                             valid_s11,
  output logic [4:0]                       k,                // unwrapped estimate in use
  output logic [1:0]                       quarter,          // stage 12
  output logic [1:0]                       quarter_before,   // stage 12
  output logic [1:0][1:0]                  test_quadrant,    // stage 12, per polarization
  output logic [13:0]                      window_min,       // stage 12
  output logic signed [8:0]                fine_cos,         // stage 12
  output logic signed [8:0]                fine_sin,         // stage 12
  output logic signed [1:0][1:0][10:0]     r_out             // stage 12
);

  localparam int PHASES = 8;
  localparam int LINE = 9;

  // TEST ROTATIONS
  logic signed [PHASES-1:0][1:0][1:0][10:0] test;

  always_ff @(posedge clk) begin
    for (int b = 0; b < PHASES; b++) begin
      logic [17:0]        phasor;
      logic signed [8:0]  cosine;
      logic signed [8:0]  sine;
      phasor = upt_trig_pkg::unit_phasor(16'((b - 4) * 2048));
      cosine = $signed(phasor[8:0]);
      sine   = $signed(phasor[17:9]);
      for (int p = 0; p < 2; p++) begin
        logic signed [20:0] sum_i;
        logic signed [20:0] sum_q;
        sum_i = $signed(r_in[p][0]) * cosine + $signed(r_in[p][1]) * sine + 21'sd64;
        sum_q = $signed(r_in[p][1]) * cosine - $signed(r_in[p][0]) * sine + 21'sd64;
        test[b][p][0] <= sum_i[17:7];
        test[b][p][1] <= sum_q[17:7];
      end
    end
  end

  // DEVIATIONS
  logic signed [PHASES-1:0][1:0][1:0][6:0] deviation;

  always_ff @(posedge clk) begin
    for (int b = 0; b < PHASES; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [11:0] above;
          logic signed [11:0] below;
          logic signed [11:0] distance;
          above    = 12'($signed(test[b][p][c])) - $signed({4'd0, cfg_ref_level});
          below    = -12'($signed(test[b][p][c])) - $signed({4'd0, cfg_ref_level});
          distance = test[b][p][c][10] ? below : above;
          if (distance > 12'sd63) begin
            deviation[b][p][c] <= 7'sd63;
          end else if (distance < -12'sd63) begin
            deviation[b][p][c] <= -7'sd63;
          end else begin
            deviation[b][p][c] <= distance[6:0];
          end
        end
      end
    end
  end

  // SYMBOL METRICS
  logic [PHASES-1:0][9:0] metric;

  always_ff @(posedge clk) begin
    for (int b = 0; b < PHASES; b++) begin
      logic [9:0] total;
      total = '0;
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [12:0] wide;
          logic signed [12:0] square;
          wide   = 13'($signed(deviation[b][p][c]));
          square = wide * wide;
          total  = total + 10'(square[11:4]);
        end
      end
      metric[b] <= valid_s4 ? total : '0;
    end
  end

  // WINDOW SUM
  // The sum and the delay line are clocked together and the metrics are zero
  // while the tags are in reset, so clearing the sum alone keeps it exact.
  logic [LINE-1:0][PHASES-1:0][9:0] metric_line;
  logic [PHASES-1:0][13:0]          window;

  always_ff @(posedge clk) begin
    metric_line <= {metric_line[LINE-2:0], metric};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else begin
      for (int b = 0; b < PHASES; b++) begin
        window[b] <= window[b] + 14'(metric[b]) - 14'(metric_line[LINE-1][b]);
      end
    end
  end

  // PAIRWISE COMPARISON
  logic [PHASES-1:0][PHASES-1:0] no_greater;    // [i][j]: W_i <= W_j, for i < j
  logic [PHASES-1:0][13:0]       window_held;

  always_ff @(posedge clk) begin
    window_held <= window;
    for (int i = 0; i < PHASES; i++) begin
      for (int j = 0; j < PHASES; j++) begin
        no_greater[i][j] <= (i < j) && (window[i] <= window[j]);
      end
    end
  end

  // ARGMIN, LOWEST PHASE ON A TIE
  logic [PHASES-1:0] winner;
  logic [2:0]        winner_index;

  always_comb begin
    for (int i = 0; i < PHASES; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < PHASES; j++) begin
        if (j > i) begin
          winner[i] = winner[i] & no_greater[i][j];
        end else if (j < i) begin
          winner[i] = winner[i] & !no_greater[j][i];
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    for (int i = 0; i < PHASES; i++) begin
      winner_index = winner_index | ({3{winner[i]}} & 3'(i));
    end
  end

  // UNWRAP
  logic [2:0] raw;
  logic [2:0] difference;
  logic [4:0] k_next;

  assign raw        = winner_index - 3'd4;
  assign difference = raw - k[2:0];
  assign k_next     = k + {{2{difference[2]}}, difference};

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      k <= '0;
    end else if (valid_s11) begin
      k <= k_next;
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] shifted_next;
    logic [4:0] shifted_now;
    shifted_next   = k_next + 5'd4;
    shifted_now    = k + 5'd4;
    quarter        <= shifted_next[4:3];
    quarter_before <= shifted_now[4:3];
  end

  // SIGN HISTORY OF THE TEST ROTATIONS
  logic [7:0][PHASES-1:0][1:0][1:0] sign_line;   // stages 4 to 11

  always_ff @(posedge clk) begin
    for (int b = 0; b < PHASES; b++) begin
      for (int p = 0; p < 2; p++) begin
        sign_line[0][b][p][0] <= test[b][p][0][10];
        sign_line[0][b][p][1] <= test[b][p][1][10];
      end
    end
    for (int s = 1; s < 8; s++) begin
      sign_line[s] <= sign_line[s-1];
    end
  end

  // SELECTION BY THE WINNER
  always_ff @(posedge clk) begin
    logic [1:0][1:0]  signs;
    logic [13:0]      lowest;
    logic [17:0]      phasor;
    signs  = '0;
    lowest = '0;
    for (int i = 0; i < PHASES; i++) begin
      signs  = signs | ({4{winner[i]}} & sign_line[7][i]);
      lowest = lowest | ({14{winner[i]}} & window_held[i]);
    end
    for (int p = 0; p < 2; p++) begin
      test_quadrant[p] <= {signs[p][1], signs[p][0] ^ signs[p][1]};
    end
    window_min <= lowest;
    phasor     = upt_trig_pkg::unit_phasor({{2{raw[2]}}, raw, 11'd0});
    fine_cos   <= $signed(phasor[8:0]);
    fine_sin   <= $signed(phasor[17:9]);
  end

  // SYMBOL DELAY TO STAGE 12
  logic signed [9:0][1:0][1:0][10:0] r_line;

  always_ff @(posedge clk) begin
    r_line <= {r_line[8:0], r_in};
  end

  assign r_out = r_line[9];

endmodule
