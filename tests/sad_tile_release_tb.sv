// Retimed tile against the release tile, port for port, under random rows, stalls and resets
module sad_tile_release_tb;
  import mitosis_pkg::*;

  localparam int WINDOW_BITS = PIXEL_BITS * WINDOW_PIXELS;
  localparam int ROW_BITS = PIXEL_BITS * 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stage_en = 1'b1;
  logic [WINDOW_BITS-1:0] win_row = '0;
  logic win_valid = 1'b0;
  logic [ROW_BITS-1:0] ref_in_row = '0;
  logic ref_in_valid = 1'b0;
  logic ref_in_first = 1'b0;
  logic ref_in_last = 1'b0;

  // outputs of both designs, release first
  logic [ROW_BITS-1:0] ref_out_row [2];
  logic ref_out_valid [2];
  logic ref_out_first [2];
  logic ref_out_last [2];
  logic result_valid [2];
  logic [19:0] result_sad [2];
  logic [3:0] result_offset [2];
  logic [3:0] scan_out [2];

  sad_tile_release release_tile (
    .clk, .rst_n, .stage_en, .win_row, .win_valid, .ref_in_row, .ref_in_valid, .ref_in_first, .ref_in_last,
    .ref_out_row(ref_out_row[0]), .ref_out_valid(ref_out_valid[0]), .ref_out_first(ref_out_first[0]),
    .ref_out_last(ref_out_last[0]), .result_valid(result_valid[0]), .result_sad(result_sad[0]),
    .result_offset(result_offset[0]), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out[0])
  );

  sad_tile tile (
    .clk, .rst_n, .stage_en, .win_row, .win_valid, .ref_in_row, .ref_in_valid, .ref_in_first, .ref_in_last,
    .ref_out_row(ref_out_row[1]), .ref_out_valid(ref_out_valid[1]), .ref_out_first(ref_out_first[1]),
    .ref_out_last(ref_out_last[1]), .result_valid(result_valid[1]), .result_sad(result_sad[1]),
    .result_offset(result_offset[1]), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out[1])
  );

  always #5 clk = !clk;

  // pixels near the ends and equal pairs are where the absolute difference can go wrong
  function automatic logic [PIXEL_BITS-1:0] pixel(int choice);
    case (choice % 5)
      0: return '0;
      1: return '1;
      2: return PIXEL_BITS'(2048);
      default: return PIXEL_BITS'($urandom);
    endcase
  endfunction

  int cycles = 20000;
  int seed = 1;
  int mismatches = 0;
  int results = 0;
  int known_results = 0;
  int resets = 0;
  int row_in_block = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // reset for the first ten cycles, then now and then for a few
      if (cycle < 10) begin
        rst_n = 1'b0;
      end else if (rst_n && $urandom_range(0, 399) == 0) begin
        rst_n = 1'b0;
        resets++;
      end else if (!rst_n && $urandom_range(0, 2) == 0) begin
        rst_n = 1'b1;
      end

      stage_en = $urandom_range(0, 9) != 0;

      // rows in blocks of up to 16, with a stray first or last now and then
      ref_in_valid = $urandom_range(0, 2) != 0;
      ref_in_first = ref_in_valid && (row_in_block == 0 || $urandom_range(0, 99) == 0);
      ref_in_last = ref_in_valid && (row_in_block == 15 || $urandom_range(0, 49) == 0);
      if (ref_in_valid) row_in_block = ref_in_last ? 0 : row_in_block + 1;
      if (!ref_in_valid && $urandom_range(0, 3) == 0) begin
        ref_in_first = $urandom_range(0, 1);
        ref_in_last = $urandom_range(0, 1);
      end
      for (int i = 0; i < 16; i++) ref_in_row[PIXEL_BITS*i +: PIXEL_BITS] = pixel($urandom_range(0, 9));
      win_valid = $urandom_range(0, 1);
      for (int i = 0; i < WINDOW_PIXELS; i++) begin
        win_row[PIXEL_BITS*i +: PIXEL_BITS] = $urandom_range(0, 3) == 0 ? ref_in_row[PIXEL_BITS*(i%16) +: PIXEL_BITS]
                                                                      : pixel($urandom_range(0, 9));
      end

      // compare every output just before the next edge
      if ({ref_out_row[0], ref_out_valid[0], ref_out_first[0], ref_out_last[0], result_valid[0], result_sad[0],
           result_offset[0], scan_out[0]} !==
          {ref_out_row[1], ref_out_valid[1], ref_out_first[1], ref_out_last[1], result_valid[1], result_sad[1],
           result_offset[1], scan_out[1]}) begin
        if (mismatches < 10) begin
          $display("cycle %0d: release valid %b sad %h offset %h, retimed valid %b sad %h offset %h", cycle,
                   result_valid[0], result_sad[0], result_offset[0], result_valid[1], result_sad[1], result_offset[1]);
        end
        mismatches++;
      end
      if (result_valid[0] === 1'b1 && stage_en) begin
        results++;
        if (!$isunknown(result_sad[0])) known_results++;
      end
    end

    $display("cycles %0d, resets %0d, results %0d (%0d known), mismatches %0d", cycles, resets, results,
             known_results, mismatches);
    if (mismatches == 0 && known_results > 50) $display("RETIMING PASS");
    else $display("RETIMING FAIL");
    $finish;
  end

endmodule
