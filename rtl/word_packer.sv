// We keep the even beat of each pair and, when the odd beat arrives, hand on the pair as three 64-bit words
module word_packer
  import mitosis_pkg::*;
#(
  localparam int BEAT_BITS = 8 * PIXEL_BITS,
  localparam int WORD_BITS = 64
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic                      in_odd,
  input  logic [BEAT_BITS-1:0]      in_pixels,
  output logic                      out_valid,
  output logic [2:0][WORD_BITS-1:0] out_words
);

  logic [BEAT_BITS-1:0] even_pixels;
  logic                 even_clk;

  clock_gate u_gate_even (
    .clk(clk),
    .enable(in_valid && !in_odd),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixels <= in_pixels;
  end

  assign out_valid = in_valid && in_odd;
  assign out_words[0] = even_pixels[63:0];
  assign out_words[1] = {in_pixels[31:0], even_pixels[95:64]};
  assign out_words[2] = in_pixels[95:32];

endmodule
