// Reference aligner: the three words of the block's columns, in column order
module reference_aligner (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [3:0][63:0] ref_word,
  input  logic             read_valid,
  input  logic [1:0]       read_rotation,
  input  logic             read_first,
  input  logic             read_last,
  output logic             reference_valid,
  output logic             reference_first,
  output logic             reference_last,
  output logic [191:0]     reference_row
);

  logic [2:0][63:0] word;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word[k] = ref_word[read_rotation + 2'(k)];
    end
  end

  logic clk_flags;
  logic clk_row;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));
  clock_gate gate_row (.clk, .enable(enable & read_valid), .test_enable(scan_en), .gated_clk(clk_row));

  always_ff @(posedge clk_flags) begin
    if (reset) begin
      reference_valid <= 1'b0;
      reference_first <= 1'b0;
      reference_last <= 1'b0;
    end else begin
      reference_valid <= read_valid;
      reference_first <= read_valid && read_first;
      reference_last <= read_valid && read_last;
    end
  end

  always_ff @(posedge clk_row) reference_row <= word;

endmodule
