// Small queue between the two enable levels. Its pointers are not gated, so the producer pushes on its
// own enable and the consumer pops on its own, and the count can be read from either side.
module event_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH) + 1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic                    valid,
  output logic [WIDTH-1:0]        head,
  output logic [POINTER_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic clk_storage;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
    end
  end

  clock_gate gate_storage (.clk, .enable(push), .test_enable(scan_en), .gated_clk(clk_storage));

  always_ff @(posedge clk_storage) storage[write_pointer[POINTER_BITS-2:0]] <= push_data;

  assign count = write_pointer - read_pointer;
  assign valid = (count != '0);
  assign head = storage[read_pointer[POINTER_BITS-2:0]];

endmodule
