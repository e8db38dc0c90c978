// A low m_axis_tready freezes the read side through four register levels. The port register (L1) feeds
// the spine (L2), which drives every tile and the top's L3 twins, and each L3 twin feeds local L4 copies
// that sit next to their clock gates. L3 and L4 are forced to one during reset so that the reset reaches
// the registers behind the gates while the sink holds m_axis_tready low.
module stall_enable #(
  parameter int ISSUE_COPIES = 2,
  parameter int LOCAL_COPIES = 7
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    m_axis_tready,
  output logic                    spine_enable,
  output logic [ISSUE_COPIES-1:0] issue_enable,
  output logic [LOCAL_COPIES-1:0] local_enable
);

  logic port_ready;
  logic fanout_enable;

  // L1 and L2
  always_ff @(posedge clk) begin
    port_ready <= m_axis_tready;
    spine_enable <= port_ready;
  end

  // L3 twins
  always_ff @(posedge clk) begin
    issue_enable <= {ISSUE_COPIES{spine_enable | reset}};
    fanout_enable <= spine_enable | reset;
  end

  // L4 copies
  always_ff @(posedge clk) local_enable <= {LOCAL_COPIES{fanout_enable | reset}};

endmodule
