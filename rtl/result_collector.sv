// The eight results of a pass leave the tiles one cycle apart, tile 0 first, and tile k holds the
// vertical offset k - 4. We keep the first result of a pass and take a later one only when its SAD is
// strictly lower, so the lower vertical offset wins a tie. Passes come in threes, one per alternate,
// and the third one completes the block.
module result_collector
  import mitosis_pkg::*;
#(
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic [7:0]                   result_valid,
  input  logic [7:0][19:0]             result_sad,
  input  logic [7:0][3:0]              result_offset,
  output logic                         block_valid,
  output logic [2:0][19:0]             best_sad,
  output logic [2:0][DX_CODE_BITS-1:0] best_dx_code,
  output logic [2:0][2:0]              best_dy_code
);

  // result of the tile that reports
  logic any_valid;
  logic [2:0] tile_of_result;
  logic [19:0] sad_of_result;
  logic [DX_CODE_BITS-1:0] offset_of_result;

  always_comb begin
    any_valid = |result_valid;
    tile_of_result = '0;
    sad_of_result = '0;
    offset_of_result = '0;
    for (int k = 0; k < 8; k++) begin
      if (result_valid[k]) begin
        tile_of_result = tile_of_result | 3'(k);
      end
      sad_of_result = sad_of_result | (result_sad[k] & {20{result_valid[k]}});
      offset_of_result = offset_of_result | (result_offset[k][DX_CODE_BITS-1:0] & {DX_CODE_BITS{result_valid[k]}});
    end
  end

  logic clk_flags;
  logic clk_input;
  logic clk_running;
  logic clk_result;
  logic input_valid;
  logic [2:0] input_tile;
  logic [19:0] input_sad;
  logic [DX_CODE_BITS-1:0] input_offset;
  logic pass_done;
  logic [1:0] pass;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));
  clock_gate gate_input (.clk, .enable(enable & any_valid), .test_enable(scan_en), .gated_clk(clk_input));
  clock_gate gate_running (.clk, .enable(enable & input_valid), .test_enable(scan_en), .gated_clk(clk_running));
  clock_gate gate_result (.clk, .enable(enable & pass_done), .test_enable(scan_en), .gated_clk(clk_result));

  // input register
  always_ff @(posedge clk_input) begin
    input_tile <= tile_of_result;
    input_sad <= sad_of_result;
    input_offset <= offset_of_result;
  end

  // pass count
  always_ff @(posedge clk_flags) begin
    if (reset) begin
      input_valid <= 1'b0;
      pass_done <= 1'b0;
      pass <= '0;
      block_valid <= 1'b0;
    end else begin
      input_valid <= any_valid;
      pass_done <= input_valid && (input_tile == 3'd7);
      if (pass_done) begin
        pass <= (pass == 2'd2) ? 2'd0 : pass + 2'd1;
      end
      block_valid <= pass_done && (pass == 2'd2);
    end
  end

  // best of the pass so far
  logic [19:0] running_sad;
  logic [DX_CODE_BITS-1:0] running_dx_code;
  logic [2:0] running_dy_code;

  always_ff @(posedge clk_running) begin
    if (input_tile == 3'd0 || input_sad < running_sad) begin
      running_sad <= input_sad;
      running_dx_code <= input_offset;
      running_dy_code <= input_tile;
    end
  end

  // best of each alternate
  always_ff @(posedge clk_result) begin
    best_sad[pass] <= running_sad;
    best_dx_code[pass] <= running_dx_code;
    best_dy_code[pass] <= running_dy_code;
  end

endmodule
