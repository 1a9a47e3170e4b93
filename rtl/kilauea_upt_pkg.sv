// Sizes, number formats and stage counts shared by every unit of the tracker.
package kilauea_upt_pkg;

  // LANES AND SAMPLES
  localparam int LANES        = 4;    // XI, XQ, YI, YQ
  localparam int ADC_W        = 6;    // ADC sample, two's complement
  localparam int WORD_SAMPLES = 4;    // samples per lane word, oldest in bits 5:0
  localparam int LANE_WORD_W  = ADC_W * WORD_SAMPLES;
  localparam int BUFFER_WORDS = 16;   // elastic buffer depth
  localparam int POINTER_W    = 5;    // buffer pointer with wrap bit
  localparam int SKEW_W       = 4;    // lane deskew, 0 to 15 samples

  // DATAPATH FORMATS
  localparam int SAMPLE_W  = 8;       // interpolated sample, 4 times the ADC scale
  localparam int TAPS      = 2;       // complex T/2-spaced taps per filter, 2 to 4 (2 is nearest the planned size)
  localparam int TAP_W     = 14;      // stored tap component, 1.0 = 2**12
  localparam int TAP_ACC_W = 20;      // tap accumulator, 6 bits below the stored LSB
  localparam int EQ_W      = 10;      // equalizer output component, saturated
  localparam int PHASE_W   = 16;      // phase, full circle = 2**16
  localparam int LLR_W     = 5;       // soft bit
  localparam int FILTERS   = 4;       // hxx, hxy, hyx, hyy

  // BURST AND CONTEXT
  localparam int ONU_W        = 8;
  localparam int LENGTH_W     = 16;
  localparam int CTX_W        = 128;  // context macro word
  localparam int STAT_W       = 32;   // statistics macro word
  localparam int PREAMBLE_MAX = 32;   // preamble symbols

  // STAGE COUNTS IN CORE CYCLES
  localparam int GRANT_LEAD  = 8;     // grant edge 1 to the burst's first symbol at the ingress output
  localparam int LAT_TIMING  = 4;     // ingress output to timing loop output register
  localparam int LAT_EQ      = 6;     // timing loop output to equalizer output register
  localparam int LMS_LOOP    = 7;     // equalizer output register to tap register written
  localparam int LAT_CARRIER = 16;    // equalizer output register to soft-bit output register
  localparam int GAP_MIN     = 36;    // symbols between bursts at the ingress output

  // SYMBOL TAG, CARRIED ALONG THE DATAPATH
  typedef struct packed {
    logic valid;                      // a symbol of the burst
    logic first;
    logic last;
    logic abort;                      // burst cut short, no symbol
  } symbol_tag_t;

  // TAP SET
  typedef logic signed [TAP_W-1:0] tap_part_t;
  typedef tap_part_t [FILTERS-1:0][TAPS-1:0][1:0] tap_set_t;   // filter, tap, {Q, I}

endpackage
