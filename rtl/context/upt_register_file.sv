// Core-domain register file: configuration, status, counters and indirect memory access.
module upt_register_file
  import kilauea_upt_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // HANDSHAKE WITH THE APB SIDE
  input  logic                          apb_reset,          // APB domain
  input  logic                          request,            // APB domain
  input  logic                          reset_echo,         // APB domain
  input  logic [11:0]                   request_address,    // held while request is steady
  input  logic [31:0]                   request_data,
  input  logic                          request_write,
  output logic                          ack,
  output logic [31:0]                   read_data,
  output logic                          error,

  // STATUS INPUTS
  input  logic [LANES-1:0]              lane_in_reset,
  input  logic                          lanes_aligned,
  input  logic [LANES-1:0]              lane_slip,
  input  logic [LANES-1:0][POINTER_W-1:0] lane_fill,
  input  logic [2:0]                    burst_offset,
  input  logic                          burst_offset_valid,

  // SEQUENCER EVENTS
  input  logic                          event_accepted,
  input  logic [4:0]                    event_dropped,
  input  logic                          event_aborted,
  input  logic                          event_unconverged,
  input  logic                          event_masked,

  // CONFIGURATION AS WRITTEN
  output logic                          control_enable,
  output logic [LANES-1:0][SKEW_W-1:0]  cfg_lane_skew,
  output logic [5:0]                    cfg_preamble_length,
  output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_x,
  output logic [2*PREAMBLE_MAX-1:0]     cfg_preamble_y,

  // CONFIGURATION OF THE ACCEPTED BURST
  output logic [3:0]                    burst_timing_kp_shift,
  output logic [3:0]                    burst_timing_ki_shift,
  output logic [3:0]                    burst_mu_shift,
  output logic [7:0]                    burst_ref_level,
  output logic [5:0]                    burst_preamble_length,
  output logic [3:0]                    burst_freq_kp_shift,
  output logic [3:0]                    burst_freq_ki_shift,
  output logic [3:0]                    burst_llr_shift,
  output logic [15:0]                   burst_error_limit,

  // INDIRECT MEMORY ACCESS
  output logic                          indirect_request,
  output logic                          indirect_write,
  output logic [ONU_W-1:0]              indirect_onu,
  output logic [2:0]                    indirect_macro,
  output logic [CTX_W-1:0]              indirect_data,
  input  logic                          indirect_issue,
  input  logic [3:0][CTX_W-1:0]         ctx_rdata,
  input  logic [1:0][STAT_W-1:0]        stat_rdata
);

  // REGISTER MAP (WORD INDEX)
  localparam logic [9:0] CONTROL         = 10'h000;
  localparam logic [9:0] STATUS          = 10'h001;
  localparam logic [9:0] LANE_SKEW       = 10'h004;
  localparam logic [9:0] TIMING_LOOP     = 10'h005;
  localparam logic [9:0] EQUALIZER       = 10'h006;
  localparam logic [9:0] PREAMBLE_LENGTH = 10'h007;
  localparam logic [9:0] PREAMBLE_X_LOW  = 10'h008;
  localparam logic [9:0] PREAMBLE_X_HIGH = 10'h009;
  localparam logic [9:0] PREAMBLE_Y_LOW  = 10'h00A;
  localparam logic [9:0] PREAMBLE_Y_HIGH = 10'h00B;
  localparam logic [9:0] CARRIER         = 10'h00C;
  localparam logic [9:0] ERROR_LIMIT     = 10'h00D;
  localparam logic [9:0] COUNTER_FIRST   = 10'h010;   // 13 counters from here
  localparam logic [9:0] BURST_OFFSET    = 10'h020;
  localparam logic [9:0] LANE_FILL       = 10'h021;
  localparam logic [9:0] SRAM_SELECT     = 10'h040;
  localparam logic [9:0] SRAM_COMMAND    = 10'h041;
  localparam logic [9:0] SRAM_WDATA      = 10'h044;   // four words
  localparam logic [9:0] SRAM_RDATA      = 10'h048;   // four words

  localparam int COUNTERS = 13;
  localparam int MACROS   = 6;

  // CORE SIDE OF THE HANDSHAKE
  // Apart from its own reset, the core takes a request only after it has seen the APB side
  // drop every older one: either the APB reset or the echo of the core reset.
  logic request_seen;
  logic apb_reset_seen;
  logic echo_seen;
  logic reset_cleared;
  logic serving;
  logic take_request;

  upt_sync_bit #(.WIDTH(3)) u_request_sync (
    .clk (clk),
    .d   ({reset_echo, apb_reset, request}),
    .q   ({echo_seen, apb_reset_seen, request_seen})
  );

  always_ff @(posedge clk) begin
    reset_cleared <= apb_reset_seen || echo_seen || (reset_cleared && !reset);
  end

  assign take_request = !reset && !apb_reset_seen && !echo_seen && reset_cleared
                        && !serving && (request_seen != ack);

  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        access_write;

  always_ff @(posedge clk) begin
    if (take_request) begin
      access_address <= request_address;
      access_data    <= request_data;
      access_write   <= request_write;
    end
  end

  logic perform;

  assign perform = serving && !apb_reset_seen && !reset;

  always_ff @(posedge clk) begin
    if (reset || apb_reset_seen) begin
      serving <= 1'b0;
    end else if (serving) begin
      serving <= 1'b0;
    end else if (take_request) begin
      serving <= 1'b1;
    end
  end

  // ACKNOWLEDGE UNDER A CORE RESET
  // The APB side takes the core reset and the acknowledge through one synchronizer each, and
  // must see the reset no later than the acknowledge change that the reset causes. Each of the
  // two crossings is bounded by three core periods, so a core reset clears ack only after it
  // has been asserted for ACK_CLEAR_CYCLES core cycles in a row, in its 17th cycle, which leads
  // the reset by more than that bound (specification, Ordered crossings). The reset lasts at
  // least 33 cycles, so ack is cleared before the reset is released.
  localparam int ACK_CLEAR_CYCLES = 16;

  logic [ACK_CLEAR_CYCLES-1:0] reset_history;
  logic                        ack_clear;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[ACK_CLEAR_CYCLES-2:0], reset};
  end

  assign ack_clear = reset && (&reset_history);

  always_ff @(posedge clk) begin
    if (apb_reset_seen || ack_clear) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= !ack;
    end
  end

  // DECLARATIONS
  logic [3:0]  cfg_timing_kp_shift;
  logic [3:0]  cfg_timing_ki_shift;
  logic [3:0]  cfg_mu_shift;
  logic [7:0]  cfg_ref_level;
  logic [3:0]  cfg_freq_kp_shift;
  logic [3:0]  cfg_freq_ki_shift;
  logic [3:0]  cfg_llr_shift;
  logic [15:0] cfg_error_limit;
  logic [9:0]  index;
  logic        aligned;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        write_ok;
  logic        read_ok;
  logic        command_read;
  logic        command_write;
  logic        indirect_busy;
  logic        indirect_done;
  logic        indirect_pending;
  logic        indirect_sent;
  logic        indirect_landed;
  logic [CTX_W-1:0]  indirect_result;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic        misaligned;
  logic [4:0]  dropped_flag;
  logic        aborted_flag;
  logic        unconverged_flag;
  logic        masked_flag;
  logic [2:0]  offset_value;
  logic        offset_seen;

  assign index         = access_address[11:2];
  assign aligned       = access_address[1:0] == 2'b00;
  // SRAM_COMMAND takes only the whole values 1 and 2.
  assign command_read  = access_data == 32'd1;
  assign command_write = access_data == 32'd2;

  // READ MULTIPLEXER AND ACCESS RULES
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b1;
    case (index)
      CONTROL: begin
        read_value[0] = control_enable;
      end
      STATUS: begin
        read_value[0]     = lanes_aligned;
        read_value[7:4]   = lane_in_reset;
        read_value[8]     = misaligned;
        read_value[13:9]  = dropped_flag;
        read_value[14]    = aborted_flag;
        read_value[15]    = unconverged_flag;
        read_value[16]    = masked_flag;
      end
      LANE_SKEW: begin
        read_value[15:0] = cfg_lane_skew;
      end
      TIMING_LOOP: begin
        read_value[7:0] = {cfg_timing_ki_shift, cfg_timing_kp_shift};
      end
      EQUALIZER: begin
        read_value[15:0] = {cfg_ref_level, 4'b0000, cfg_mu_shift};
      end
      PREAMBLE_LENGTH: begin
        read_value[5:0] = cfg_preamble_length;
      end
      PREAMBLE_X_LOW: begin
        read_value = cfg_preamble_x[31:0];
      end
      PREAMBLE_X_HIGH: begin
        read_value = cfg_preamble_x[63:32];
      end
      PREAMBLE_Y_LOW: begin
        read_value = cfg_preamble_y[31:0];
      end
      PREAMBLE_Y_HIGH: begin
        read_value = cfg_preamble_y[63:32];
      end
      CARRIER: begin
        read_value[11:0] = {cfg_llr_shift, cfg_freq_ki_shift, cfg_freq_kp_shift};
      end
      ERROR_LIMIT: begin
        read_value[15:0] = cfg_error_limit;
      end
      BURST_OFFSET: begin
        read_value[2:0] = offset_value;
        read_value[8]   = offset_seen;
        writable        = 1'b0;
      end
      LANE_FILL: begin
        for (int lane = 0; lane < LANES; lane++) begin
          read_value[8*lane +: POINTER_W] = lane_fill[lane];
        end
        writable = 1'b0;
      end
      SRAM_SELECT: begin
        read_value[ONU_W-1:0] = indirect_onu;
        read_value[10:8]      = indirect_macro;
        writable              = !indirect_busy;
      end
      SRAM_COMMAND: begin
        read_value[1:0] = {indirect_done, indirect_busy};
        writable        = !indirect_busy && (command_read || command_write) && indirect_macro < 3'(MACROS);
      end
      default: begin
        if (index >= COUNTER_FIRST && index < COUNTER_FIRST + 10'(COUNTERS)) begin
          read_value[15:0] = counter[index - COUNTER_FIRST];
        end else if (index >= SRAM_WDATA && index < SRAM_WDATA + 10'd4) begin
          read_value = indirect_data[32*index[1:0] +: 32];
          writable   = !indirect_busy;
        end else if (index >= SRAM_RDATA && index < SRAM_RDATA + 10'd4) begin
          read_value = indirect_result[32*index[1:0] +: 32];
          writable   = 1'b0;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign write_ok = perform && access_write && aligned && mapped && writable;
  assign read_ok  = perform && !access_write && aligned && mapped;

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_value;
      error     <= !(write_ok || read_ok);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable      <= 1'b0;
      cfg_lane_skew       <= '0;
      cfg_timing_kp_shift <= 4'd5;
      cfg_timing_ki_shift <= 4'd11;
      cfg_mu_shift        <= 4'd9;
      cfg_ref_level       <= 8'd64;
      cfg_preamble_length <= 6'd16;
      cfg_preamble_x      <= '0;
      cfg_preamble_y      <= '0;
      cfg_freq_kp_shift   <= 4'd4;
      cfg_freq_ki_shift   <= 4'd9;
      cfg_llr_shift       <= 4'd3;
      cfg_error_limit     <= 16'hFFFF;
    end else if (write_ok) begin
      case (index)
        CONTROL: begin
          control_enable <= access_data[0];
        end
        LANE_SKEW: begin
          cfg_lane_skew <= access_data[15:0];
        end
        TIMING_LOOP: begin
          cfg_timing_kp_shift <= access_data[3:0];
          cfg_timing_ki_shift <= access_data[7:4];
        end
        EQUALIZER: begin
          cfg_mu_shift  <= access_data[3:0];
          cfg_ref_level <= access_data[15:8];
        end
        PREAMBLE_LENGTH: begin
          cfg_preamble_length <= access_data[5:0];
        end
        PREAMBLE_X_LOW: begin
          cfg_preamble_x[31:0] <= access_data;
        end
        PREAMBLE_X_HIGH: begin
          cfg_preamble_x[63:32] <= access_data;
        end
        PREAMBLE_Y_LOW: begin
          cfg_preamble_y[31:0] <= access_data;
        end
        PREAMBLE_Y_HIGH: begin
          cfg_preamble_y[63:32] <= access_data;
        end
        CARRIER: begin
          cfg_freq_kp_shift <= access_data[3:0];
          cfg_freq_ki_shift <= access_data[7:4];
          cfg_llr_shift     <= access_data[11:8];
        end
        ERROR_LIMIT: begin
          cfg_error_limit <= access_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // BURST COPY
  // The copy is loaded at the edge that samples the acceptance, so a write performed on the
  // grant edge still applies to that burst. Readback and the acceptance check use the
  // written registers, and the units read only the copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_timing_kp_shift <= 4'd5;
      burst_timing_ki_shift <= 4'd11;
      burst_mu_shift        <= 4'd9;
      burst_ref_level       <= 8'd64;
      burst_preamble_length <= 6'd16;
      burst_freq_kp_shift   <= 4'd4;
      burst_freq_ki_shift   <= 4'd9;
      burst_llr_shift       <= 4'd3;
      burst_error_limit     <= 16'hFFFF;
    end else if (event_accepted) begin
      burst_timing_kp_shift <= cfg_timing_kp_shift;
      burst_timing_ki_shift <= cfg_timing_ki_shift;
      burst_mu_shift        <= cfg_mu_shift;
      burst_ref_level       <= cfg_ref_level;
      burst_preamble_length <= cfg_preamble_length;
      burst_freq_kp_shift   <= cfg_freq_kp_shift;
      burst_freq_ki_shift   <= cfg_freq_ki_shift;
      burst_llr_shift       <= cfg_llr_shift;
      burst_error_limit     <= cfg_error_limit;
    end
  end

  // STICKY STATUS
  logic status_write;

  assign status_write = write_ok && index == STATUS;

  always_ff @(posedge clk) begin
    if (reset) begin
      misaligned       <= 1'b0;
      dropped_flag     <= '0;
      aborted_flag     <= 1'b0;
      unconverged_flag <= 1'b0;
      masked_flag      <= 1'b0;
    end else begin
      misaligned       <= (misaligned && !(status_write && access_data[8]))
                          || (|lane_in_reset) || !lanes_aligned;
      dropped_flag     <= (dropped_flag & ~({5{status_write}} & access_data[13:9])) | event_dropped;
      aborted_flag     <= (aborted_flag && !(status_write && access_data[14])) || event_aborted;
      unconverged_flag <= (unconverged_flag && !(status_write && access_data[15])) || event_unconverged;
      masked_flag      <= (masked_flag && !(status_write && access_data[16])) || event_masked;
    end
  end

  // COUNTERS
  assign counter_event = {lane_slip, event_masked, event_unconverged, event_aborted, event_dropped, event_accepted};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = write_ok && index == COUNTER_FIRST + 10'(i);

    upt_event_counter u_counter (
      .clk         (clk),
      .reset       (reset),
      .clear       (counter_clear[i]),
      .event_pulse (counter_event[i]),
      .count       (counter[i])
    );
  end

  // PREAMBLE OFFSET FOR RANGING
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_value <= '0;
      offset_seen  <= 1'b0;
    end else if (burst_offset_valid) begin
      offset_value <= burst_offset;
      offset_seen  <= 1'b1;
    end
  end

  // INDIRECT ACCESS
  always_ff @(posedge clk) begin
    if (write_ok && index == SRAM_SELECT) begin
      indirect_onu   <= access_data[ONU_W-1:0];
      indirect_macro <= access_data[10:8];
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (write_ok && index == SRAM_WDATA + 10'(word)) begin
        indirect_data[32*word +: 32] <= access_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      indirect_pending <= 1'b0;
      indirect_sent    <= 1'b0;
      indirect_landed  <= 1'b0;
      indirect_done    <= 1'b0;
    end else begin
      indirect_sent   <= indirect_issue;
      indirect_landed <= indirect_sent;
      if (write_ok && index == SRAM_COMMAND) begin
        indirect_pending <= 1'b1;
        indirect_write   <= command_write;
        indirect_done    <= 1'b0;
      end else if (indirect_issue) begin
        indirect_pending <= 1'b0;
      end
      if (indirect_landed) begin
        indirect_done <= 1'b1;
      end
    end
  end

  assign indirect_busy    = indirect_pending || indirect_sent || indirect_landed;
  assign indirect_request = indirect_pending;

  // The macro shows its read data after the edge that performs the access, and it is taken one edge later.
  always_ff @(posedge clk) begin
    if (indirect_landed && !indirect_write) begin
      if (indirect_macro < 3'd4) begin
        indirect_result <= ctx_rdata[indirect_macro[1:0]];
      end else begin
        indirect_result <= {96'd0, stat_rdata[indirect_macro[0]]};
      end
    end
  end

endmodule
