// Stream timing figures of mitosis_hdr on the RTL
`timescale 1ns/1ps

module stream_timing_tb;

  localparam int ROW_BEATS = 16;
  localparam int BLOCK_BEATS = 97;
  localparam int BLOCK_COLUMNS = 8;
  localparam int RESET_CYCLES = 10;
  localparam int STALL_CYCLES = 20;
  localparam int STALL_HEIGHT = 8;
  localparam int SETTLE_CYCLES = 3000;
  localparam int EDGE_LIMIT = 400000;
  localparam int GROUPS = 20;
  localparam int FIRST_DATA_GROUP = 2;
  localparam int STATE_BITS = 4096;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h08;
  localparam logic [7:0] ADDRESS_THRESHOLD1 = 8'h05;
  localparam int LAST_SEARCH_ROW = 18;
  localparam int ACCEPT_VARIANTS = 4;
  localparam int CONFIG_BEATS = 4;

  typedef struct packed {
    logic [3:0]  user;
    logic        last;
    logic [95:0] data;
    logic        cut;
  } beat_t;

  typedef struct {
    int          at_edge;
    logic [3:0]  user;
    logic        in_reset;
  } input_event_t;

  typedef struct {
    int          at_edge;
    logic [1:0]  user;
    logic        last;
    logic [95:0] data;
    logic        in_reset;
  } output_event_t;

  typedef struct {
    int         at_edge;
    logic [7:0] row;
    logic [2:0] column;
  } block_event_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [95:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [39:0] scan_out;

  mitosis_hdr dut (
    .clk,
    .rst_n,
    .s_axis_tdata,
    .s_axis_tuser,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tuser,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out
  );

  always #0.5 clk = !clk;

  // Monitors at a rising edge see that edge's number here, and the main flow at a falling edge sees the
  // number of the edge to come.
  int edge_number = 1;

  always @(posedge clk) edge_number <= edge_number + 1;

  task automatic fail(input string reason);
    $display("STREAM TIMING FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  always @(posedge clk) begin
    if (edge_number > EDGE_LIMIT) begin
      fail($sformatf("edge limit of %0d reached", EDGE_LIMIT));
    end
  end

  // port and probe events
  input_event_t  input_events[$];
  output_event_t output_events[$];
  block_event_t  block_events[$];
  int            fifo_writes[$];
  int            input_waits[$];
  int            input_moves = 0;
  int            valid_edges = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      input_events.push_back('{at_edge: edge_number, user: s_axis_tuser, in_reset: !rst_n});
      input_moves++;
    end
    if (rst_n && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
      input_waits.push_back(edge_number);
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_events.push_back('{at_edge: edge_number, user: m_axis_tuser, last: m_axis_tlast, data: m_axis_tdata,
                                in_reset: !rst_n});
    end
    if (m_axis_tvalid === 1'b1) begin
      valid_edges++;
    end
    if (dut.block_push === 1'b1) begin
      block_events.push_back('{at_edge: edge_number, row: dut.block_row, column: dut.block_column});
    end
    if (dut.u_output_fifo.write === 1'b1) begin
      fifo_writes.push_back(edge_number);
    end
  end

  // s_axis_tready after reset
  int release_edges = 0;
  int ready_after_release = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
      ready_after_release = 0;
    end else begin
      release_edges++;
      if (ready_after_release == 0 && s_axis_tready === 1'b1) begin
        ready_after_release = release_edges;
      end
    end
  end

  task automatic clear_events();
    input_events.delete();
    output_events.delete();
    block_events.delete();
    fifo_writes.delete();
    input_waits.delete();
  endtask

  // read-side registers by group
  `define TILE_ENABLES(t) {dut.t.enable_l3, dut.t.enable_front, dut.t.enable_sum, dut.t.enable_min}
  `define TILE_STATE(t) STATE_BITS'({dut.t.window_row, dut.t.matched_window, dut.t.window_pending, dut.t.ref_out_row, \
      dut.t.ref_out_valid, dut.t.ref_out_first, dut.t.ref_out_last, dut.t.s1_valid, dut.t.s1_first, dut.t.s1_last, \
      dut.t.partial_sum, dut.t.s2_valid, dut.t.s2_first, dut.t.s2_last, dut.t.s3_done, dut.t.s4_done, dut.t.row_sad, \
      dut.t.accumulator, dut.t.group_min, dut.t.s5_done, dut.t.final_min, dut.t.s6_done, dut.t.block_min, \
      dut.t.result_valid, dut.t.result_sad, dut.t.result_offset})

  string group_name [GROUPS] = '{
    "stall enables", "tile enables", "search sequencer", "read issue", "read capture", "window and reference aligners",
    "broadcast", "tile 0", "tile 1", "tile 2", "tile 3", "tile 4", "tile 5", "tile 6", "tile 7",
    "result collector and consensus", "block and descriptor queues", "patch reader", "patch aligner",
    "output FIFO write side"
  };

  logic [STATE_BITS-1:0] group_state [GROUPS];

  always_comb begin
    group_state[0] = STATE_BITS'({dut.u_stall_enable.port_ready, dut.spine_enable, dut.issue_enable,
                                  dut.u_stall_enable.fanout_enable, dut.local_enable});
    group_state[1] = STATE_BITS'({`TILE_ENABLES(u_tile_0), `TILE_ENABLES(u_tile_1), `TILE_ENABLES(u_tile_2),
                                  `TILE_ENABLES(u_tile_3), `TILE_ENABLES(u_tile_4), `TILE_ENABLES(u_tile_5),
                                  `TILE_ENABLES(u_tile_6), `TILE_ENABLES(u_tile_7)});
    group_state[2] = STATE_BITS'({dut.u_search_sequencer.frame_active, dut.u_search_sequencer.running,
                                  dut.u_search_sequencer.pass, dut.u_search_sequencer.step,
                                  dut.u_search_sequencer.height, dut.u_search_sequencer.row_base,
                                  dut.u_search_sequencer.reference_base, dut.u_search_sequencer.rows_ready,
                                  dut.u_search_sequencer.row_settling, dut.block_row, dut.block_column,
                                  dut.block_last_row, dut.block_threshold, dut.search_window_valid,
                                  dut.search_window_group, dut.search_window_slot, dut.search_column,
                                  dut.search_reference_valid, dut.search_reference_slot,
                                  dut.search_reference_first, dut.search_reference_last});
    group_state[3] = STATE_BITS'({dut.u_read_issue.alt_enable_issue, dut.u_read_issue.ref_enable_issue,
                                  dut.u_read_issue.window_issue_valid, dut.u_read_issue.reference_issue_valid,
                                  dut.u_read_issue.patch_issue_valid, dut.u_read_issue.alt_read_address,
                                  dut.u_read_issue.ref_read_address, dut.u_read_issue.window_issue_rotation,
                                  dut.u_read_issue.patch_issue_rotation, dut.alt_bank_read, dut.ref_bank_read,
                                  dut.window_read_valid, dut.window_read_group, dut.window_read_rotation,
                                  dut.reference_read_valid, dut.reference_read_first, dut.reference_read_last,
                                  dut.patch_read_valid, dut.patch_read_record, dut.patch_read_group,
                                  dut.patch_read_rotation, dut.patch_read_exposure});
    group_state[4] = STATE_BITS'({dut.alt_word, dut.ref_word, dut.window_capture_valid, dut.window_capture_rotation,
                                  dut.reference_capture_valid, dut.reference_capture_first,
                                  dut.reference_capture_last, dut.patch_capture_valid, dut.patch_capture_record,
                                  dut.patch_capture_group, dut.patch_capture_rotation, dut.patch_capture_exposure});
    group_state[5] = STATE_BITS'({dut.aligned_window_valid, dut.aligned_window_row, dut.aligned_reference_valid,
                                  dut.aligned_reference_first, dut.aligned_reference_last,
                                  dut.aligned_reference_row});
    group_state[6] = STATE_BITS'({dut.win_valid, dut.win_row, dut.chain_valid[0], dut.chain_first[0],
                                  dut.chain_last[0], dut.chain_row[0]});
    group_state[7] = `TILE_STATE(u_tile_0);
    group_state[8] = `TILE_STATE(u_tile_1);
    group_state[9] = `TILE_STATE(u_tile_2);
    group_state[10] = `TILE_STATE(u_tile_3);
    group_state[11] = `TILE_STATE(u_tile_4);
    group_state[12] = `TILE_STATE(u_tile_5);
    group_state[13] = `TILE_STATE(u_tile_6);
    group_state[14] = `TILE_STATE(u_tile_7);
    group_state[15] = STATE_BITS'({dut.u_result_collector.input_valid, dut.u_result_collector.input_tile,
                                   dut.u_result_collector.input_sad, dut.u_result_collector.input_offset,
                                   dut.u_result_collector.pass_done, dut.u_result_collector.pass,
                                   dut.u_result_collector.running_sad, dut.u_result_collector.running_dx_code,
                                   dut.u_result_collector.running_dy_code, dut.block_valid, dut.best_sad,
                                   dut.best_dx_code, dut.best_dy_code, dut.consensus_valid,
                                   dut.u_consensus.median_dx, dut.u_consensus.median_dy,
                                   dut.u_consensus.within_threshold, dut.consensus_sad, dut.consensus_dx_code,
                                   dut.consensus_dy_code});
    group_state[16] = STATE_BITS'({dut.u_block_queue.write_pointer, dut.u_block_queue.read_pointer,
                                   dut.u_block_queue.storage, dut.u_descriptor_queue.write_pointer,
                                   dut.u_descriptor_queue.read_pointer, dut.u_descriptor_queue.storage});
    group_state[17] = STATE_BITS'({dut.u_patch_reader.phase, dut.u_patch_reader.exposure_index,
                                   dut.u_patch_reader.row_index, dut.u_patch_reader.committed,
                                   dut.u_patch_reader.request_row, dut.u_patch_reader.request_last,
                                   dut.u_patch_reader.release_pending, dut.u_patch_reader.row_room,
                                   dut.u_patch_reader.record_room, dut.u_patch_reader.row_base,
                                   dut.u_patch_reader.reference_base, dut.u_patch_reader.block_row,
                                   dut.u_patch_reader.last_row, dut.u_patch_reader.sad, dut.u_patch_reader.dx_code,
                                   dut.u_patch_reader.dy_code, dut.u_patch_reader.accept, dut.patch_record,
                                   dut.patch_from_reference, dut.patch_group, dut.patch_slot, dut.patch_column,
                                   dut.patch_dx_code, dut.patch_exposure, dut.record, dut.rows_released_alt,
                                   dut.rows_released_ref});
    group_state[18] = STATE_BITS'({dut.aligned_patch_valid, dut.aligned_patch_record, dut.aligned_patch_exposure,
                                   dut.aligned_patch_row});
    group_state[19] = '0;
    group_state[19][10:0] = {dut.u_output_fifo.write_count, dut.u_output_fifo.write_slot};
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 12; e++) begin
        group_state[19][11 + 99 * (12 * b + e) +: 99] = dut.u_output_fifo.stored[b][e];
      end
    end
  end

  `undef TILE_STATE
  `undef TILE_ENABLES

  // stall window
  // A change seen at one edge happened at the edge before, so each figure is an index into the
  // stall's low edges, 1 for the first edge at which m_axis_tready is low.
  int stall_first_edge = -1000;
  int stall_last_change [GROUPS];
  int stall_output_load;
  int stall_valid_rise;
  int stall_held_changes;
  int stall_ready_high;
  int stall_fifo_first;
  int stall_fifo_last;
  logic stall_start_valid;
  logic [5:0] stall_start_beats;

  logic [STATE_BITS-1:0] previous_state [GROUPS];
  logic [99:0] previous_output;
  logic        previous_ready;

  always @(posedge clk) begin
    logic [99:0] output_state;
    int index;
    output_state = {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // changes at the previous edge
    index = edge_number - stall_first_edge;
    if (index >= 1 && index <= STALL_CYCLES) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_state[g] !== previous_state[g]) begin
          stall_last_change[g] = index;
        end
      end
      if (previous_ready !== 1'b0) begin
        stall_ready_high++;
      end
      if (previous_output[99] === 1'b0 && output_state !== previous_output) begin
        stall_output_load = index;
      end
      if (previous_output[99] === 1'b0 && m_axis_tvalid === 1'b1) begin
        stall_valid_rise = index;
      end
      if (previous_output[99] === 1'b1 && output_state !== previous_output) begin
        stall_held_changes++;
      end
    end

    // this edge
    index = edge_number - stall_first_edge + 1;
    if (index == 1) begin
      stall_start_valid = m_axis_tvalid;
      stall_start_beats = dut.u_output_fifo.write_count - dut.u_output_fifo.read_count;
    end
    if (index >= 1 && index <= STALL_CYCLES && dut.u_output_fifo.write === 1'b1) begin
      if (stall_fifo_first == 0) begin
        stall_fifo_first = index;
      end
      stall_fifo_last = index;
    end

    previous_state = group_state;
    previous_output = output_state;
    previous_ready = m_axis_tready;
  end

  // source
  // Every input change is made at a falling edge, and a beat marked cut takes rst_n low with it, so that
  // the beat moves at the first edge of the reset.
  beat_t source_queue[$];
  int    source_moves = 0;

  task automatic tick();
    @(negedge clk);
    if (input_moves > source_moves && source_queue.size() != 0) begin
      void'(source_queue.pop_front());
    end
    source_moves = input_moves;
    if (source_queue.size() != 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = source_queue[0].user;
      s_axis_tlast = source_queue[0].last;
      s_axis_tdata = source_queue[0].data;
      if (source_queue[0].cut && s_axis_tready === 1'b1) begin
        rst_n = 1'b0;
      end
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
    end
  endtask

  task automatic stop_source();
    source_queue.delete();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Alternate e's pixels lie alternate_offset[e] above the reference's.
  int alternate_offset [4] = '{0, 101, 202, 303};
  // The reference row comes last in image row LAST_SEARCH_ROW, the last row that block row 0's search needs.
  bit reference_last = 1'b0;

  function automatic logic [95:0] pixel_beat(int exposure, int row, int beat);
    logic [95:0] data;
    for (int p = 0; p < 8; p++) begin
      data[12 * p +: 12] = 12'((29 * row + 7 * (8 * beat + p) + alternate_offset[exposure]) % 4096);
    end
    return data;
  endfunction

  task automatic queue_height(int height, bit cut);
    beat_t beat;
    beat.user = 4'b0100;
    beat.last = 1'b0;
    beat.data = '0;
    beat.data[7:0] = ADDRESS_HEIGHT;
    beat.data[63:32] = 32'(height);
    beat.cut = cut;
    source_queue.push_back(beat);
  endtask

  task automatic queue_thresholds(logic [2:0][19:0] thresholds);
    for (int a = 0; a < 3; a++) begin
      beat_t beat;
      beat.user = 4'b0100;
      beat.last = 1'b0;
      beat.data = '0;
      beat.data[7:0] = ADDRESS_THRESHOLD1 + 8'(a);
      beat.data[63:32] = 32'(thresholds[a]);
      beat.cut = 1'b0;
      source_queue.push_back(beat);
    end
  endtask

  // exposures in order 0 to 3, or 1, 2, 3, 0 in image row LAST_SEARCH_ROW when reference_last is set
  task automatic queue_frame(int height, bit cut_first, bit cut_last);
    int rows;
    rows = 16 * height;
    for (int row = 0; row < rows; row++) begin
      for (int place = 0; place < 4; place++) begin
        for (int k = 0; k < ROW_BEATS; k++) begin
          beat_t beat;
          bit first;
          bit last;
          int exposure;
          exposure = (reference_last && row == LAST_SEARCH_ROW) ? (place + 1) % 4 : place;
          first = row == 0 && place == 0 && k == 0;
          last = row == rows - 1 && place == 3 && k == ROW_BEATS - 1;
          beat.user = {first, 1'b0, 2'(exposure)};
          beat.last = k == ROW_BEATS - 1;
          beat.data = pixel_beat(exposure, row, k);
          beat.cut = (first && cut_first) || (last && cut_last);
          source_queue.push_back(beat);
        end
      end
    end
  endtask

  // engine control
  task automatic reset_engine(logic ready);
    rst_n = 1'b0;
    m_axis_tready = ready;
    stop_source();
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    source_moves = input_moves;
  endtask

  task automatic run_until_outputs(int count, int limit, string what);
    int start;
    start = edge_number;
    while (output_events.size() < count) begin
      if (edge_number - start > limit) begin
        fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, output_events.size(), count, limit));
      end
      tick();
    end
  endtask

  // block order and beat layout
  task automatic check_blocks(int first, int height, string what);
    if (output_events.size() - first != BLOCK_COLUMNS * height * BLOCK_BEATS) begin
      fail($sformatf("%s: %0d output beats, expected %0d", what, output_events.size() - first,
                     BLOCK_COLUMNS * height * BLOCK_BEATS));
    end
    for (int block = 0; block < BLOCK_COLUMNS * height; block++) begin
      for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
        output_event_t moved;
        moved = output_events[first + BLOCK_BEATS * block + beat];
        if (beat < BLOCK_BEATS - 1 && (moved.last !== 1'b0 || moved.user !== 2'(1 + beat / 32))) begin
          fail($sformatf("%s: beat %0d of block %0d has tuser %0d, tlast %b", what, beat, block, moved.user,
                         moved.last));
        end
        if (beat == BLOCK_BEATS - 1 && (moved.last !== 1'b1 || moved.user !== 2'd0
                                        || moved.data[95:88] !== 8'(block / 8) || moved.data[86:84] !== 3'(block % 8)
                                        || moved.data[87] !== (block / 8 == height - 1))) begin
          fail($sformatf("%s: record of block %0d reads row %0d, column %0d, last row %b", what, block,
                         moved.data[95:88], moved.data[86:84], moved.data[87]));
        end
      end
    end
  endtask

  // first block and record spacing
  // Each variant of alternate 1's acceptance at block (0, 0) sets the alternates' pixels and the thresholds,
  // and names the accept flags of alternates 1 to 3 that the block's record must carry. With pixels 101 a
  // step apart, alternate 1 fails the vector test.
  typedef struct {
    string            name;
    int               offset [4];
    logic [2:0][19:0] thresholds;
    logic [2:0]       flags;
  } accept_variant_t;

  accept_variant_t accept_variants [ACCEPT_VARIANTS] = '{
    '{name: "none", offset: '{0, 101, 202, 303}, thresholds: {20'h0, 20'h0, 20'h0}, flags: 3'b000},
    '{name: "2_and_3", offset: '{0, 101, 202, 303}, thresholds: {20'hFFFFF, 20'hFFFFF, 20'hFFFFF},
      flags: 3'b110},
    '{name: "1", offset: '{0, 0, 1, 1}, thresholds: {20'h0, 20'h0, 20'hFFFFF}, flags: 3'b001},
    '{name: "all", offset: '{0, 0, 0, 0}, thresholds: {20'hFFFFF, 20'hFFFFF, 20'hFFFFF}, flags: 3'b111}
  };
  localparam int DEFAULT_VARIANT = 1;

  int search_to_fifo = 0;

  task automatic measure_frame(int height, bit last_in_row, int variant);
    accept_variant_t chosen;
    logic [95:0] record_beat;
    logic [2:0] flags;
    bit plain;
    int frame_beats;
    int start_edge;
    int last_edge;
    int first_output;
    int waits;
    int first_wait;
    int spacing;
    int shortest;
    int longest;
    int first_record;
    int last_record;
    int records;
    string spacings;

    chosen = accept_variants[variant];
    plain = !last_in_row && variant == DEFAULT_VARIANT;
    alternate_offset = chosen.offset;
    reference_last = last_in_row;
    reset_engine(1'b1);
    clear_events();
    queue_thresholds(chosen.thresholds);
    queue_height(height, 1'b0);
    queue_frame(height, 1'b0, 1'b0);
    frame_beats = 64 * ROW_BEATS * height;
    run_until_outputs(BLOCK_COLUMNS * height * BLOCK_BEATS, 64 * ROW_BEATS * height + 10000,
                      $sformatf("frame of height %0d", height));
    repeat (SETTLE_CYCLES) tick();
    check_blocks(0, height, $sformatf("frame of height %0d", height));

    if (input_events.size() != frame_beats + CONFIG_BEATS || input_events[CONFIG_BEATS].user !== 4'b1000) begin
      fail($sformatf("frame of height %0d: %0d input beats moved", height, input_events.size()));
    end
    record_beat = output_events[BLOCK_BEATS - 1].data;
    flags = {record_beat[83], record_beat[55], record_beat[27]};
    if (flags !== chosen.flags) begin
      fail($sformatf("frame of height %0d, accepted %s: block (0, 0) has accept flags %b (alternate 3 to 1)",
                     height, chosen.name, flags));
    end
    start_edge = input_events[CONFIG_BEATS].at_edge;
    last_edge = input_events[input_events.size() - 1].at_edge;
    first_output = output_events[0].at_edge;
    waits = 0;
    first_wait = 0;
    foreach (input_waits[i]) begin
      if (input_waits[i] > start_edge && input_waits[i] <= last_edge) begin
        if (waits == 0) begin
          first_wait = input_waits[i];
        end
        waits++;
      end
    end
    if (plain) begin
      search_to_fifo = fifo_writes[0] - block_events[0].at_edge;
    end
    if (height == 1 && plain) begin
      $display("stream_timing: reset_release s_axis_tready_high_edge=%0d", ready_after_release);
    end

    $display("stream_timing: first_block height=%0d reference_row_%0d=%s alternates_accepted=%s cycles=%0d search_start=%0d fifo_write=%0d input_cycles=%0d s_axis_tready_low=%0d",
             height, LAST_SEARCH_ROW, last_in_row ? "last" : "first", chosen.name, first_output - start_edge, block_events[0].at_edge - start_edge, fifo_writes[0] - start_edge,
             last_edge - start_edge + 1, waits);
    if (waits != 0) begin
      $display("frame of height %0d: s_axis_tready first low at edge %0d after the start of frame", height,
               first_wait - start_edge);
    end

    // records
    if (!plain) begin
      return;
    end
    records = BLOCK_COLUMNS * height;
    shortest = 0;
    longest = 0;
    spacings = "";
    for (int block = 1; block < records; block++) begin
      spacing = output_events[BLOCK_BEATS * block + BLOCK_BEATS - 1].at_edge
              - output_events[BLOCK_BEATS * block - 1].at_edge;
      if (block == 1 || spacing < shortest) begin
        shortest = spacing;
      end
      if (spacing > longest) begin
        longest = spacing;
      end
      spacings = {spacings, $sformatf(" %0d", spacing)};
    end
    first_record = output_events[BLOCK_BEATS - 1].at_edge;
    last_record = output_events[BLOCK_BEATS * records - 1].at_edge;
    $display("record spacing, height %0d:%s", height, spacings);
    if (records > 1) begin
      $display("stream_timing: record_spacing height=%0d records=1..%0d mean=%0.2f min=%0d max=%0d",
               height, records, real'(last_record - first_record) / (records - 1), shortest, longest);
    end else begin
      $display("stream_timing: record_spacing height=%0d records=1 none", height);
    end
  endtask

  function automatic string edge_text(int index);
    return index == 0 ? "none" : $sformatf("%0d", index);
  endfunction

  // stall edges
  task automatic measure_stalls();
    int handled;
    int stalls;
    int empty_starts;
    int all_highest;
    int data_highest;
    int load_highest;
    int rise_highest;
    int held_changes;
    int moves_low;
    int phases [$];
    int distinct;
    int group_highest [GROUPS];
    string by_group;

    reset_engine(1'b1);
    clear_events();
    queue_height(STALL_HEIGHT, 1'b0);
    queue_frame(STALL_HEIGHT, 1'b0, 1'b0);
    handled = 0;
    stalls = 0;
    empty_starts = 0;
    all_highest = 0;
    data_highest = 0;
    load_highest = 0;
    rise_highest = 0;
    held_changes = 0;
    moves_low = 0;
    foreach (group_highest[g]) begin
      group_highest[g] = 0;
    end

    // A stall after the search start of a block row's first block sweeps its start across the block's
    // first write into the output FIFO, and a stall after any later block starts at a spread offset.
    while (output_events.size() < BLOCK_COLUMNS * STALL_HEIGHT * BLOCK_BEATS) begin
      block_event_t anchor;
      int offset;
      int record_edge;
      string since;
      int all_last;
      int data_last;
      string latest_group;

      if (edge_number > EDGE_LIMIT - 1000) begin
        fail("stall phases did not finish");
      end
      tick();
      if (block_events.size() == handled) begin
        continue;
      end
      anchor = block_events[block_events.size() - 1];
      handled = block_events.size();
      if (anchor.column == 0) begin
        offset = search_to_fifo - 6 + anchor.row;
      end else begin
        offset = 1 + (29 * stalls) % 127;
      end
      while (edge_number < anchor.at_edge + offset) begin
        tick();
      end

      stall_first_edge = edge_number;
      foreach (stall_last_change[g]) begin
        stall_last_change[g] = 0;
      end
      stall_output_load = 0;
      stall_valid_rise = 0;
      stall_held_changes = 0;
      stall_ready_high = 0;
      stall_fifo_first = 0;
      stall_fifo_last = 0;
      m_axis_tready = 1'b0;
      repeat (STALL_CYCLES) tick();
      m_axis_tready = 1'b1;
      tick();
      tick();
      handled = block_events.size();
      stalls++;

      if (stall_ready_high != 0) begin
        fail("m_axis_tready high inside a stall window");
      end
      all_last = 0;
      data_last = 0;
      latest_group = "none";
      foreach (stall_last_change[g]) begin
        if (stall_last_change[g] > group_highest[g]) begin
          group_highest[g] = stall_last_change[g];
        end
        if (stall_last_change[g] > all_last) begin
          all_last = stall_last_change[g];
        end
        if (g >= FIRST_DATA_GROUP && stall_last_change[g] > data_last) begin
          data_last = stall_last_change[g];
          latest_group = group_name[g];
        end
      end
      record_edge = input_events[1].at_edge;
      since = "the start of frame";
      foreach (output_events[i]) begin
        if (output_events[i].last === 1'b1 && output_events[i].at_edge < stall_first_edge) begin
          record_edge = output_events[i].at_edge;
          since = "the last record";
        end
        if (output_events[i].at_edge >= stall_first_edge && output_events[i].at_edge < stall_first_edge + STALL_CYCLES) begin
          moves_low++;
        end
      end
      phases.push_back(since == "the last record" ? stall_first_edge - record_edge : record_edge - stall_first_edge);
      $display("stall %0d: block (%0d, %0d) search start + %0d, %0d edges after %s, m_axis_tvalid %b and %0d FIFO beats at the first low edge, FIFO writes at low edges %s, pipeline last change %0d, data last change %0d (%s), output register load %s, m_axis_tvalid rise %s",
               stalls, anchor.row, anchor.column, offset, stall_first_edge - record_edge, since, stall_start_valid,
               stall_start_beats, stall_fifo_first == 0 ? "none" : $sformatf("%0d..%0d", stall_fifo_first, stall_fifo_last),
               all_last, data_last, latest_group, edge_text(stall_output_load), edge_text(stall_valid_rise));

      all_highest = all_last > all_highest ? all_last : all_highest;
      data_highest = data_last > data_highest ? data_last : data_highest;
      load_highest = stall_output_load > load_highest ? stall_output_load : load_highest;
      rise_highest = stall_valid_rise > rise_highest ? stall_valid_rise : rise_highest;
      empty_starts += int'(stall_start_valid === 1'b0 && stall_fifo_first != 0);
      held_changes += stall_held_changes;
    end
    repeat (SETTLE_CYCLES) tick();
    check_blocks(0, STALL_HEIGHT, "stall frame");

    phases.sort();
    distinct = 0;
    foreach (phases[i]) begin
      if (i == 0 || phases[i] != phases[i - 1]) begin
        distinct++;
      end
    end
    by_group = "";
    foreach (group_highest[g]) begin
      by_group = {by_group, g == 0 ? "" : ", ", $sformatf("%s %0d", group_name[g], group_highest[g])};
    end
    $display("last change by group over all stalls: %s", by_group);
    $display("stream_timing: stall stalls=%0d length=%0d distinct_phases=%0d empty_register_fifo_written=%0d pipeline_last_edge=%0d data_last_edge=%0d output_load_last_edge=%0d tvalid_rise_last_edge=%0d held_beat_changes=%0d beats_moved_low=%0d",
             stalls, STALL_CYCLES, distinct, empty_starts, all_highest, data_highest, load_highest, rise_highest,
             held_changes, moves_low);
  endtask

  // sink held low from reset
  task automatic measure_held_sink();
    int frame_beats;
    int valid_before;
    int start;
    int ready_edge;
    int waits;

    reset_engine(1'b0);
    clear_events();
    valid_before = valid_edges;
    queue_height(1, 1'b0);
    queue_frame(1, 1'b0, 1'b0);
    frame_beats = 64 * ROW_BEATS + 1;
    start = edge_number;
    while (input_events.size() < frame_beats && edge_number - start < 2 * frame_beats + 1000) begin
      tick();
    end
    repeat (SETTLE_CYCLES) tick();

    ready_edge = edge_number;
    waits = 0;
    foreach (input_waits[i]) begin
      if (input_events.size() != 0 && input_waits[i] > input_events[0].at_edge) begin
        waits++;
      end
    end
    $display("stream_timing: held_sink input_beats=%0d/%0d s_axis_tready_low_in_frame=%0d m_axis_tvalid_high_edges=%0d",
             input_events.size(), frame_beats, waits, valid_edges - valid_before);
    m_axis_tready = 1'b1;
    run_until_outputs(BLOCK_COLUMNS * BLOCK_BEATS, 10000, "frame after the sink rose");
    repeat (SETTLE_CYCLES) tick();
    check_blocks(0, 1, "frame after the sink rose");
    $display("stream_timing: held_sink_release first_beat_after=%0d blocks=%0d", output_events[0].at_edge - ready_edge,
             output_events.size() / BLOCK_BEATS);
  endtask

  // reset on an output beat
  task automatic measure_output_reset();
    int cut_beat;
    int reset_edge;
    int beats_before;
    int valid_in_reset;
    logic valid_after;
    bit moved;

    reset_engine(1'b1);
    clear_events();
    queue_height(2, 1'b0);
    queue_frame(2, 1'b0, 1'b0);
    cut_beat = BLOCK_BEATS + 40;
    run_until_outputs(cut_beat, 20000, "frame before the output reset");
    while (m_axis_tvalid !== 1'b1) begin
      tick();
    end

    rst_n = 1'b0;
    stop_source();
    reset_edge = edge_number;
    beats_before = output_events.size();
    tick();
    moved = output_events.size() == beats_before + 1 && output_events[beats_before].at_edge == reset_edge
            && output_events[beats_before].in_reset;
    valid_after = m_axis_tvalid;
    valid_in_reset = 0;
    repeat (RESET_CYCLES - 1) begin
      tick();
      valid_in_reset += int'(m_axis_tvalid !== 1'b0);
    end
    rst_n = 1'b1;
    source_moves = input_moves;
    repeat (SETTLE_CYCLES) tick();
    $display("stream_timing: reset_output block=%0d beat=%0d moved=%s m_axis_tvalid_after=%b m_axis_tvalid_high_in_reset=%0d beats_after_reset=%0d",
             beats_before / BLOCK_BEATS, beats_before % BLOCK_BEATS, moved ? "yes" : "no", valid_after, valid_in_reset,
             output_events.size() - beats_before - 1);

    beats_before = output_events.size();
    queue_height(1, 1'b0);
    queue_frame(1, 1'b0, 1'b0);
    run_until_outputs(beats_before + BLOCK_COLUMNS * BLOCK_BEATS, 10000, "frame after the output reset");
    repeat (SETTLE_CYCLES) tick();
    check_blocks(beats_before, 1, "frame after the output reset");
    $display("stream_timing: reset_output_next_frame blocks=%0d", (output_events.size() - beats_before) / BLOCK_BEATS);
  endtask

  // reset on an input beat
  task automatic measure_input_reset(string kind);
    int reset_edge;
    int start;
    int beats_before;
    bit moved;

    reset_engine(1'b1);
    clear_events();
    queue_height(kind == "write" ? 2 : 1, kind == "write");
    if (kind != "write") begin
      queue_frame(1, kind == "start_of_frame", kind == "last_beat");
    end
    start = edge_number;
    while (rst_n) begin
      if (edge_number - start > 10000) begin
        fail($sformatf("input reset on the %s: the beat did not move", kind));
      end
      tick();
    end

    reset_edge = edge_number;
    tick();
    stop_source();
    moved = input_events.size() != 0 && input_events[input_events.size() - 1].at_edge == reset_edge
            && input_events[input_events.size() - 1].in_reset;
    repeat (RESET_CYCLES - 1) tick();
    rst_n = 1'b1;
    source_moves = input_moves;
    repeat (SETTLE_CYCLES) tick();
    beats_before = output_events.size();

    // After the cut write the frame comes without a write of its own, so that it runs on the reset value of
    // HEIGHT.
    if (kind != "write") begin
      queue_height(1, 1'b0);
    end
    queue_frame(1, 1'b0, 1'b0);
    start = edge_number;
    while (output_events.size() < beats_before + BLOCK_COLUMNS * BLOCK_BEATS && edge_number - start < 10000) begin
      tick();
    end
    repeat (SETTLE_CYCLES) tick();
    $display("stream_timing: reset_input beat=%s moved=%s outputs_before_next_frame=%0d next_frame_beats=%0d next_frame_blocks=%0d",
             kind, moved ? "yes" : "no", beats_before, output_events.size() - beats_before,
             (output_events.size() - beats_before) / BLOCK_BEATS);
    if (output_events.size() - beats_before == BLOCK_COLUMNS * BLOCK_BEATS) begin
      check_blocks(beats_before, 1, $sformatf("frame after the input reset on the %s", kind));
    end
  endtask

  initial begin
    reset_engine(1'b1);
    for (int height = 1; height <= 4; height++) begin
      for (int last_in_row = 0; last_in_row < 2; last_in_row++) begin
        for (int variant = 0; variant < ACCEPT_VARIANTS; variant++) begin
          measure_frame(height, last_in_row, variant);
        end
      end
    end
    // the other measures take the default pixels and order
    alternate_offset = accept_variants[DEFAULT_VARIANT].offset;
    reference_last = 1'b0;
    measure_stalls();
    measure_held_sink();
    measure_output_reset();
    measure_input_reset("start_of_frame");
    measure_input_reset("last_beat");
    measure_input_reset("write");
    $display("STREAM TIMING DONE at edge %0d", edge_number);
    $finish;
  end

endmodule
