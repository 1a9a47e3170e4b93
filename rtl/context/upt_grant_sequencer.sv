// Burst sequencer: grant acceptance, preload steps, symbol tags, captures and the write-back slot.
module upt_grant_sequencer
  import kilauea_upt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // GRANT PINS
  input  logic                 grant_start,
  input  logic [ONU_W-1:0]     grant_onu,
  input  logic [LENGTH_W-1:0]  grant_length,

  // CONDITIONS
  input  logic                 control_enable,
  input  logic [5:0]           cfg_preamble_length,
  input  logic [LANES-1:0]     lane_in_reset,
  input  logic                 lanes_aligned,
  input  logic                 ing_valid,

  // UNIT CAPTURES
  input  logic                 carrier_capture_valid,
  input  logic                 carrier_capture_converged,

  // INDIRECT ACCESS
  input  logic                 indirect_request,
  input  logic                 indirect_write,
  input  logic [ONU_W-1:0]     indirect_onu,
  input  logic [2:0]           indirect_macro,
  output logic                 indirect_issue,

  // MACRO PORTS
  output logic                 preload_issue,
  output logic [ONU_W-1:0]     preload_onu,
  output logic                 read_done,
  output logic                 preload_valid,
  output logic                 capture_open,
  output logic                 writeback_issue,
  output logic [5:0]           writeback_enable,   // ctx0 to ctx3, err, slip
  output logic [ONU_W-1:0]     burst_onu,

  // UNITS
  output symbol_tag_t          ing_tag,
  output logic                 units_enable,

  // EVENTS
  output logic                 event_accepted,
  output logic [4:0]           event_dropped,      // disabled, lanes, preload, gap, length
  output logic                 event_aborted,
  output logic                 event_unconverged,
  output logic                 event_masked
);

  localparam int GAP_W       = LENGTH_W + 1;
  localparam int FLUSH       = LAT_TIMING + LAT_EQ + LAT_CARRIER + 2;
  localparam int FLUSH_W     = $clog2(FLUSH + 1);
  localparam int LEAD_W      = $clog2(GRANT_LEAD);

  // GRANT REGISTERS AT THE PINS
  logic                grant_start_q;
  logic [ONU_W-1:0]    grant_onu_q;
  logic [LENGTH_W-1:0] grant_length_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_start_q <= 1'b0;
    end else begin
      grant_start_q <= grant_start;
    end
  end

  always_ff @(posedge clk) begin
    grant_onu_q    <= grant_onu;
    grant_length_q <= grant_length;
  end

  // STATE DECLARATIONS
  logic                read_issued;
  logic                burst_live;
  logic                aborted;
  logic                tagging;
  logic [LEAD_W-1:0]   lead_count;
  logic [LENGTH_W-1:0] symbols_left;
  logic                first_pending;
  logic                tags_done;
  logic [GAP_W-1:0]    gap_count;
  logic                gap_open;
  logic                unit_enable_q;
  logic                closing;
  logic [FLUSH_W-1:0]  flush_count;
  logic [5:0]          write_mask;

  // ACCEPTANCE
  logic lanes_bad;
  logic preload_busy;
  logic length_ok;
  logic accept;

  assign lanes_bad    = (|lane_in_reset) || !lanes_aligned || !ing_valid;
  assign preload_busy = read_issued || read_done || preload_valid;
  assign length_ok    = grant_length_q > LENGTH_W'(cfg_preamble_length);

  always_comb begin
    event_dropped = '0;
    if (grant_start_q && !reset) begin
      if (!control_enable) begin
        event_dropped[0] = 1'b1;
      end else if (lanes_bad) begin
        event_dropped[1] = 1'b1;
      end else if (preload_busy) begin
        event_dropped[2] = 1'b1;
      end else if (!gap_open || burst_live) begin
        event_dropped[3] = 1'b1;
      end else if (!length_ok) begin
        event_dropped[4] = 1'b1;
      end
    end
  end

  assign accept         = grant_start_q && !reset && (event_dropped == '0);
  assign event_accepted = accept;
  assign preload_issue  = accept;
  assign preload_onu    = grant_onu_q;

  // PRELOAD STEPS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued   <= 1'b0;
      read_done     <= 1'b0;
      preload_valid <= 1'b0;
    end else begin
      read_issued   <= accept;
      read_done     <= read_issued;
      preload_valid <= read_done;
    end
  end

  // GAP TO THE NEXT GRANT
  // The count runs from the edge after acceptance, so the next edge 1 may come
  // grant_length + GAP_MIN edges after this one. gap_open is registered to keep the
  // 17-bit compare off the acceptance path.
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_count <= '0;
      gap_open  <= 1'b1;
    end else if (accept) begin
      gap_count <= GAP_W'(grant_length_q) + GAP_W'(GAP_MIN - 1);
      gap_open  <= 1'b0;
    end else begin
      if (gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
      end
      gap_open <= (gap_count <= GAP_W'(1));
    end
  end

  // SYMBOL TAGS
  logic abort_now;
  logic last_symbol;

  assign abort_now   = tagging && lanes_bad && !reset;
  assign last_symbol = symbols_left == LENGTH_W'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      ing_tag       <= '0;
      tagging       <= 1'b0;
      lead_count    <= '0;
      symbols_left  <= '0;
      first_pending <= 1'b0;
      tags_done     <= 1'b0;
      aborted       <= 1'b0;
    end else begin
      ing_tag <= '0;
      if (accept) begin
        tagging       <= 1'b1;
        lead_count    <= LEAD_W'(GRANT_LEAD - 2);
        symbols_left  <= grant_length_q;
        first_pending <= 1'b1;
        tags_done     <= 1'b0;
        aborted       <= 1'b0;
      end else if (abort_now) begin
        ing_tag.abort <= 1'b1;
        tagging       <= 1'b0;
        aborted       <= 1'b1;
      end else if (tagging) begin
        if (lead_count != '0) begin
          lead_count <= lead_count - 1'b1;
        end else begin
          ing_tag.valid <= 1'b1;
          ing_tag.first <= first_pending;
          ing_tag.last  <= last_symbol;
          first_pending <= 1'b0;
          symbols_left  <= symbols_left - 1'b1;
          if (last_symbol) begin
            tagging   <= 1'b0;
            tags_done <= 1'b1;
          end
        end
      end
    end
  end

  // WRITE-BACK SLOT
  logic [5:0] writeback_intended;

  assign capture_open       = burst_live && tags_done && !aborted;
  assign writeback_issue    = capture_open && carrier_capture_valid && !reset;
  assign writeback_intended = {2'b11, {4{carrier_capture_converged}}};
  assign writeback_enable   = writeback_intended & ~write_mask;
  assign event_unconverged  = writeback_issue && !carrier_capture_converged;
  assign event_masked       = writeback_issue && ((writeback_intended & write_mask) != '0);
  assign event_aborted      = abort_now;

  // INDIRECT ACCESS SLOT
  // Preload and write-back take the cycle whatever macro the indirect access wants.
  assign indirect_issue = indirect_request && !accept && !writeback_issue && !reset;

  // BURST OWNERSHIP AND WRITE MASK
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_live  <= 1'b0;
      flush_count <= '0;
      write_mask  <= '0;
    end else begin
      if (accept) begin
        burst_live <= 1'b1;
        write_mask <= '0;
      end else begin
        if (writeback_issue) begin
          burst_live <= 1'b0;
        end
        if (aborted && flush_count == FLUSH_W'(1)) begin
          burst_live <= 1'b0;
        end
        if (indirect_issue && indirect_write && burst_live && indirect_onu == burst_onu) begin
          write_mask[indirect_macro] <= 1'b1;
        end
      end

      if (abort_now) begin
        flush_count <= FLUSH_W'(FLUSH);
      end else if (aborted && flush_count != '0) begin
        flush_count <= flush_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      burst_onu <= grant_onu_q;
    end
  end

  // UNIT CLOCK ENABLES
  // The gates stay open one edge past the write-back or the flush, so that every capture
  // pulse and the abort tag have returned to zero before the unit clocks stop.
  always_ff @(posedge clk) begin
    if (reset) begin
      closing       <= 1'b0;
      unit_enable_q <= 1'b0;
    end else begin
      closing       <= writeback_issue || (aborted && flush_count == FLUSH_W'(1));
      unit_enable_q <= accept || (unit_enable_q && !closing);
    end
  end

  assign units_enable = unit_enable_q || accept;

  // PRELOAD TIMING
  // A reset that is still unknown from a four-state start disables the checks like an asserted one.
  // Acceptance is sampled at edge 2 and preload_valid at edge 5, the edge that loads the units.
  preload_on_edge_five : assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(accept, 3) |-> preload_valid);
  preload_only_after_grant : assert property (@(posedge clk) disable iff (reset !== 1'b0) preload_valid |-> $past(accept, 3));

endmodule
