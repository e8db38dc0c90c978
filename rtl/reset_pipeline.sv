// Reset distribution: port register, spine register for the tiles, and a top copy of the tiles' stage
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic tile_rst_n,
  output logic reset
);

  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    tile_rst_n <= port_rst_n;
    reset <= !tile_rst_n;
  end

endmodule
