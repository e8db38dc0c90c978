`timescale 1ns/1ps

// Reset from an unknown start: every register begins at X, rst_n is held low for
// the minimum of eight cycles with m_axis_tready low, and then the control outputs
// must stay known while the sink toggles m_axis_tready and the source sends beats.
module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [95:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  wire  [95:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire  [39:0] scan_out;

  mitosis_hdr dut (
    .clk,
    .rst_n,
    .s_axis_tdata,
    .s_axis_tuser,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tuser,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out
  );

  always #0.5 clk = !clk;

  int errors = 0;
  int unknown_cycles = 0;
  int cycle;
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned next_random(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic report(string what);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, what);
  endtask

  initial begin
    rst_n = 1'b0;
    m_axis_tready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;

    // reset, with the sink stalled
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        report($sformatf("in reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
    rst_n = 1'b1;

    // run: every control output known at every edge
    for (cycle = RESET_CYCLES; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        unknown_cycles++;
        report($sformatf("unknown control: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b",
                         s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      end
      state = next_random(state);
      m_axis_tready = state[0] | state[1];
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid = state[4];
        s_axis_tdata = {3{state}};
        s_axis_tuser = {2'b00, state[9:8]};
        s_axis_tlast = state[12];
      end
    end

    $display("reset_x: %0d cycles after reset, %0d with an unknown control output, %0d errors",
             RUN_CYCLES, unknown_cycles, errors);
    if (errors != 0) $error("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  end

endmodule
