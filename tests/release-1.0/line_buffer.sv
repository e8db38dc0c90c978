// Release 1.0's rtl/line_buffer.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// We keep the rows of one exposure in BANKS SRAMs, word w of the row in slot s going to bank (w + s) mod BANKS.
// A pair of beats arrives as three words at consecutive row positions, is registered next to the banks, and
// goes to three consecutive banks from the pair's phase, so each bank receives its words in address order
// and a counter on the write side of each bank gives the SRAM address. A bank's queue writes only when the
// read side leaves the bank alone, returns a credit to the input stage for every word it writes, and
// rows_written advances once every bank has written one more row.
module line_buffer #(
  parameter int BANKS = 6,
  parameter int SLOTS = 64,
  parameter int QUEUE_DEPTH = 4,
  localparam int WORD_BITS = 64,
  localparam int ADDRESS_BITS = 8,
  localparam int ROW_COUNT_BITS = 12
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                push,
  input  logic                                push_row_end,
  input  logic [2:0][WORD_BITS-1:0]           push_words,
  output logic [BANKS-1:0]                    credit_return,
  output logic [ROW_COUNT_BITS-1:0]           rows_written,
  input  logic [BANKS-1:0]                    read_enable,
  input  logic [BANKS-1:0][ADDRESS_BITS-1:0]  read_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]     read_data
);

  localparam int ROW_WORDS = 24;
  localparam int BANK_WORDS = ROW_WORDS / BANKS;
  localparam int ADDRESSES = SLOTS * BANK_WORDS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BANK_WORD_BITS = $clog2(BANK_WORDS);

  // The credits let at most QUEUE_DEPTH words of the slowest bank be admitted but not written, so another
  // bank can finish at most QUEUE_DEPTH / BANK_WORDS + 2 rows more than it, and rows_written trails the
  // slowest bank by one more.
  localparam int AHEAD_LIMIT = QUEUE_DEPTH / BANK_WORDS + 3;
  localparam int AHEAD_BITS = $clog2(AHEAD_LIMIT + 1);

  logic [BANKS-1:0]     phase;
  logic [SLOT_BITS-1:0] slot;
  logic [BANKS-1:0]     phase_pair;
  logic [BANKS-1:0]     phase_row;
  logic [BANKS-1:0]     bank_ahead;
  logic                 advance;

  // input register
  // The pair crosses from the normalizer to this buffer's banks in a cycle of its own, because the
  // buffers sit at both ends of the floorplan.
  logic                        pair_clk;
  logic                        pair_push;
  logic                        pair_row_end;
  logic [2:0][WORD_BITS-1:0]   pair_words;

  clock_gate u_gate_pair (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_push <= 1'b0;
    end else begin
      pair_push <= push;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_row_end <= push_row_end;
    pair_words <= push_words;
  end

  // pair phase
  // The phase is one-hot, bit b set when the next pair's first word goes to bank b. A row is 24 words, a
  // whole number of turns, so the next row starts four banks after the last pair of this one, or at bank 0
  // where the slot count wraps.
  for (genvar b = 0; b < BANKS; b++) begin : rotate
    assign phase_pair[b] = phase[(b + BANKS - 3) % BANKS];
    assign phase_row[b] = phase[(b + BANKS - 4) % BANKS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= BANKS'(1);
      slot <= '0;
    end else if (pair_push && pair_row_end) begin
      phase <= slot == SLOT_BITS'(SLOTS - 1) ? BANKS'(1) : phase_row;
      slot <= slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
    end else if (pair_push) begin
      phase <= phase_pair;
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic                      bank_push;
    logic [WORD_BITS-1:0]      bank_word;
    logic                      write;
    logic [ADDRESS_BITS-1:0]   write_address;
    logic [WORD_BITS-1:0]      write_data;
    logic [BANK_WORD_BITS-1:0] written_words;
    logic [AHEAD_BITS-1:0]     rows_ahead;
    logic                      row_written;

    // word select
    assign bank_push = pair_push && (phase[b] || phase[(b + BANKS - 1) % BANKS] || phase[(b + BANKS - 2) % BANKS]);
    assign bank_word = phase[b] ? pair_words[0] : phase[(b + BANKS - 1) % BANKS] ? pair_words[1] : pair_words[2];

    write_queue #(
      .DEPTH(QUEUE_DEPTH),
      .DATA_BITS(WORD_BITS)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push(bank_push),
      .push_data(bank_word),
      .busy(read_enable[b]),
      .write(write),
      .write_data(write_data)
    );

    // write address and credit
    always_ff @(posedge clk) begin
      if (reset) begin
        write_address <= '0;
        credit_return[b] <= 1'b0;
      end else begin
        if (write) begin
          write_address <= write_address == ADDRESS_BITS'(ADDRESSES - 1) ? '0 : write_address + 1'b1;
        end
        credit_return[b] <= write;
      end
    end

    sram_256x64 u_sram (
      .clk(clk),
      .enable(read_enable[b] || write),
      .write_enable(write),
      .address(read_enable[b] ? read_address[b] : write_address),
      .write_data(write_data),
      .read_data(read_data[b])
    );

    // rows written by this bank beyond rows_written
    assign row_written = write && written_words == BANK_WORD_BITS'(BANK_WORDS - 1);
    assign bank_ahead[b] = rows_ahead != 0;

    always_ff @(posedge clk) begin
      if (reset) begin
        written_words <= '0;
        rows_ahead <= '0;
      end else begin
        if (write) begin
          written_words <= row_written ? '0 : written_words + 1'b1;
        end
        rows_ahead <= rows_ahead + AHEAD_BITS'(row_written) - AHEAD_BITS'(advance);
      end
    end
  end

  // written rows
  assign advance = &bank_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_written <= '0;
    end else begin
      rows_written <= rows_written + ROW_COUNT_BITS'(advance);
    end
  end

endmodule
