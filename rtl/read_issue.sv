// We turn the search request and the patch request into per-bank SRAM enables and addresses. The search
// has the groups it asks for, and the patch request is granted only when its group is free. A word of
// slot s sits in bank (w + s) mod 6 at 4s + w/6 of an alternate, or in bank (w + s) mod 4 at 6s + w/4 of
// the reference. The bank registers drive the SRAMs in the next cycle, ANDed with the enable so that a
// read is made only when its capture edge will be enabled. What the aligners need to know about each read
// follows one cycle later, in step with the SRAM output.
module read_issue
  import mitosis_pkg::*;
#(
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    sram_enable,
  // search request
  input  logic                    window_valid,
  input  logic [1:0]              window_group,
  input  logic [5:0]              window_slot,
  input  logic [2:0]              window_column,
  input  logic                    reference_valid,
  input  logic [5:0]              reference_slot,
  input  logic                    reference_first,
  input  logic                    reference_last,
  // patch request
  input  logic                    patch_ready,
  input  logic                    patch_record,
  input  logic                    patch_from_reference,
  input  logic [1:0]              patch_group,
  input  logic [5:0]              patch_slot,
  input  logic [2:0]              patch_column,
  input  logic [DX_CODE_BITS-1:0] patch_dx_code,
  input  logic [1:0]              patch_exposure,
  output logic                    patch_grant,
  // SRAM read ports
  output logic [2:0][5:0]         alt_read_enable,
  output logic [2:0][5:0][7:0]    alt_read_address,
  output logic [3:0]              ref_read_enable,
  output logic [3:0][7:0]         ref_read_address,
  // reads in flight, one cycle behind the bank registers
  output logic [2:0][5:0]         alt_bank_read,
  output logic [3:0]              ref_bank_read,
  output logic                    window_read_valid,
  output logic [1:0]              window_read_group,
  output logic [2:0]              window_read_rotation,
  output logic                    window_read_left,
  output logic                    window_read_right,
  output logic                    reference_read_valid,
  output logic [1:0]              reference_read_rotation,
  output logic                    reference_read_first,
  output logic                    reference_read_last,
  output logic                    patch_read_valid,
  output logic                    patch_read_record,
  output logic                    patch_read_from_reference,
  output logic [1:0]              patch_read_group,
  output logic [2:0]              patch_read_rotation,
  output logic [DX_CODE_BITS-1:0] patch_read_dx_code,
  output logic                    patch_read_left,
  output logic                    patch_read_right,
  output logic [1:0]              patch_read_exposure
);

  localparam int ALT_BANKS = 6;
  localparam int REF_BANKS = 4;
  localparam int WORD_BITS = 64;
  localparam int ROW_WORDS = 24;
  localparam int WINDOW_WORDS = 5;
  localparam int PATCH_WORDS = 4;
  localparam int DX_BIAS = HORIZONTAL_OFFSETS / 2;
  localparam int WINDOW_LEFT_WORDS = (PIXEL_BITS * DX_BIAS + WORD_BITS - 1) / WORD_BITS;

  function automatic logic [2:0] modulo_six(logic [6:0] value);
    return 3'(value % 7'd6);
  endfunction

  // search window: five words from the one that holds column 16c - floor(H/2), kept inside the row
  logic [4:0] window_word;
  logic [2:0] window_rotation;

  always_comb begin
    if (window_column == 3'd0) begin
      window_word = 5'd0;
    end else if (window_column == 3'd7) begin
      window_word = 5'(ROW_WORDS - WINDOW_WORDS);
    end else begin
      window_word = 5'(3 * window_column) - 5'(WINDOW_LEFT_WORDS);
    end
  end

  assign window_rotation = modulo_six(7'(window_word) + 7'(window_slot));

  // search reference: three words from 3c
  logic [4:0] reference_word;
  logic [1:0] reference_rotation;

  assign reference_word = 5'(3 * window_column);
  assign reference_rotation = 2'(reference_word) + 2'(reference_slot);

  // patch: four alternate words from clamp(3c - (dx < 0), 0, 20), or the three reference words of the block.
  // A negative dx always starts one word early, because 12 |dx| stays below 64 for every H up to 10.
  logic patch_left_shift;
  logic [4:0] patch_word;
  logic [2:0] patch_rotation;

  assign patch_left_shift = (patch_dx_code < DX_CODE_BITS'(DX_BIAS));

  always_comb begin
    patch_word = 5'(3 * patch_column);
    if (!patch_from_reference) begin
      if (patch_column == 3'd0) begin
        patch_word = 5'd0;
      end else if (patch_column == 3'd7 && !patch_left_shift) begin
        patch_word = 5'(ROW_WORDS - PATCH_WORDS);
      end else if (patch_left_shift) begin
        patch_word = patch_word - 5'd1;
      end
    end
  end

  always_comb begin
    if (patch_from_reference) begin
      patch_rotation = {1'b0, 2'(patch_word) + 2'(patch_slot)};
    end else begin
      patch_rotation = modulo_six(7'(patch_word) + 7'(patch_slot));
    end
  end

  // group arbitration, the search first
  logic patch_conflict;
  logic patch_alt_read;
  logic patch_ref_read;

  assign patch_conflict = patch_from_reference ? reference_valid : (window_valid && window_group == patch_group);
  assign patch_grant = patch_ready && (patch_record || !patch_conflict);
  assign patch_alt_read = patch_grant && !patch_record && !patch_from_reference;
  assign patch_ref_read = patch_grant && !patch_record && patch_from_reference;

  // bank enables and addresses
  logic [2:0][5:0] alt_enable_next;
  logic [2:0][5:0][7:0] alt_address_next;
  logic [3:0] ref_enable_next;
  logic [3:0][7:0] ref_address_next;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < ALT_BANKS; b++) begin
        logic [2:0] search_index;
        logic [2:0] patch_index;
        logic [4:0] search_word;
        logic [4:0] patch_word_of_bank;
        search_index = modulo_six(7'(b + ALT_BANKS) - 7'(window_rotation));
        patch_index = modulo_six(7'(b + ALT_BANKS) - 7'(patch_rotation));
        search_word = window_word + 5'(search_index);
        patch_word_of_bank = patch_word + 5'(patch_index);
        alt_enable_next[g][b] = 1'b0;
        alt_address_next[g][b] = {patch_slot, 2'(patch_word_of_bank / 5'd6)};
        if (window_valid && window_group == 2'(g)) begin
          alt_enable_next[g][b] = (search_index < 3'(WINDOW_WORDS));
          alt_address_next[g][b] = {window_slot, 2'(search_word / 5'd6)};
        end else if (patch_alt_read && patch_group == 2'(g)) begin
          alt_enable_next[g][b] = (patch_index < 3'(PATCH_WORDS));
        end
      end
    end
    for (int b = 0; b < REF_BANKS; b++) begin
      logic [1:0] search_index;
      logic [1:0] patch_index;
      search_index = 2'(b) - reference_rotation;
      patch_index = 2'(b) - patch_rotation[1:0];
      ref_enable_next[b] = 1'b0;
      ref_address_next[b] = 8'(6 * patch_slot) + 8'(5'(patch_word + 5'(patch_index)) / 5'd4);
      if (reference_valid) begin
        ref_enable_next[b] = (search_index != 2'd3);
        ref_address_next[b] = 8'(6 * reference_slot) + 8'(5'(reference_word + 5'(search_index)) / 5'd4);
      end else if (patch_ref_read) begin
        ref_enable_next[b] = (patch_index != 2'd3);
      end
    end
  end

  // bank registers and what the aligners need of each read
  logic clk_issue;
  logic [2:0][5:0] alt_enable_issue;
  logic [3:0] ref_enable_issue;
  logic window_issue_valid;
  logic [1:0] window_issue_group;
  logic [2:0] window_issue_rotation;
  logic window_issue_left;
  logic window_issue_right;
  logic reference_issue_valid;
  logic [1:0] reference_issue_rotation;
  logic reference_issue_first;
  logic reference_issue_last;
  logic patch_issue_valid;
  logic patch_issue_record;
  logic patch_issue_from_reference;
  logic [1:0] patch_issue_group;
  logic [2:0] patch_issue_rotation;
  logic [DX_CODE_BITS-1:0] patch_issue_dx_code;
  logic patch_issue_left;
  logic patch_issue_right;
  logic [1:0] patch_issue_exposure;

  clock_gate gate_issue (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_issue));

  always_ff @(posedge clk_issue) begin
    if (reset) begin
      alt_enable_issue <= '0;
      ref_enable_issue <= '0;
      window_issue_valid <= 1'b0;
      reference_issue_valid <= 1'b0;
      patch_issue_valid <= 1'b0;
    end else begin
      alt_enable_issue <= alt_enable_next;
      ref_enable_issue <= ref_enable_next;
      window_issue_valid <= window_valid;
      reference_issue_valid <= reference_valid;
      patch_issue_valid <= patch_grant;
    end
  end

  always_ff @(posedge clk_issue) begin
    alt_read_address <= alt_address_next;
    ref_read_address <= ref_address_next;
    window_issue_group <= window_group;
    window_issue_rotation <= window_rotation;
    window_issue_left <= (window_column == 3'd0);
    window_issue_right <= (window_column == 3'd7);
    reference_issue_rotation <= reference_rotation;
    reference_issue_first <= reference_first;
    reference_issue_last <= reference_last;
    patch_issue_record <= patch_record;
    patch_issue_from_reference <= patch_from_reference;
    patch_issue_group <= patch_group;
    patch_issue_rotation <= patch_rotation;
    patch_issue_dx_code <= patch_dx_code;
    patch_issue_left <= (patch_column == 3'd0);
    patch_issue_right <= (patch_column == 3'd7);
    patch_issue_exposure <= patch_exposure;
  end

  assign alt_read_enable = alt_enable_issue & {3{{ALT_BANKS{sram_enable}}}};
  assign ref_read_enable = ref_enable_issue & {REF_BANKS{sram_enable}};

  // reads in flight
  always_ff @(posedge clk_issue) begin
    if (reset) begin
      alt_bank_read <= '0;
      ref_bank_read <= '0;
      window_read_valid <= 1'b0;
      reference_read_valid <= 1'b0;
      patch_read_valid <= 1'b0;
    end else begin
      alt_bank_read <= alt_enable_issue;
      ref_bank_read <= ref_enable_issue;
      window_read_valid <= window_issue_valid;
      reference_read_valid <= reference_issue_valid;
      patch_read_valid <= patch_issue_valid;
    end
  end

  always_ff @(posedge clk_issue) begin
    window_read_group <= window_issue_group;
    window_read_rotation <= window_issue_rotation;
    window_read_left <= window_issue_left;
    window_read_right <= window_issue_right;
    reference_read_rotation <= reference_issue_rotation;
    reference_read_first <= reference_issue_first;
    reference_read_last <= reference_issue_last;
    patch_read_record <= patch_issue_record;
    patch_read_from_reference <= patch_issue_from_reference;
    patch_read_group <= patch_issue_group;
    patch_read_rotation <= patch_issue_rotation;
    patch_read_dx_code <= patch_issue_dx_code;
    patch_read_left <= patch_issue_left;
    patch_read_right <= patch_issue_right;
    patch_read_exposure <= patch_issue_exposure;
  end

endmodule
