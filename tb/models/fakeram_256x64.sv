`timescale 1ns/1ps

// Simulation model of the kit's 256x64 single-port SRAM
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] words [0:255];

  // An unknown address or write enable spoils the whole array, so a design
  // that enables the macro with undriven controls fails in four-state runs.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        for (int index = 0; index < 256; index++) begin
          words[index] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          words[addr_in] <= wd_in;
        end
        rd_out <= words[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
