// Shared read pointer, lane alignment and slip detection for the four elastic buffers.
module upt_ingress_reader
  import kilauea_upt_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic [LANES-1:0][BUFFER_WORDS-1:0][LANE_WORD_W-1:0]  buffer_word,
  input  logic [LANES-1:0][POINTER_W-1:0]                      wr_gray_sync,
  input  logic [LANES-1:0]                                     lane_in_reset,
  input  logic [LANES-1:0]                                     overfull_sync,
  output logic [POINTER_W-1:0]                                 rd_gray,
  output logic                                                 pair_valid,
  output logic [LANES-1:0][1:0][ADC_W-1:0]                     pair,
  output logic                                                 lanes_aligned,
  output logic [LANES-1:0]                                     lane_slip,
  output logic [LANES-1:0][POINTER_W-1:0]                      lane_fill
);

  localparam int FILL_LOW    = 3;   // fewer synchronized words than this is a slip
  localparam int START_WORDS = 8;   // read start behind the slowest write pointer

  typedef enum logic [1:0] {
    UNALIGNED = 2'd0,
    ARMED     = 2'd1,           // all four lanes seen in reset together
    FILLING   = 2'd2,           // all released, waiting for the buffers to fill
    ALIGNED   = 2'd3
  } align_state_t;

  align_state_t         state;
  align_state_t         state_next;
  logic [POINTER_W-1:0] rd_pointer;
  logic [POINTER_W-1:0] rd_next;
  logic                 read_phase;

  // WRITE POINTERS SEEN FROM THE CORE
  logic [LANES-1:0][POINTER_W-1:0] wr_pointer;
  logic [LANES-1:0]                underrun;
  logic [LANES-1:0]                started;
  logic [LANES-1:0]                slip;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < POINTER_W; i++) begin
        wr_pointer[lane][i] = ^(wr_gray_sync[lane] >> i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fill[lane] <= wr_pointer[lane] - rd_pointer;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      underrun[lane] = lane_fill[lane] < POINTER_W'(FILL_LOW);
      started[lane]  = wr_pointer[lane] >= POINTER_W'(START_WORDS) && wr_pointer[lane] < POINTER_W'(2 * START_WORDS);
      slip[lane]     = (state == ALIGNED) && !(|lane_in_reset) && (underrun[lane] || overfull_sync[lane]);
    end
  end

  // ALIGNMENT
  // The four pointers pass 8 to 15 together only after a joint release, and the first cycle
  // in which they all do is the one in which the slowest reaches START_WORDS.
  always_comb begin
    state_next = state;
    if (&lane_in_reset) begin
      state_next = ARMED;
    end else begin
      case (state)
        ARMED: begin
          if (!(|lane_in_reset)) begin
            state_next = FILLING;
          end
        end
        FILLING: begin
          if (|lane_in_reset) begin
            state_next = UNALIGNED;
          end else if (&started) begin
            state_next = ALIGNED;
          end
        end
        ALIGNED: begin
          if ((|lane_in_reset) || (|slip)) begin
            state_next = UNALIGNED;
          end
        end
        default: begin
          state_next = UNALIGNED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= UNALIGNED;
      lane_slip <= '0;
    end else begin
      state     <= state_next;
      lane_slip <= slip;
    end
  end

  assign lanes_aligned = state == ALIGNED;

  // READ POINTER
  // Held at word 0 from the joint reset until the start, so that the pointer only ever
  // steps by one Gray code while the lanes run.
  assign rd_next = rd_pointer + POINTER_W'(read_phase);

  always_ff @(posedge clk) begin
    if (reset || state == ARMED || state == FILLING) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
      read_phase <= 1'b0;
    end else begin
      rd_pointer <= rd_next;
      rd_gray    <= rd_next ^ (rd_next >> 1);
      read_phase <= !read_phase;
    end
  end

  // WORD READ
  // Words cross from the lane clocks here. They are taken only while aligned, which keeps
  // at least two synchronized words ahead of the one read.
  logic [LANES-1:0][LANE_WORD_W-1:0] read_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_word[lane] = buffer_word[lane][rd_pointer[POINTER_W-2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALIGNED) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pair[lane] <= read_phase ? read_word[lane][2*ADC_W +: 2*ADC_W] : read_word[lane][0 +: 2*ADC_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= state == ALIGNED;
    end
  end

endmodule
