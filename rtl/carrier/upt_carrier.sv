// Carrier recovery: frequency NCO and loop, blind phase search, preamble framing and LLR output.
module upt_carrier
  import kilauea_upt_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [1:0][1:0][EQ_W-1:0]   eq_out,
  input  symbol_tag_t                 eq_tag,
  output logic [PHASE_W-1:0]          lms_phase,
  input  logic [5:0]                  cfg_preamble_length,
  input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_x,
  input  logic [2*PREAMBLE_MAX-1:0]   cfg_preamble_y,
  input  logic [3:0]                  cfg_freq_kp_shift,
  input  logic [3:0]                  cfg_freq_ki_shift,
  input  logic [3:0]                  cfg_llr_shift,
  input  logic [7:0]                  cfg_ref_level,
  input  logic [15:0]                 cfg_error_limit,
  input  logic                        preload_valid,
  input  logic                        burst_accepted,
  input  logic [PHASE_W-1:0]          preload_freq,
  input  logic [PHASE_W-1:0]          preload_phase,
  output logic [19:0]                 cr_data,
  output symbol_tag_t                 cr_tag,
  output logic [2:0]                  burst_offset,
  output logic                        burst_offset_valid,
  output logic                        capture_valid,
  output logic [PHASE_W-1:0]          capture_freq,
  output logic [PHASE_W-1:0]          capture_phase,
  output logic [STAT_W-1:0]           capture_error,
  output logic [15:0]                 capture_slips,
  output logic                        capture_converged
);

  localparam int LAST_STAGE = 16;

  // SYMBOL FLAGS
  typedef struct packed {
    logic valid;
    logic last;
    logic abort_tag;
    logic count;          // compared with the preamble
    logic decide;         // last symbol compared with the preamble
    logic post;           // past the preamble
    logic first_payload;
  } flags_t;

  flags_t [LAST_STAGE:0] flags;    // index = stage
  logic [5:0]            index_count;
  logic [5:0]            index;

  assign index = eq_tag.first ? 6'd0 : index_count;

  always_comb begin
    flags[0].valid         = eq_tag.valid;
    flags[0].last          = eq_tag.valid && eq_tag.last;
    flags[0].abort_tag     = eq_tag.abort;
    flags[0].count         = eq_tag.valid && (index >= 6'd2) && (index <= cfg_preamble_length - 6'd3);
    flags[0].decide        = eq_tag.valid && (index == cfg_preamble_length - 6'd3);
    flags[0].post          = eq_tag.valid && (index >= cfg_preamble_length);
    flags[0].first_payload = eq_tag.valid && (index == cfg_preamble_length);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flags[LAST_STAGE:1] <= '0;
    end else begin
      flags[LAST_STAGE:1] <= flags[LAST_STAGE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      index_count <= '0;
    end else if (eq_tag.valid && index != 6'd63) begin
      index_count <= index + 6'd1;
    end
  end

  // NCO
  logic [PHASE_W-1:0] theta;
  logic [PHASE_W-1:0] theta_next;
  logic [PHASE_W-1:0] step;
  logic signed [8:0]  nco_cos;
  logic signed [8:0]  nco_sin;

  assign theta_next = eq_tag.valid ? theta + step : theta;

  always_ff @(posedge clk) begin
    if (reset) begin
      theta <= '0;
    end else if (preload_valid) begin
      theta <= preload_phase;
    end else begin
      theta <= theta_next;
    end
  end

  // The phasor follows theta one edge late at the preload. That symbol is
  // untagged and far ahead of the burst, so the mux is left out of this path.
  always_ff @(posedge clk) begin
    logic [17:0] phasor;
    phasor  = upt_trig_pkg::unit_phasor(theta_next);
    nco_cos <= $signed(phasor[8:0]);
    nco_sin <= $signed(phasor[17:9]);
  end

  // NCO DEROTATION
  logic signed [1:0][3:0][18:0]  nco_product;   // I cos, Q sin, Q cos, I sin
  logic signed [1:0][1:0][10:0]  r_s2;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      nco_product[p][0] <= $signed(eq_out[p][0]) * nco_cos;
      nco_product[p][1] <= $signed(eq_out[p][1]) * nco_sin;
      nco_product[p][2] <= $signed(eq_out[p][1]) * nco_cos;
      nco_product[p][3] <= $signed(eq_out[p][0]) * nco_sin;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [19:0] sum_i;
      logic signed [19:0] sum_q;
      sum_i = 20'($signed(nco_product[p][0])) + 20'($signed(nco_product[p][1])) + 20'sd64;
      sum_q = 20'($signed(nco_product[p][2])) - 20'($signed(nco_product[p][3])) + 20'sd64;
      r_s2[p][0] <= sum_i[17:7];
      r_s2[p][1] <= sum_q[17:7];
    end
  end

  // BLIND PHASE SEARCH
  logic [4:0]                    k;
  logic [1:0]                    quarter;
  logic [1:0]                    quarter_before;
  logic [1:0][1:0]               test_quadrant;
  logic [13:0]                   window_min;
  logic signed [8:0]             fine_cos;
  logic signed [8:0]             fine_sin;
  logic signed [1:0][1:0][10:0]  r_s12;

  upt_carrier_bps u_bps (
    .clk            (clk),
    .reset          (reset),
    .preload_valid  (preload_valid),
    .cfg_ref_level  (cfg_ref_level),
    .r_in           (r_s2),
    .valid_s4       (flags[4].valid),
    .valid_s11      (flags[11].valid),
    .k              (k),
    .quarter        (quarter),
    .quarter_before (quarter_before),
    .test_quadrant  (test_quadrant),
    .window_min     (window_min),
    .fine_cos       (fine_cos),
    .fine_sin       (fine_sin),
    .r_out          (r_s12)
  );

  // FREQUENCY LOOP
  logic signed [15:0] loop_error;
  logic signed [15:0] freq;
  logic signed [15:0] proportional;

  assign loop_error = $signed({k, 11'd0});

  always_ff @(posedge clk) begin
    if (reset) begin
      freq         <= '0;
      proportional <= '0;
    end else if (preload_valid) begin
      freq         <= $signed(preload_freq);
      proportional <= '0;
    end else if (flags[12].valid) begin
      freq         <= freq + (loop_error >>> cfg_freq_ki_shift);
      proportional <= loop_error >>> cfg_freq_kp_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (preload_valid) begin
      step <= preload_freq;
    end else begin
      step <= freq + proportional;
    end
  end

  // PHASE FOR THE LMS ENGINE
  always_ff @(posedge clk) begin
    if (reset) begin
      lms_phase <= '0;
    end else begin
      lms_phase <= theta + {k, 11'd0};
    end
  end

  // PREAMBLE SEARCH
  logic                decided;
  logic signed [2:0]   offset;
  logic [1:0][1:0]     quadrant;

  upt_carrier_preamble u_preamble (
    .clk            (clk),
    .reset          (reset),
    .preload_valid  (preload_valid),
    .pattern_load   (burst_accepted),
    .cfg_preamble_x (cfg_preamble_x),
    .cfg_preamble_y (cfg_preamble_y),
    .count_s12      (flags[12].count),
    .test_quadrant  (test_quadrant),
    .quarter        (quarter),
    .decide_s14     (flags[14].decide),
    .decided        (decided),
    .offset         (offset),
    .quadrant       (quadrant),
    .offset_valid   (burst_offset_valid)
  );

  assign burst_offset = offset;

  // LLR OUTPUT
  upt_carrier_llr u_llr (
    .clk           (clk),
    .cfg_llr_shift (cfg_llr_shift),
    .r_s12         (r_s12),
    .fine_cos      (fine_cos),
    .fine_sin      (fine_sin),
    .quarter_s12   (quarter),
    .quadrant      (quadrant),
    .llr_data      (cr_data)
  );

  // FRAMING
  // The symbol at stage 14 is tagged from the symbol that lies offset places
  // before it in the burst, which is at stage 14 + offset.
  logic   source_post;
  logic   source_first;
  logic   source_last;
  logic   late_offset;
  logic   payload;
  logic   aborted;

  always_comb begin
    source_post  = 1'b0;
    source_first = 1'b0;
    source_last  = 1'b0;
    for (int s = 0; s < 5; s++) begin
      if (3'(s - 2) == offset) begin
        source_post  = flags[12 + s].post;
        source_first = flags[12 + s].first_payload;
        source_last  = flags[12 + s].last;
      end
    end
  end

  assign late_offset = decided && !offset[2] && (offset != 3'sd0);
  assign payload     = decided && !aborted && source_post && !flags[14].abort_tag;

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      aborted <= 1'b0;
    end else if (flags[14].abort_tag) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cr_tag        <= '0;
      capture_valid <= 1'b0;
    end else begin
      cr_tag.valid  <= payload;
      cr_tag.first  <= payload && source_first;
      cr_tag.last   <= payload && source_last;
      cr_tag.abort  <= flags[14].abort_tag;
      capture_valid <= flags[14].abort_tag
                    || (flags[14].last && !late_offset)
                    || (late_offset && payload && source_last);
    end
  end

  // STATISTICS
  logic [15:0] error_mean;
  logic        error_started;
  logic        slip_flag;
  logic [15:0] slips;
  logic        converged;
  logic [15:0] theta_last;
  logic [15:0] stored_phase;

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      error_mean    <= '0;
      error_started <= 1'b0;
    end else if (flags[12].post) begin
      error_mean    <= error_started ? error_mean - (error_mean >> 4) + 16'(window_min >> 2)
                                     : {window_min, 2'b00};
      error_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_flag <= 1'b0;
    end else begin
      slip_flag <= flags[12].valid && (quarter != quarter_before);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || preload_valid) begin
      slips <= '0;
    end else if (slip_flag && slips != 16'hFFFF) begin
      slips <= slips + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      converged    <= 1'b0;
      theta_last   <= '0;
      stored_phase <= '0;
    end else begin
      converged    <= error_mean < cfg_error_limit;
      stored_phase <= theta_last + {k, 11'd0};
      if (flags[0].last) begin
        theta_last <= theta;
      end
    end
  end

  // CAPTURE
  assign capture_freq      = freq;
  assign capture_phase     = stored_phase;
  assign capture_slips     = slips;
  assign capture_converged = converged;
  assign capture_error     = {7'd0, quadrant[1], quadrant[0], offset, decided, converged, error_mean};

endmodule
