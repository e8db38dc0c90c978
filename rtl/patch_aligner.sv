// We undo the bank rotation of a patch row read and cut out its 16 pixels: columns 16c+dx .. 16c+dx+15
// of four alternate words, with the stripe edges repeated, or the three reference words as they are.
// A record request carries no read, and we take the record beat from the patch reader instead.
module patch_aligner
  import mitosis_pkg::*;
#(
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic [2:0][5:0][63:0]   alt_word,
  input  logic [3:0][63:0]        ref_word,
  input  logic                    read_valid,
  input  logic                    read_record,
  input  logic                    read_from_reference,
  input  logic [1:0]              read_group,
  input  logic [2:0]              read_rotation,
  input  logic [DX_CODE_BITS-1:0] read_dx_code,
  input  logic                    read_left,
  input  logic                    read_right,
  input  logic [1:0]              read_exposure,
  input  logic [95:0]             record,
  output logic                    patch_valid,
  output logic                    patch_record,
  output logic [1:0]              patch_exposure,
  output logic [191:0]            patch_row
);

  localparam int ROW_PIXELS = 16;
  localparam int DX_BIAS = HORIZONTAL_OFFSETS / 2;

  // Bit of pixel j within the four words that start at clamp(floor((192c + 12dx) / 64), 0, 20), for
  // c = 0, an inner block (c = 1 stands for all) and c = 7
  function automatic int source_bit(int column_class, int dx, int j);
    int block;
    int column;
    int first_word;
    block = (column_class == 0) ? 0 : (column_class == 1) ? 1 : 7;
    column = 16 * block + dx + j;
    if (column < 0) begin
      column = 0;
    end
    if (column > 127) begin
      column = 127;
    end
    first_word = (192 * block + 12 * dx + 64) / 64 - 1;
    if (first_word < 0) begin
      first_word = 0;
    end
    if (first_word > 20) begin
      first_word = 20;
    end
    return PIXEL_BITS * column - 64 * first_word;
  endfunction

  // rotation
  logic [4*64-1:0] alternate;
  logic [3*64-1:0] reference;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] bank;
      bank = 4'(read_rotation) + 4'(k);
      if (bank >= 4'd6) begin
        bank = bank - 4'd6;
      end
      alternate[64*k +: 64] = alt_word[read_group][bank[2:0]];
    end
    for (int k = 0; k < 3; k++) begin
      reference[64*k +: 64] = ref_word[read_rotation[1:0] + 2'(k)];
    end
  end

  // pixel selection
  logic [1:0] column_class;
  logic [ROW_PIXELS*PIXEL_BITS-1:0] pixels;

  assign column_class = read_left ? 2'd0 : read_right ? 2'd2 : 2'd1;

  for (genvar j = 0; j < ROW_PIXELS; j++) begin : g_pixel
    logic [2:0][HORIZONTAL_OFFSETS-1:0][PIXEL_BITS-1:0] candidate;

    for (genvar c = 0; c < 3; c++) begin : g_class
      for (genvar h = 0; h < HORIZONTAL_OFFSETS; h++) begin : g_dx
        assign candidate[c][h] = alternate[source_bit(c, h - DX_BIAS, j) +: PIXEL_BITS];
      end
    end

    assign pixels[PIXEL_BITS*j +: PIXEL_BITS] = read_from_reference ? reference[PIXEL_BITS*j +: PIXEL_BITS]
                                                                    : candidate[column_class][read_dx_code];
  end

  logic clk_flags;
  logic clk_row;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));
  clock_gate gate_row (.clk, .enable(enable & read_valid), .test_enable(scan_en), .gated_clk(clk_row));

  always_ff @(posedge clk_flags) begin
    if (reset) begin
      patch_valid <= 1'b0;
    end else begin
      patch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_row) begin
    patch_record <= read_record;
    patch_exposure <= read_exposure;
    patch_row <= read_record ? {96'b0, record} : pixels;
  end

endmodule
