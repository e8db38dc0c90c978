// Release 1.0's rtl/patch_reader.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// We take one descriptor at a time and request its 48 patch rows, alternate by alternate, from the
// accepted alternate at its vector or from the reference, and then the record beat. A request is offered
// only while the output FIFO has room for it, for every beat still on its way and for the record, so the
// FIFO cannot overflow whatever the sink does. After the last block of a block row we release the rows
// that no later block needs.
module patch_reader
  import mitosis_pkg::*;
#(
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         enable,
  // descriptor queue head
  input  logic                         descriptor_valid,
  input  logic [11:0]                  descriptor_row_base,
  input  logic [5:0]                   descriptor_reference_base,
  input  logic [7:0]                   descriptor_row,
  input  logic [2:0]                   descriptor_column,
  input  logic                         descriptor_last_row,
  input  logic [2:0][19:0]             descriptor_sad,
  input  logic [2:0][DX_CODE_BITS-1:0] descriptor_dx_code,
  input  logic [2:0][2:0]              descriptor_dy_code,
  input  logic [2:0]                   descriptor_accept,
  output logic                         descriptor_take,
  // output FIFO beats read so far
  input  logic [5:0]                   fifo_read_count,
  // request to the read issue
  output logic                         request_ready,
  output logic                         request_record,
  output logic                         request_from_reference,
  output logic [1:0]                   request_group,
  output logic [5:0]                   request_slot,
  output logic [2:0]                   request_column,
  output logic [DX_CODE_BITS-1:0]      request_dx_code,
  output logic [1:0]                   request_exposure,
  input  logic                         grant,
  // record beat, held until the next record
  output logic [95:0]                  record,
  // released rows
  output logic [11:0]                  rows_released_alt,
  output logic [11:0]                  rows_released_ref
);

  localparam int FIFO_BEATS = 24;
  localparam int REFERENCE_ROWS = 40;
  localparam int DX_BIAS = HORIZONTAL_OFFSETS / 2;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ROWS,
    RECORD
  } phase_t;

  phase_t phase;
  logic [1:0] exposure_index;
  logic [3:0] row_index;
  logic [5:0] committed;
  logic request_row;
  logic request_last;
  logic release_pending;

  // descriptor
  logic [11:0] row_base;
  logic [5:0] reference_base;
  logic [7:0] block_row;
  logic last_row;
  logic [2:0][19:0] sad;
  logic [2:0][DX_CODE_BITS-1:0] dx_code;
  logic [2:0][2:0] dy_code;
  logic [2:0] accept;

  // FIFO room, counting every beat already requested. The flags are registered, and a beat read
  // since then only adds room.
  logic [5:0] committed_next;
  logic [5:0] occupancy_next;
  logic row_room;
  logic record_room;

  assign committed_next = committed + (grant ? (request_record ? 6'd1 : 6'd2) : 6'd0);
  assign occupancy_next = committed_next - fifo_read_count;
  assign request_ready = (request_row && row_room) || (request_record && record_room);

  assign descriptor_take = (phase == IDLE) && descriptor_valid && enable;

  // The indices name the row that the request register takes next, so the request fields come
  // straight from registers.
  logic last_patch_row;
  logic accept_of_row;
  logic signed [5:0] row_offset;
  logic [5:0] reference_sum;

  assign last_patch_row = (exposure_index == 2'd2) && (row_index == 4'd15);
  assign accept_of_row = accept[exposure_index];

  always_comb begin
    row_offset = 6'(signed'({2'b00, row_index})) + 6'(signed'({3'b000, dy_code[exposure_index]})) - 6'sd4;
    if (block_row == '0 && row_offset < 0) begin
      row_offset = '0;
    end
    if (last_row && row_offset > 6'sd15) begin
      row_offset = 6'sd15;
    end
  end

  assign reference_sum = reference_base + 6'(row_index);

  // state
  logic clk_state;
  logic advance;

  assign advance = (phase == LOAD) || (phase == ROWS && grant && !request_last);

  clock_gate gate_state (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_state));

  always_ff @(posedge clk_state) begin
    if (reset) begin
      phase <= IDLE;
      request_row <= 1'b0;
      request_record <= 1'b0;
      exposure_index <= '0;
      row_index <= '0;
      request_last <= 1'b0;
      committed <= '0;
      row_room <= 1'b0;
      record_room <= 1'b0;
      release_pending <= 1'b0;
      rows_released_alt <= '0;
      rows_released_ref <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (descriptor_valid) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= ROWS;
          request_row <= 1'b1;
        end
        ROWS: begin
          if (grant && request_last) begin
            phase <= RECORD;
            request_row <= 1'b0;
            request_record <= 1'b1;
          end
        end
        RECORD: begin
          if (grant) begin
            phase <= IDLE;
            request_record <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // release after the last block of a block row, a cycle after its record
      release_pending <= (phase == RECORD) && grant && (request_column == 3'd7);
      if (release_pending) begin
        rows_released_ref <= row_base + 12'd16;
        rows_released_alt <= row_base + (last_row ? 12'd16 : 12'd12);
      end

      if (advance) begin
        request_last <= last_patch_row;
        row_index <= row_index + 4'd1;
        if (last_patch_row) begin
          exposure_index <= '0;
        end else if (row_index == 4'd15) begin
          exposure_index <= exposure_index + 2'd1;
        end
      end

      committed <= committed_next;
      row_room <= occupancy_next <= 6'(FIFO_BEATS - 3);
      record_room <= occupancy_next <= 6'(FIFO_BEATS - 1);
    end
  end

  // descriptor registers
  always_ff @(posedge clk_state) begin
    if (phase == IDLE) begin
      row_base <= descriptor_row_base;
      reference_base <= descriptor_reference_base;
      block_row <= descriptor_row;
      request_column <= descriptor_column;
      last_row <= descriptor_last_row;
      sad <= descriptor_sad;
      dx_code <= descriptor_dx_code;
      dy_code <= descriptor_dy_code;
      accept <= descriptor_accept;
    end
  end

  // request fields
  always_ff @(posedge clk_state) begin
    if (advance) begin
      request_from_reference <= !accept_of_row;
      request_group <= exposure_index;
      request_slot <= accept_of_row ? row_base[5:0] + 6'(row_offset)
                    : (reference_sum >= 6'(REFERENCE_ROWS)) ? reference_sum - 6'(REFERENCE_ROWS) : reference_sum;
      request_dx_code <= dx_code[exposure_index];
      request_exposure <= exposure_index + 2'd1;
    end
  end

  // record beat
  logic [2:0][27:0] alternate_field;

  for (genvar a = 0; a < 3; a++) begin : g_field
    assign alternate_field[a] = {accept[a], dy_code[a] ^ 3'b100, 4'(dx_code[a]) - 4'(DX_BIAS), sad[a]};
  end

  always_ff @(posedge clk_state) begin
    if (phase == RECORD && grant) begin
      record <= {block_row, last_row, request_column, alternate_field[2], alternate_field[1], alternate_field[0]};
    end
  end

endmodule
