// The SRAM bank's ports, for proofs that keep the bank a black box. Release 1.0's line buffer
// leaves test_enable open, and the default holds it low there as scan_en does in the present one.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable = 1'b0,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
