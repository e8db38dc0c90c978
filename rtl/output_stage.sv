// Output register, on the free-running clock and AXI4-Stream: a beat holds until the sink takes it.
// The raw rst_n clears m_axis_tvalid at once, and it stays low until the whole engine has left reset.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [98:0] fifo_beat,
  output logic        fifo_read,
  output logic [95:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic clear;
  logic clk_beat;

  assign clear = !rst_n || reset;
  assign fifo_read = fifo_valid && (!m_axis_tvalid || m_axis_tready) && !clear;

  // The sideband is reset with the valid so that no control output is
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (clear) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= fifo_valid;
      if (fifo_valid) begin
        m_axis_tlast <= fifo_beat[96];
        m_axis_tuser <= fifo_beat[98:97];
      end
    end
  end

  clock_gate gate_beat (.clk, .enable(fifo_read), .test_enable(scan_en), .gated_clk(clk_beat));

  always_ff @(posedge clk_beat) begin
    m_axis_tdata <= fifo_beat[95:0];
  end

endmodule
