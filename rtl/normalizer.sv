// We scale the eight pixels of a beat by the gain of its exposure, min(4095, (p * g + 128) >> 8). The first
// stage multiplies each pixel by the two halves of the gain, and the second adds the two products with the
// rounding constant and saturates, so a beat comes out two cycles after it goes in, with its tag beside it.
module normalizer
  import mitosis_pkg::*;
#(
  parameter int TAG_BITS = 6,
  localparam int PIXELS = 8,
  localparam int GAIN_BITS = 12,
  localparam int BEAT_BITS = PIXELS * PIXEL_BITS
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [BEAT_BITS-1:0] in_pixels,
  input  logic [GAIN_BITS-1:0] in_gain,
  output logic                 out_valid,
  output logic [TAG_BITS-1:0]  out_tag,
  output logic [BEAT_BITS-1:0] out_pixels
);

  localparam int HALF_BITS = GAIN_BITS / 2;
  localparam int PARTIAL_BITS = PIXEL_BITS + HALF_BITS;
  localparam int PRODUCT_BITS = PIXEL_BITS + GAIN_BITS;
  localparam int ROUND_SHIFT = 8;
  localparam logic [PRODUCT_BITS-1:0] ROUND_HALF = PRODUCT_BITS'(1) << (ROUND_SHIFT - 1);
  localparam logic [PIXEL_BITS-1:0] PIXEL_MAX = '1;

  logic                                 partial_valid;
  logic [TAG_BITS-1:0]                  partial_tag;
  logic [PIXELS-1:0][PARTIAL_BITS-1:0]  partial_low;
  logic [PIXELS-1:0][PARTIAL_BITS-1:0]  partial_high;
  logic                                 partial_clk;
  logic                                 out_clk;

  clock_gate u_gate_partial (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  clock_gate u_gate_out (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      out_valid <= partial_valid;
    end
  end

  // multiply by each half of the gain
  always_ff @(posedge partial_clk) begin
    partial_tag <= in_tag;
    for (int p = 0; p < PIXELS; p++) begin
      partial_low[p] <= in_pixels[p*PIXEL_BITS +: PIXEL_BITS] * in_gain[HALF_BITS-1:0];
      partial_high[p] <= in_pixels[p*PIXEL_BITS +: PIXEL_BITS] * in_gain[GAIN_BITS-1:HALF_BITS];
    end
  end

  // add, round and saturate
  always_ff @(posedge out_clk) begin
    out_tag <= partial_tag;
    for (int p = 0; p < PIXELS; p++) begin
      logic [PRODUCT_BITS-1:0] sum;
      sum = (PRODUCT_BITS'(partial_high[p]) << HALF_BITS) + PRODUCT_BITS'(partial_low[p]) + ROUND_HALF;
      out_pixels[p*PIXEL_BITS +: PIXEL_BITS] <= |sum[PRODUCT_BITS-1:ROUND_SHIFT+PIXEL_BITS] ? PIXEL_MAX : sum[ROUND_SHIFT +: PIXEL_BITS];
    end
  end

endmodule
