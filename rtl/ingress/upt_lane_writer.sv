// Write side of one lane's elastic buffer, on the lane clock.
module upt_lane_writer
  import kilauea_upt_pkg::*;
(
  input  logic                                        lane_clk,
  input  logic                                        lane_rst_n,
  input  logic [LANE_WORD_W-1:0]                      lane_data,
  input  logic [POINTER_W-1:0]                        rd_gray,
  output logic [BUFFER_WORDS-1:0][LANE_WORD_W-1:0]    buffer_word,
  output logic [POINTER_W-1:0]                        wr_gray,
  output logic                                        lane_reset,
  output logic                                        overfull
);

  // INPUT REGISTERS
  logic [LANE_WORD_W-1:0] data_in;

  always_ff @(posedge lane_clk) begin
    data_in    <= lane_data;
    lane_reset <= !lane_rst_n;
  end

  // WRITE POINTER
  // The Gray copy is loaded from the next binary value, so it always equals the Gray code
  // of wr_pointer and feeds the core synchronizer straight from a register.
  logic [POINTER_W-1:0] wr_pointer;
  logic [POINTER_W-1:0] wr_next;

  assign wr_next = wr_pointer + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else begin
      wr_pointer <= wr_next;
      wr_gray    <= wr_next ^ (wr_next >> 1);
    end
  end

  // BUFFER
  always_ff @(posedge lane_clk) begin
    if (!lane_reset) begin
      buffer_word[wr_pointer[POINTER_W-2:0]] <= data_in;
    end
  end

  // FILL MONITOR
  logic [POINTER_W-1:0] rd_gray_sync;
  logic [POINTER_W-1:0] rd_pointer;
  logic [POINTER_W-1:0] lane_fill;

  upt_sync_bit #(.WIDTH(POINTER_W)) u_rd_sync (
    .clk (lane_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < POINTER_W; i++) begin
      rd_pointer[i] = ^(rd_gray_sync >> i);
    end
  end

  assign lane_fill = wr_pointer - rd_pointer;

  // The synchronized read pointer lags by one or two words, so a fill of sixteen here is
  // flagged with fourteen or fifteen words unread, before the writer can overrun the reader.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      overfull <= 1'b0;
    end else begin
      overfull <= lane_fill[POINTER_W-1];
    end
  end

endmodule
