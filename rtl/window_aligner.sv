// We undo the bank rotation of the five window words and cut out the 15 + H pixels of columns
// 16c - floor(H/2) onwards, one for each horizontal offset of the tiles. Columns outside the stripe
// repeat column 0 or column 127.
module window_aligner
  import mitosis_pkg::*;
#(
  localparam int WINDOW_BITS = PIXEL_BITS * WINDOW_PIXELS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [2:0][5:0][63:0]  alt_word,
  input  logic                   read_valid,
  input  logic [1:0]             read_group,
  input  logic [2:0]             read_rotation,
  input  logic                   read_left,
  input  logic                   read_right,
  output logic                   window_valid,
  output logic [WINDOW_BITS-1:0] window_row
);

  localparam int WORD_BITS = 64;
  localparam int ROW_WORDS = 24;
  localparam int WINDOW_WORDS = 5;
  localparam int DX_BIAS = HORIZONTAL_OFFSETS / 2;

  // Bit of pixel j of the window within the five words, for c = 0, an inner block (c = 1 stands for
  // all) and c = 7. The words start at the one that holds the window's first column, kept inside the row.
  function automatic int source_bit(int column_class, int j);
    int block;
    int first_column;
    int first_word;
    int column;
    block = (column_class == 0) ? 0 : (column_class == 1) ? 1 : 7;
    first_column = 16 * block - DX_BIAS;
    first_word = (PIXEL_BITS * first_column + WORD_BITS * ROW_WORDS) / WORD_BITS - ROW_WORDS;
    if (first_word < 0) begin
      first_word = 0;
    end
    if (first_word > ROW_WORDS - WINDOW_WORDS) begin
      first_word = ROW_WORDS - WINDOW_WORDS;
    end
    column = first_column + j;
    if (column < 0) begin
      column = 0;
    end
    if (column > 127) begin
      column = 127;
    end
    return PIXEL_BITS * column - WORD_BITS * first_word;
  endfunction

  // rotation
  logic [WINDOW_WORDS*WORD_BITS-1:0] word;

  always_comb begin
    for (int k = 0; k < WINDOW_WORDS; k++) begin
      logic [3:0] bank;
      bank = 4'(read_rotation) + 4'(k);
      if (bank >= 4'd6) begin
        bank = bank - 4'd6;
      end
      word[WORD_BITS*k +: WORD_BITS] = alt_word[read_group][bank[2:0]];
    end
  end

  // pixel selection
  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0] pixel;

  for (genvar j = 0; j < WINDOW_PIXELS; j++) begin : g_pixel
    always_comb begin
      if (read_left) begin
        pixel[j] = word[source_bit(0, j) +: PIXEL_BITS];
      end else if (read_right) begin
        pixel[j] = word[source_bit(2, j) +: PIXEL_BITS];
      end else begin
        pixel[j] = word[source_bit(1, j) +: PIXEL_BITS];
      end
    end
  end

  logic clk_flags;
  logic clk_row;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));
  clock_gate gate_row (.clk, .enable(enable & read_valid), .test_enable(scan_en), .gated_clk(clk_row));

  always_ff @(posedge clk_flags) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_row) window_row <= pixel;

endmodule
