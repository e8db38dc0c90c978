`timescale 1ns/1ps

// Clock and port monitor of one SRAM macro for the scan load bench
module sram_scan_probe #(
  parameter string NAME = "",
  parameter int INDEX = 0,
  parameter realtime HALF_PERIOD = 5.0
) (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] rd_out,
  input logic        scan_en,
  input logic        capture,
  input logic        sample,
  input logic        check
);

  int shift_edges = 0;
  int capture_edges = 0;
  int unknown_levels = 0;
  int glitches = 0;
  logic held_ce;
  logic held_we;
  logic [7:0] held_address;
  logic [63:0] expected;
  logic [63:0] read_word;
  bit failed;
  bit read_passed;

  // Every address of every macro holds a different word, so a read of the
  // wrong address or the wrong macro cannot match.
  function automatic logic [63:0] stored_word(int address);
    logic [47:0] mix;
    mix = 48'(INDEX * 256 + address) * 48'h9E37_79B9_7F4B;
    return {8'(INDEX), 8'(address), mix};
  endfunction

  // edges
  // posedge also fires on 0 to x and x to 1, so an unknown clock counts as an edge.
  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      shift_edges++;
    end
    if (capture) begin
      capture_edges++;
    end
  end

  // pulse widths
  realtime last_change = 0.0;
  logic last_level = 1'bx;

  always @(clk) begin
    if ($isunknown(clk) && $realtime > 0.0) begin
      unknown_levels++;
    end
    if (!$isunknown(last_level) && $realtime - last_change < HALF_PERIOD) begin
      glitches++;
    end
    last_level = clk;
    last_change = $realtime;
  end

  // capture
  always @(posedge sample) begin
    held_ce = ce_in;
    held_we = we_in;
    held_address = addr_in;
    expected = stored_word(addr_in);
  end

  always @(posedge check) begin
    read_word = rd_out;
  end

  task automatic report();
    string verdict;
    read_passed = 1'b0;
    if ($isunknown(held_ce) || (held_ce && ($isunknown(held_we) || $isunknown(held_address)))) begin
      verdict = "FAIL unknown enable, write enable or address";
    end else if (capture_edges != int'(held_ce)) begin
      verdict = $sformatf("FAIL %0d edges in the capture cycle, %0d wanted", capture_edges, int'(held_ce));
    end else if (held_ce && !held_we) begin
      read_passed = read_word === expected;
      verdict = $sformatf("%sread 0x%02h: rd_out %h, word %h, %s", read_passed ? "" : "FAIL ", held_address,
                          read_word, expected, read_passed ? "equal" : "different");
    end else if (held_ce) begin
      verdict = $sformatf("write 0x%02h", held_address);
    end else begin
      verdict = "idle";
    end
    failed = shift_edges != 0 || unknown_levels != 0 || glitches != 0 || verdict.substr(0, 3) == "FAIL";
    $display("sram %s shift_edges %0d capture_edges %0d unknown %0d glitches %0d ce %b we %b: %s", NAME,
             shift_edges, capture_edges, unknown_levels, glitches, held_ce, held_we, verdict);
  endtask

endmodule
