// We take the per-axis medians of the three best vectors and accept an alternate when its SAD is within
// its threshold and each of its vector components lies within one of the median. The vectors are offset
// codes (dy + 4 and dx + floor(H/2)), which keeps the medians and the differences unsigned.
module consensus
  import mitosis_pkg::*;
#(
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS),
  localparam int DY_CODE_BITS = 3,
  localparam int CODE_BITS = (DX_CODE_BITS > DY_CODE_BITS) ? DX_CODE_BITS : DY_CODE_BITS
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         block_valid,
  input  logic [2:0][19:0]             best_sad,
  input  logic [2:0][DX_CODE_BITS-1:0] best_dx_code,
  input  logic [2:0][2:0]              best_dy_code,
  input  logic [2:0][19:0]             threshold,
  output logic                         descriptor_valid,
  output logic [2:0][19:0]             descriptor_sad,
  output logic [2:0][DX_CODE_BITS-1:0] descriptor_dx_code,
  output logic [2:0][2:0]              descriptor_dy_code,
  output logic [2:0]                   descriptor_accept
);

  function automatic logic [CODE_BITS-1:0] median(logic [CODE_BITS-1:0] a, logic [CODE_BITS-1:0] b,
                                                   logic [CODE_BITS-1:0] c);
    logic [CODE_BITS-1:0] low;
    logic [CODE_BITS-1:0] high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low) begin
      return low;
    end else if (c > high) begin
      return high;
    end else begin
      return c;
    end
  endfunction

  function automatic logic near(logic [CODE_BITS-1:0] a, logic [CODE_BITS-1:0] b);
    return (a > b) ? (a - b <= CODE_BITS'(1)) : (b - a <= CODE_BITS'(1));
  endfunction

  // medians and thresholds
  logic clk_flags;
  logic clk_stage;
  logic [DX_CODE_BITS-1:0] median_dx;
  logic [DY_CODE_BITS-1:0] median_dy;
  logic [2:0] within_threshold;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));
  clock_gate gate_stage (.clk, .enable(enable & block_valid), .test_enable(scan_en), .gated_clk(clk_stage));

  always_ff @(posedge clk_flags) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= block_valid;
    end
  end

  always_ff @(posedge clk_stage) begin
    median_dx <= DX_CODE_BITS'(median(CODE_BITS'(best_dx_code[0]), CODE_BITS'(best_dx_code[1]),
                                      CODE_BITS'(best_dx_code[2])));
    median_dy <= DY_CODE_BITS'(median(CODE_BITS'(best_dy_code[0]), CODE_BITS'(best_dy_code[1]),
                                      CODE_BITS'(best_dy_code[2])));
    for (int a = 0; a < 3; a++) begin
      within_threshold[a] <= best_sad[a] <= threshold[a];
    end
    descriptor_sad <= best_sad;
    descriptor_dx_code <= best_dx_code;
    descriptor_dy_code <= best_dy_code;
  end

  // vector test
  for (genvar a = 0; a < 3; a++) begin : g_accept
    assign descriptor_accept[a] = within_threshold[a]
                                && near(CODE_BITS'(descriptor_dx_code[a]), CODE_BITS'(median_dx))
                                && near(CODE_BITS'(descriptor_dy_code[a]), CODE_BITS'(median_dy));
  end

endmodule
