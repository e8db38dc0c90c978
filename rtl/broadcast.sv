// Window row to all eight tiles and the reference row into the head of the chain, in the same stage
module broadcast
  import mitosis_pkg::*;
#(
  localparam int WINDOW_BITS = PIXEL_BITS * WINDOW_PIXELS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   window_valid,
  input  logic [WINDOW_BITS-1:0] window_row,
  input  logic                   reference_valid,
  input  logic                   reference_first,
  input  logic                   reference_last,
  input  logic [191:0]           reference_row,
  output logic                   win_valid,
  output logic [WINDOW_BITS-1:0] win_row,
  output logic                   ref_valid,
  output logic                   ref_first,
  output logic                   ref_last,
  output logic [191:0]           ref_row
);

  logic clk_flags;
  logic clk_window;
  logic clk_reference;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));
  clock_gate gate_window (.clk, .enable(enable & window_valid), .test_enable(scan_en), .gated_clk(clk_window));
  clock_gate gate_reference (.clk, .enable(enable & reference_valid), .test_enable(scan_en), .gated_clk(clk_reference));

  always_ff @(posedge clk_flags) begin
    if (reset) begin
      win_valid <= 1'b0;
      ref_valid <= 1'b0;
      ref_first <= 1'b0;
      ref_last <= 1'b0;
    end else begin
      win_valid <= window_valid;
      ref_valid <= reference_valid;
      ref_first <= reference_first;
      ref_last <= reference_last;
    end
  end

  always_ff @(posedge clk_window) win_row <= window_row;

  always_ff @(posedge clk_reference) ref_row <= reference_row;

endmodule
