// Release 1.0's rtl/input_stage.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// We take beats through a port register into a four-entry FIFO, so that s_axis_tready can come from a
// register, and decode the beat at the FIFO head. A configuration beat writes the shadow registers at once.
// A pixel beat waits until its row slot is free, the first beat of a pair until its exposure holds a
// write queue credit for each bank the pair goes to and, at a start of frame, until the frame configuration
// queue has room. It then leaves through the beat register with its exposure, its place in the row and the
// gain of its frame.
module input_stage
  import mitosis_pkg::*;
#(
  parameter int REFERENCE_QUEUE_DEPTH = 4,
  parameter int ALTERNATE_QUEUE_DEPTH = 4,
  localparam int BEAT_BITS = 8 * PIXEL_BITS,
  localparam int GAIN_BITS = 12,
  localparam int THRESHOLD_BITS = 20,
  localparam int HEIGHT_BITS = 8,
  localparam int ROW_COUNT_BITS = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [BEAT_BITS-1:0]              s_axis_tdata,
  input  logic [3:0]                        s_axis_tuser,
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,
  output logic                              frame_valid,
  output logic [2:0][THRESHOLD_BITS-1:0]    frame_threshold,
  output logic [HEIGHT_BITS-1:0]            frame_height,
  input  logic                              frame_take,
  input  logic [ROW_COUNT_BITS-1:0]         rows_released_alt,
  input  logic [ROW_COUNT_BITS-1:0]         rows_released_ref,
  input  logic [3:0]                        credit_return_ref,
  input  logic [2:0][5:0]                   credit_return_alt,
  output logic                              beat_valid,
  output logic [1:0]                        beat_exposure,
  output logic [3:0]                        beat_index,
  output logic [BEAT_BITS-1:0]              beat_pixels,
  output logic [GAIN_BITS-1:0]              beat_gain
);

  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int FRAME_DEPTH = 3;
  localparam int FRAME_COUNT_BITS = $clog2(FRAME_DEPTH + 1);
  localparam int ALTERNATE_SLOTS = 64;
  localparam int REFERENCE_SLOTS = 40;
  localparam int REFERENCE_BANKS = 4;
  localparam int ALTERNATE_BANKS = 6;
  localparam int ROW_BEATS = 16;

  localparam logic [7:0] ADDRESS_GAIN0 = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD1 = 8'h05;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h08;
  localparam logic [GAIN_BITS-1:0] GAIN_RESET = 12'h100;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = 20'hFFFFF;
  localparam logic [HEIGHT_BITS-1:0] HEIGHT_RESET = 8'd1;

  // port register
  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_data;
  logic [3:0]           port_user;

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  // input FIFO
  logic [FIFO_DEPTH-1:0][BEAT_BITS-1:0] fifo_data;
  logic [FIFO_DEPTH-1:0][3:0]           fifo_user;
  logic [FIFO_POINTER_BITS-1:0]         fifo_push_pointer;
  logic [FIFO_POINTER_BITS-1:0]         fifo_pop_pointer;
  logic [FIFO_COUNT_BITS-1:0]           fifo_count;
  logic [FIFO_COUNT_BITS-1:0]           fifo_count_next;
  logic                                 admit;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : fifo_slot
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] stored_data;
    logic [3:0]           stored_user;

    clock_gate u_gate (
      .clk(clk),
      .enable(port_valid && fifo_push_pointer == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= port_data;
      stored_user <= port_user;
    end

    assign fifo_data[i] = stored_data;
    assign fifo_user[i] = stored_user;
  end

  assign fifo_count_next = fifo_count + FIFO_COUNT_BITS'(port_valid) - FIFO_COUNT_BITS'(admit);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_push_pointer <= '0;
      fifo_pop_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_push_pointer <= fifo_push_pointer + FIFO_POINTER_BITS'(port_valid);
      fifo_pop_pointer <= fifo_pop_pointer + FIFO_POINTER_BITS'(admit);
      fifo_count <= fifo_count_next;
    end
  end

  // The port register and the beat on the wire may both still arrive, so we need two free entries.
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n && !reset && fifo_count_next <= FIFO_COUNT_BITS'(FIFO_DEPTH - 2);
  end

  // head decode
  logic [BEAT_BITS-1:0] head_data;
  logic [3:0]           head_user;
  logic                 head_config;
  logic                 head_start;
  logic [1:0]           head_exposure;
  logic [7:0]           head_address;
  logic [31:0]          head_value;
  logic [3:0]           beat_count;
  logic [3:0]           slot_free;
  logic [3:0]           credit_ready;
  logic                 frame_room;
  logic                 pixel_ready;
  logic                 admit_config;
  logic                 admit_pixel;
  logic                 admit_pair;
  logic                 admit_pair_end;
  logic                 admit_start;
  logic                 admit_row_end;

  assign head_data = fifo_data[fifo_pop_pointer];
  assign head_user = fifo_user[fifo_pop_pointer];
  assign head_config = head_user[2];
  assign head_start = head_user[3];
  assign head_exposure = head_user[1:0];
  assign head_address = head_data[7:0];
  assign head_value = head_data[63:32];

  // admission
  assign pixel_ready = (beat_count != 0 || slot_free[head_exposure]) && (beat_count[0] || credit_ready[head_exposure])
                       && (!head_start || frame_room);
  assign admit = fifo_count != 0 && (head_config || pixel_ready);
  assign admit_config = admit && head_config;
  assign admit_pixel = admit && !head_config;
  assign admit_pair = admit_pixel && !beat_count[0];
  assign admit_pair_end = admit_pixel && beat_count[0];
  assign admit_start = admit_pixel && head_start;
  assign admit_row_end = admit_pixel && beat_count == 4'(ROW_BEATS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
    end else if (admit_pixel) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // shadow registers
  logic [3:0][GAIN_BITS-1:0]      shadow_gain;
  logic [2:0][THRESHOLD_BITS-1:0] shadow_threshold;
  logic [HEIGHT_BITS-1:0]         shadow_height;
  logic [3:0][GAIN_BITS-1:0]      active_gain;

  for (genvar e = 0; e < 4; e++) begin : gain_register
    always_ff @(posedge clk) begin
      if (reset) begin
        shadow_gain[e] <= GAIN_RESET;
      end else if (admit_config && head_address == ADDRESS_GAIN0 + e) begin
        shadow_gain[e] <= head_value[GAIN_BITS-1:0];
      end
    end
  end

  for (genvar a = 0; a < 3; a++) begin : threshold_register
    always_ff @(posedge clk) begin
      if (reset) begin
        shadow_threshold[a] <= THRESHOLD_RESET;
      end else if (admit_config && head_address == ADDRESS_THRESHOLD1 + a) begin
        shadow_threshold[a] <= head_value[THRESHOLD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_height <= HEIGHT_RESET;
    end else if (admit_config && head_address == ADDRESS_HEIGHT) begin
      shadow_height <= head_value[HEIGHT_BITS-1:0];
    end
  end

  // frame gains
  always_ff @(posedge clk) begin
    if (reset) begin
      active_gain <= {4{GAIN_RESET}};
    end else if (admit_start) begin
      active_gain <= shadow_gain;
    end
  end

  // beat register
  logic beat_clk;

  clock_gate u_gate_beat (
    .clk(clk),
    .enable(admit_pixel),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= admit_pixel;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_exposure <= head_exposure;
    beat_index <= beat_count;
    beat_pixels <= head_data;
    beat_gain <= head_start ? shadow_gain[head_exposure] : active_gain[head_exposure];
  end

  // row slots
  // We register the released counts and the slot test. The test is made for the current and the next row
  // of each exposure, so that a row that follows a row of its own exposure sees its own slot at once.
  logic [ROW_COUNT_BITS-1:0]      released_alt;
  logic [ROW_COUNT_BITS-1:0]      released_ref;
  logic [3:0][ROW_COUNT_BITS-1:0] row_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      released_alt <= '0;
      released_ref <= '0;
    end else begin
      released_alt <= rows_released_alt;
      released_ref <= rows_released_ref;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : row_slot
    localparam int SLOTS = e == 0 ? REFERENCE_SLOTS : ALTERNATE_SLOTS;

    logic [ROW_COUNT_BITS-1:0] released;
    logic [ROW_COUNT_BITS-1:0] distance;
    logic [ROW_COUNT_BITS-1:0] distance_next;
    logic                      advance;

    assign released = e == 0 ? released_ref : released_alt;
    assign distance = row_count[e] - released;
    assign distance_next = distance + 1'b1;
    assign advance = admit_row_end && head_exposure == e;

    always_ff @(posedge clk) begin
      if (reset) begin
        row_count[e] <= '0;
        slot_free[e] <= 1'b1;
      end else begin
        row_count[e] <= row_count[e] + ROW_COUNT_BITS'(advance);
        slot_free[e] <= advance ? distance_next < ROW_COUNT_BITS'(SLOTS) : distance < ROW_COUNT_BITS'(SLOTS);
      end
    end
  end

  // write queue credits
  // Each bank of each exposure has a credit for every free entry of its write queue. A credit is taken when
  // the first beat of a pair that will push a word into the bank is admitted, and comes back only after the
  // word has left the queue for the SRAM, so the credits here, the words on their way, the queued words and
  // the returns in flight always add up to the queue depth and a queue can never overflow. The phase follows
  // the line buffer's own rule from reset, so a credit is always taken from the bank that gets the word.
  for (genvar e = 0; e < 4; e++) begin : credit_group
    localparam int BANKS = e == 0 ? REFERENCE_BANKS : ALTERNATE_BANKS;
    localparam int SLOTS = e == 0 ? REFERENCE_SLOTS : ALTERNATE_SLOTS;
    localparam int DEPTH = e == 0 ? REFERENCE_QUEUE_DEPTH : ALTERNATE_QUEUE_DEPTH;
    localparam int SLOT_BITS = $clog2(SLOTS);
    localparam int CREDIT_BITS = $clog2(DEPTH + 1);

    logic [BANKS-1:0]     credit_return;
    logic [BANKS-1:0]     phase;
    logic [BANKS-1:0]     phase_pair;
    logic [BANKS-1:0]     phase_row;
    logic [BANKS-1:0]     pair_banks;
    logic [BANKS-1:0]     credit_available;
    logic [SLOT_BITS-1:0] slot;
    logic                 take;
    logic                 pair_end;

    if (e == 0) begin : reference
      assign credit_return = credit_return_ref;
    end else begin : alternate
      assign credit_return = credit_return_alt[e - 1];
    end

    assign take = admit_pair && head_exposure == e;
    assign pair_end = admit_pair_end && head_exposure == e;
    assign credit_ready[e] = &(credit_available | ~pair_banks);

    // pair phase, one-hot on the bank of the pair's first word
    for (genvar b = 0; b < BANKS; b++) begin : rotate
      assign pair_banks[b] = phase[b] || phase[(b + BANKS - 1) % BANKS] || phase[(b + BANKS - 2) % BANKS];
      assign phase_pair[b] = phase[(b + BANKS - 3) % BANKS];
      assign phase_row[b] = phase[(b + BANKS - 4) % BANKS];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        phase <= BANKS'(1);
        slot <= '0;
      end else if (pair_end && beat_count == 4'(ROW_BEATS - 1)) begin
        phase <= slot == SLOT_BITS'(SLOTS - 1) ? BANKS'(1) : phase_row;
        slot <= slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
      end else if (pair_end) begin
        phase <= phase_pair;
      end
    end

    // credit counters
    // The availability flag is registered from the next count, so admission never waits for the compare.
    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [CREDIT_BITS-1:0] credit;
      logic [CREDIT_BITS-1:0] credit_next;

      assign credit_next = credit + CREDIT_BITS'(credit_return[b]) - CREDIT_BITS'(take && pair_banks[b]);

      always_ff @(posedge clk) begin
        if (reset) begin
          credit <= CREDIT_BITS'(DEPTH);
          credit_available[b] <= 1'b1;
        end else begin
          credit <= credit_next;
          credit_available[b] <= credit_next != 0;
        end
      end
    end
  end

  // frame configuration queue, head in entry 0
  logic [FRAME_DEPTH-1:0][2:0][THRESHOLD_BITS-1:0] frame_entry_threshold;
  logic [FRAME_DEPTH-1:0][HEIGHT_BITS-1:0]         frame_entry_height;
  logic [FRAME_COUNT_BITS-1:0]                     frame_count;
  logic [FRAME_COUNT_BITS-1:0]                     frame_landing;
  logic [HEIGHT_BITS-1:0]                          frame_height_new;
  logic                                            frame_pop;

  assign frame_room = frame_count != FRAME_COUNT_BITS'(FRAME_DEPTH);
  assign frame_valid = frame_count != 0;
  assign frame_pop = frame_take && frame_valid;
  assign frame_threshold = frame_entry_threshold[0];
  assign frame_height = frame_entry_height[0];
  assign frame_landing = frame_count - FRAME_COUNT_BITS'(frame_pop);
  assign frame_height_new = shadow_height == 0 ? HEIGHT_BITS'(1) : shadow_height;

  for (genvar i = 0; i < FRAME_DEPTH; i++) begin : frame_slot
    logic [2:0][THRESHOLD_BITS-1:0] threshold_above;
    logic [HEIGHT_BITS-1:0]         height_above;

    if (i == FRAME_DEPTH - 1) begin : top
      assign threshold_above = frame_entry_threshold[i];
      assign height_above = frame_entry_height[i];
    end else begin : below
      assign threshold_above = frame_entry_threshold[i + 1];
      assign height_above = frame_entry_height[i + 1];
    end

    always_ff @(posedge clk) begin
      if (admit_start && frame_landing == i) begin
        frame_entry_threshold[i] <= shadow_threshold;
        frame_entry_height[i] <= frame_height_new;
      end else if (frame_pop) begin
        frame_entry_threshold[i] <= threshold_above;
        frame_entry_height[i] <= height_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + FRAME_COUNT_BITS'(admit_start) - FRAME_COUNT_BITS'(frame_pop);
    end
  end

endmodule
