// Linear interpolator for one lane and one output of the timing loop.
module upt_interpolator
  import kilauea_upt_pkg::*;
#(
  parameter int OFFSET     = 0,       // 0 on time, 1 half a symbol later
  parameter int FRACTION_W = 6
) (
  input  logic                          clk,
  input  logic [5:0][ADC_W-1:0]         window,
  input  logic [1:0]                    position,
  input  logic [FRACTION_W-1:0]         weight,      // one cycle after position
  output logic signed [SAMPLE_W-1:0]    sample
);

  // SELECT
  logic [2:0]              base_index;
  logic signed [ADC_W-1:0] base_select;
  logic signed [ADC_W-1:0] next_select;
  logic signed [ADC_W-1:0] base;
  logic signed [ADC_W:0]   step;

  assign base_index  = {1'b0, position} + 3'(OFFSET);
  assign base_select = window[base_index];
  assign next_select = window[base_index + 1'b1];

  always_ff @(posedge clk) begin
    base <= base_select;
    step <= (ADC_W+1)'(next_select) - (ADC_W+1)'(base_select);
  end

  // WEIGHT
  // The product is kept modulo 2**12 like the sum, whose true value fits.
  localparam int SUM_W = SAMPLE_W + 4;

  logic signed [SUM_W-1:0] product;
  logic signed [ADC_W-1:0] base_delayed;

  always_ff @(posedge clk) begin
    product      <= SUM_W'(step * $signed({1'b0, weight}));
    base_delayed <= base;
  end

  // SUM AND ROUND
  // base * 64 + step * weight is a convex mix of two 6-bit samples, so the rounded
  // sum fits eight bits without saturation.
  logic signed [SUM_W-1:0] sum;

  assign sum = (SUM_W'(base_delayed) <<< FRACTION_W) + SUM_W'(product) + SUM_W'(8);

  always_ff @(posedge clk) begin
    sample <= SAMPLE_W'(sum >>> 4);
  end

endmodule
