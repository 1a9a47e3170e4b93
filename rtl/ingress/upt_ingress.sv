// Lane ingress: four elastic buffers with a shared aligned reader and per-lane deskew.
module upt_ingress
  import kilauea_upt_pkg::*;
(

  input  logic [LANES-1:0]                  lane_clk,
  input  logic [LANES-1:0]                  lane_rst_n,
  input  logic [LANES-1:0][LANE_WORD_W-1:0] lane_data,
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic [LANES-1:0][SKEW_W-1:0]      cfg_lane_skew,
  output logic                              ing_valid,
  output logic [LANES-1:0][1:0][ADC_W-1:0]  ing_sample,
  output logic [LANES-1:0]                  lane_in_reset,
  output logic                              lanes_aligned,
  output logic [LANES-1:0]                  lane_slip,
  output logic [LANES-1:0][POINTER_W-1:0]   lane_fill
);

  logic [LANES-1:0][BUFFER_WORDS-1:0][LANE_WORD_W-1:0] buffer_word;
  logic [LANES-1:0][POINTER_W-1:0]                     wr_gray;
  logic [LANES-1:0][POINTER_W-1:0]                     wr_gray_sync;
  logic [LANES-1:0]                                    lane_reset;
  logic [LANES-1:0]                                    overfull;
  logic [LANES-1:0]                                    overfull_sync;
  logic [POINTER_W-1:0]                                rd_gray;

  // LANE WRITE SIDES AND CROSSINGS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    upt_lane_writer u_writer (
      .lane_clk    (lane_clk[lane]),
      .lane_rst_n  (lane_rst_n[lane]),
      .lane_data   (lane_data[lane]),
      .rd_gray     (rd_gray),
      .buffer_word (buffer_word[lane]),
      .wr_gray     (wr_gray[lane]),
      .lane_reset  (lane_reset[lane]),
      .overfull    (overfull[lane])
    );

    upt_sync_bit #(.WIDTH(POINTER_W)) u_wr_sync (
      .clk (core_clk),
      .d   (wr_gray[lane]),
      .q   (wr_gray_sync[lane])
    );

    upt_sync_bit #(.WIDTH(2)) u_status_sync (
      .clk (core_clk),
      .d   ({overfull[lane], lane_reset[lane]}),
      .q   ({overfull_sync[lane], lane_in_reset[lane]})
    );
  end

  // SHARED READER
  logic                              pair_valid;
  logic [LANES-1:0][1:0][ADC_W-1:0]  pair;

  upt_ingress_reader u_reader (
    .clk           (core_clk),
    .reset         (core_reset),
    .buffer_word   (buffer_word),
    .wr_gray_sync  (wr_gray_sync),
    .lane_in_reset (lane_in_reset),
    .overfull_sync (overfull_sync),
    .rd_gray       (rd_gray),
    .pair_valid    (pair_valid),
    .pair          (pair),
    .lanes_aligned (lanes_aligned),
    .lane_slip     (lane_slip),
    .lane_fill     (lane_fill)
  );

  // DESKEW
  for (genvar lane = 0; lane < LANES; lane++) begin : g_deskew
    upt_lane_deskew u_deskew (
      .clk    (core_clk),
      .pair   (pair[lane]),
      .skew   (cfg_lane_skew[lane]),
      .sample (ing_sample[lane])
    );
  end

  // OUTPUT VALID
  // Raised once the deskew history holds eight pairs read since alignment, so that no
  // sample from before the start reaches the output at any skew.
  localparam int WARMUP = (1 << SKEW_W) / 2;

  logic [SKEW_W-1:0] warmup_count;

  always_ff @(posedge core_clk) begin
    if (core_reset || !pair_valid) begin
      warmup_count <= '0;
    end else if (warmup_count != SKEW_W'(WARMUP)) begin
      warmup_count <= warmup_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= pair_valid && warmup_count == SKEW_W'(WARMUP);
    end
  end

endmodule
