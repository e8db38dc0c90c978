// Release 1.0's rtl/sad_tile.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// We match each 16-pixel reference row against the window row at every horizontal offset, add up the
// absolute differences over the rows of a block and report the offset with the smallest sum, the lower
// offset on a tie. Reference rows also pass on to the next tile through the chain register, one cycle per hop.
// A stall freezes every stage through its clock gates, so we register the stage enable twice here and
// force both levels to one during reset, which lets the reset reach the flags behind the gates.
module sad_tile
  import mitosis_pkg::PIXEL_BITS;
#(
  parameter int HORIZONTAL_OFFSETS = mitosis_pkg::HORIZONTAL_OFFSETS,
  localparam int BLOCK_WIDTH = 16,
  localparam int WINDOW_BITS = PIXEL_BITS * (BLOCK_WIDTH - 1 + HORIZONTAL_OFFSETS),
  localparam int ROW_BITS = PIXEL_BITS * BLOCK_WIDTH,
  localparam int SAD_BITS = 20,
  localparam int OFFSET_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stage_en,
  input  logic [WINDOW_BITS-1:0] win_row,
  input  logic                   win_valid,
  input  logic [ROW_BITS-1:0]    ref_in_row,
  input  logic                   ref_in_valid,
  input  logic                   ref_in_first,
  input  logic                   ref_in_last,
  output logic [ROW_BITS-1:0]    ref_out_row,
  output logic                   ref_out_valid,
  output logic                   ref_out_first,
  output logic                   ref_out_last,
  output logic                   result_valid,
  output logic [SAD_BITS-1:0]    result_sad,
  output logic [OFFSET_BITS-1:0] result_offset,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int CANDIDATES = HORIZONTAL_OFFSETS;
  localparam int PARTIAL_BITS = PIXEL_BITS + 2;
  localparam int ROW_SAD_BITS = PIXEL_BITS + 4;
  localparam int GROUPS = (CANDIDATES + 3) / 4;

  typedef struct packed {
    logic [SAD_BITS-1:0]    sad;
    logic [OFFSET_BITS-1:0] offset;
  } candidate_t;

  function automatic logic [PIXEL_BITS-1:0] absolute_difference(logic [PIXEL_BITS-1:0] a, logic [PIXEL_BITS-1:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // the earlier candidate wins a tie
  function automatic candidate_t smaller(candidate_t earlier, candidate_t later);
    return (later.sad < earlier.sad) ? later : earlier;
  endfunction

  function automatic candidate_t smallest_of_four(candidate_t [3:0] quad);
    return smaller(smaller(quad[0], quad[1]), smaller(quad[2], quad[3]));
  endfunction

  assign scan_out = '0;

  // reset and stage enable
  logic rst_n_q;
  logic in_reset;
  logic enable_l3;
  logic enable_front;
  logic enable_sum;
  logic enable_min;

  always_ff @(posedge clk) rst_n_q <= rst_n;

  assign in_reset = !rst_n_q;

  always_ff @(posedge clk) enable_l3 <= stage_en | in_reset;

  always_ff @(posedge clk) begin
    enable_front <= enable_l3 | in_reset;
    enable_sum <= enable_l3 | in_reset;
    enable_min <= enable_l3 | in_reset;
  end

  // clock gates
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_done;
  logic s5_done;
  logic s6_done;
  logic clk_front_flags;
  logic clk_window;
  logic clk_chain;
  logic clk_difference;
  logic clk_sum_flags;
  logic clk_partial;
  logic clk_row_sad;
  logic clk_accumulator;
  logic clk_min_flags;
  logic clk_group_min;
  logic clk_final_min;
  logic clk_result;

  clock_gate gate_front_flags (.clk, .enable(enable_front), .test_enable(scan_en), .gated_clk(clk_front_flags));
  clock_gate gate_window (.clk, .enable(enable_front & win_valid), .test_enable(scan_en), .gated_clk(clk_window));
  clock_gate gate_chain (.clk, .enable(enable_front & ref_in_valid), .test_enable(scan_en), .gated_clk(clk_chain));
  clock_gate gate_difference (.clk, .enable(enable_front & ref_out_valid), .test_enable(scan_en), .gated_clk(clk_difference));

  clock_gate gate_sum_flags (.clk, .enable(enable_sum), .test_enable(scan_en), .gated_clk(clk_sum_flags));
  clock_gate gate_partial (.clk, .enable(enable_sum & s1_valid), .test_enable(scan_en), .gated_clk(clk_partial));
  clock_gate gate_row_sad (.clk, .enable(enable_sum & s2_valid), .test_enable(scan_en), .gated_clk(clk_row_sad));
  clock_gate gate_accumulator (.clk, .enable(enable_sum & s3_valid), .test_enable(scan_en), .gated_clk(clk_accumulator));

  clock_gate gate_min_flags (.clk, .enable(enable_min), .test_enable(scan_en), .gated_clk(clk_min_flags));
  clock_gate gate_group_min (.clk, .enable(enable_min & s4_done), .test_enable(scan_en), .gated_clk(clk_group_min));
  clock_gate gate_final_min (.clk, .enable(enable_min & s5_done), .test_enable(scan_en), .gated_clk(clk_final_min));
  clock_gate gate_result (.clk, .enable(enable_min & s6_done), .test_enable(scan_en), .gated_clk(clk_result));

  // S0 window and chain registers
  logic [WINDOW_BITS-1:0] window_row;

  always_ff @(posedge clk_window) window_row <= win_row;

  always_ff @(posedge clk_chain) ref_out_row <= ref_in_row;

  // S0 and S1 flags
  logic s1_first;
  logic s1_last;

  always_ff @(posedge clk_front_flags) begin
    if (in_reset) begin
      ref_out_valid <= 1'b0;
      ref_out_first <= 1'b0;
      ref_out_last <= 1'b0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      ref_out_valid <= ref_in_valid;
      ref_out_first <= ref_in_first;
      ref_out_last <= ref_in_last;
      s1_valid <= ref_out_valid;
      s1_first <= ref_out_first;
      s1_last <= ref_out_last;
    end
  end

  // S1 absolute differences
  logic [CANDIDATES-1:0][BLOCK_WIDTH-1:0][PIXEL_BITS-1:0] difference;

  always_ff @(posedge clk_difference) begin
    for (int h = 0; h < CANDIDATES; h++) begin
      for (int j = 0; j < BLOCK_WIDTH; j++) begin
        difference[h][j] <= absolute_difference(ref_out_row[PIXEL_BITS*j +: PIXEL_BITS], window_row[PIXEL_BITS*(j+h) +: PIXEL_BITS]);
      end
    end
  end

  // S2 to S4 flags
  logic s2_first;
  logic s2_last;
  logic s3_first;
  logic s3_last;

  always_ff @(posedge clk_sum_flags) begin
    if (in_reset) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s4_done <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s4_done <= s3_valid & s3_last;
    end
  end

  // S2 partial sums of four
  logic [CANDIDATES-1:0][3:0][PARTIAL_BITS-1:0] partial_sum;

  always_ff @(posedge clk_partial) begin
    for (int h = 0; h < CANDIDATES; h++) begin
      for (int k = 0; k < 4; k++) begin
        partial_sum[h][k] <= PARTIAL_BITS'(difference[h][4*k]) + PARTIAL_BITS'(difference[h][4*k+1])
                           + PARTIAL_BITS'(difference[h][4*k+2]) + PARTIAL_BITS'(difference[h][4*k+3]);
      end
    end
  end

  // S3 row sums
  logic [CANDIDATES-1:0][ROW_SAD_BITS-1:0] row_sad;

  always_ff @(posedge clk_row_sad) begin
    for (int h = 0; h < CANDIDATES; h++) begin
      row_sad[h] <= ROW_SAD_BITS'(partial_sum[h][0]) + ROW_SAD_BITS'(partial_sum[h][1])
                  + ROW_SAD_BITS'(partial_sum[h][2]) + ROW_SAD_BITS'(partial_sum[h][3]);
    end
  end

  // S4 block accumulators
  logic [CANDIDATES-1:0][SAD_BITS-1:0] accumulator;

  always_ff @(posedge clk_accumulator) begin
    for (int h = 0; h < CANDIDATES; h++) begin
      accumulator[h] <= (s3_first ? '0 : accumulator[h]) + SAD_BITS'(row_sad[h]);
    end
  end

  // S5 to S7 flags
  always_ff @(posedge clk_min_flags) begin
    if (in_reset) begin
      s5_done <= 1'b0;
      s6_done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      s5_done <= s4_done;
      s6_done <= s5_done;
      result_valid <= s6_done;
    end
  end

  // Spare entries carry the largest code, which is above any block SAD (16 x 16 x 4095), so they never win.
  candidate_t [4*GROUPS-1:0] entry;

  for (genvar i = 0; i < 4 * GROUPS; i++) begin : g_entry
    if (i < CANDIDATES) begin : g_used
      assign entry[i] = '{sad: accumulator[i], offset: OFFSET_BITS'(i)};
    end else begin : g_spare
      assign entry[i] = '{sad: '1, offset: OFFSET_BITS'(i)};
    end
  end

  // S5 minimum of each group of four
  candidate_t [GROUPS-1:0] group_min;

  always_ff @(posedge clk_group_min) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_min[g] <= smallest_of_four(entry[4*g +: 4]);
    end
  end

  // S6 minimum over the groups
  candidate_t [3:0] group_entry;
  candidate_t final_min;

  for (genvar g = 0; g < 4; g++) begin : g_group
    if (g < GROUPS) begin : g_used
      assign group_entry[g] = group_min[g];
    end else begin : g_spare
      assign group_entry[g] = '{sad: '1, offset: '0};
    end
  end

  always_ff @(posedge clk_final_min) final_min <= smallest_of_four(group_entry);

  // S7 result, seven enabled cycles after the chain register holds the last row
  always_ff @(posedge clk_result) begin
    result_sad <= final_min.sad;
    result_offset <= final_min.offset;
  end

endmodule
