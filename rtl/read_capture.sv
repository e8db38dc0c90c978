// Capture registers right behind the SRAMs, one per bank, each clocked only when its bank was read
module read_capture
  import mitosis_pkg::*;
#(
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic [2:0][5:0][63:0]   alt_read_data,
  input  logic [3:0][63:0]        ref_read_data,
  input  logic [2:0][5:0]         alt_bank_read,
  input  logic [3:0]              ref_bank_read,
  input  logic                    window_read_valid,
  input  logic [1:0]              window_read_group,
  input  logic [2:0]              window_read_rotation,
  input  logic                    window_read_left,
  input  logic                    window_read_right,
  input  logic                    reference_read_valid,
  input  logic [1:0]              reference_read_rotation,
  input  logic                    reference_read_first,
  input  logic                    reference_read_last,
  input  logic                    patch_read_valid,
  input  logic                    patch_read_record,
  input  logic                    patch_read_from_reference,
  input  logic [1:0]              patch_read_group,
  input  logic [2:0]              patch_read_rotation,
  input  logic [DX_CODE_BITS-1:0] patch_read_dx_code,
  input  logic                    patch_read_left,
  input  logic                    patch_read_right,
  input  logic [1:0]              patch_read_exposure,
  output logic [2:0][5:0][63:0]   alt_word,
  output logic [3:0][63:0]        ref_word,
  output logic                    window_valid,
  output logic [1:0]              window_group,
  output logic [2:0]              window_rotation,
  output logic                    window_left,
  output logic                    window_right,
  output logic                    reference_valid,
  output logic [1:0]              reference_rotation,
  output logic                    reference_first,
  output logic                    reference_last,
  output logic                    patch_valid,
  output logic                    patch_record,
  output logic                    patch_from_reference,
  output logic [1:0]              patch_group,
  output logic [2:0]              patch_rotation,
  output logic [DX_CODE_BITS-1:0] patch_dx_code,
  output logic                    patch_left,
  output logic                    patch_right,
  output logic [1:0]              patch_exposure
);

  // bank words
  for (genvar g = 0; g < 3; g++) begin : g_alt_group
    for (genvar b = 0; b < 6; b++) begin : g_bank
      logic clk_bank;
      logic [63:0] word;

      clock_gate gate_bank (.clk, .enable(enable & alt_bank_read[g][b]), .test_enable(scan_en), .gated_clk(clk_bank));

      always_ff @(posedge clk_bank) word <= alt_read_data[g][b];

      assign alt_word[g][b] = word;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_ref_bank
    logic clk_bank;
    logic [63:0] word;

    clock_gate gate_bank (.clk, .enable(enable & ref_bank_read[b]), .test_enable(scan_en), .gated_clk(clk_bank));

    always_ff @(posedge clk_bank) word <= ref_read_data[b];

    assign ref_word[b] = word;
  end

  // read flags and their alignment
  logic clk_flags;

  clock_gate gate_flags (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_flags));

  always_ff @(posedge clk_flags) begin
    if (reset) begin
      window_valid <= 1'b0;
      reference_valid <= 1'b0;
      patch_valid <= 1'b0;
    end else begin
      window_valid <= window_read_valid;
      reference_valid <= reference_read_valid;
      patch_valid <= patch_read_valid;
    end
  end

  always_ff @(posedge clk_flags) begin
    window_group <= window_read_group;
    window_rotation <= window_read_rotation;
    window_left <= window_read_left;
    window_right <= window_read_right;
    reference_rotation <= reference_read_rotation;
    reference_first <= reference_read_first;
    reference_last <= reference_read_last;
    patch_record <= patch_read_record;
    patch_from_reference <= patch_read_from_reference;
    patch_group <= patch_read_group;
    patch_rotation <= patch_read_rotation;
    patch_dx_code <= patch_read_dx_code;
    patch_left <= patch_read_left;
    patch_right <= patch_read_right;
    patch_exposure <= patch_read_exposure;
  end

endmodule
