// Release 1.0's rtl/write_queue.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// We hold the words waiting for one SRAM bank, first in first out, and write the head word in every cycle
// that the read side leaves the bank alone. Each entry has its own clock gate, so only the entry being
// filled is clocked.
module write_queue #(
  parameter int DEPTH = 4,
  parameter int DATA_BITS = 64,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [DATA_BITS-1:0] push_data,
  input  logic                 busy,
  output logic                 write,
  output logic [DATA_BITS-1:0] write_data
);

  logic [DEPTH-1:0][DATA_BITS-1:0] entry_data;
  logic [POINTER_BITS-1:0]         push_pointer;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [COUNT_BITS-1:0]           count;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic                 entry_clk;
    logic [DATA_BITS-1:0] stored_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && push_pointer == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
    end

    assign entry_data[i] = stored_data;
  end

  // head
  assign write = count != 0 && !busy;
  assign write_data = entry_data[write_pointer];

  // pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      push_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : push_pointer + 1'b1;
      end
      if (write) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(write);
    end
  end

endmodule
