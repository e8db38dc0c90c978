// Release 1.0's rtl/output_fifo.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// Output FIFO of 24 beats. A patch row is written as two beats and the record as one, on the stage
// enable, while the output stage reads one beat at a time on the free-running clock. Even and odd beat
// addresses sit in two banks, so each bank needs a single write port. The beat counts run modulo 64 for
// the patch reader's room test, and the slots modulo 24 for the storage.
module output_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_valid,
  input  logic         write_record,
  input  logic [1:0]   write_exposure,
  input  logic [191:0] write_row,
  input  logic         read,
  output logic         read_valid,
  output logic [98:0]  read_beat,
  output logic [5:0]   read_count
);

  localparam int BANK_BEATS = 12;
  localparam int SLOTS = 2 * BANK_BEATS;

  logic [5:0] write_count;
  logic [4:0] write_slot;
  logic [4:0] write_slot_next;
  logic [4:0] read_slot;
  logic write;

  assign write = enable && write_valid;
  assign write_slot_next = write_slot + (write_record ? 5'd1 : 5'd2);

  // counts and slots
  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
      read_count <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (write) begin
        write_count <= write_count + (write_record ? 6'd1 : 6'd2);
        write_slot <= write_slot_next >= 5'(SLOTS) ? write_slot_next - 5'(SLOTS) : write_slot_next;
      end
      if (read) begin
        read_count <= read_count + 6'd1;
        read_slot <= read_slot == 5'(SLOTS - 1) ? '0 : read_slot + 5'd1;
      end
    end
  end

  // beats as {tuser, tlast, tdata}
  logic [98:0] first_beat;
  logic [98:0] second_beat;
  logic [1:0][98:0] bank_beat;
  logic [1:0][3:0] bank_entry;
  logic [3:0] second_entry;
  logic [1:0] bank_write;

  assign first_beat = write_record ? {2'd0, 1'b1, write_row[95:0]} : {write_exposure, 1'b0, write_row[95:0]};
  assign second_beat = {write_exposure, 1'b0, write_row[191:96]};

  assign second_entry = (write_slot == 5'(SLOTS - 1)) ? 4'd0 : write_slot[4:1] + 4'(write_slot[0]);

  // The first beat goes to the bank of the write address and the second one to the other bank, at
  // the next entry when the write address is odd.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_slot[0] == 1'(b)) begin
        bank_beat[b] = first_beat;
        bank_entry[b] = write_slot[4:1];
        bank_write[b] = write;
      end else begin
        bank_beat[b] = second_beat;
        bank_entry[b] = second_entry;
        bank_write[b] = write && !write_record;
      end
    end
  end

  logic [98:0] stored [2][BANK_BEATS];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < BANK_BEATS; e++) begin : g_entry
      logic clk_entry;
      logic [98:0] beat;

      clock_gate gate_entry (.clk, .enable(bank_write[b] && bank_entry[b] == 4'(e)), .test_enable(scan_en), .gated_clk(clk_entry));

      always_ff @(posedge clk_entry) beat <= bank_beat[b];

      assign stored[b][e] = beat;
    end
  end

  assign read_valid = (write_count != read_count);
  assign read_beat = stored[read_slot[0]][read_slot[4:1]];

endmodule
