// Release 1.0's SRAM bank behind the present bank's ports; test_enable is left unread
module sram_256x64_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  sram_256x64 u_bank (
    .clk(clk),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
