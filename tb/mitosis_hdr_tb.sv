`timescale 1ns/1ps

// Self-checking testbench of the Mitosis-HDR top level. It loads one case from
// tests/cases/<test>/, streams its input beats into the engine and compares every
// output beat with the case's expected beats in order. Source gaps and sink
// stalls follow the test name, while checkers watch the handshake rules, reset
// behaviour, input rate and throughput, and the run ends with BENCH PASS or
// BENCH FAIL and its reason.
module mitosis_hdr_tb;

  localparam int CAPACITY = 65536;
  localparam int RESET_CYCLES = 10;
  localparam int HOLD_CYCLES = 16;
  localparam int RELEASE_EDGES = 8;
  localparam int DRAIN_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int BLOCK_SLOT_CYCLES = 128;
  // 65 working cycles between stalls is odd, so the stall walks through all
  // 128 phases of a block slot
  localparam int STALL_PERIOD = 66;
  localparam int STEADY_FIRST_RECORD = 8;
  localparam int LOW_REPORT_LIMIT = 20;
  localparam int QUEUE_SETTLE_BEATS = 16;
  localparam int BLOCK_ROW_BEATS = 1024;
  // A third of a 23-cycle search pass, so that three cuts this far apart find a pass ending in the
  // last tile whatever the phase of the search
  localparam int CUT_STEP = 7;

  typedef enum logic [2:0] {
    STARTUP,
    RUNNING,
    HOLDING,
    RESETTING,
    DRAINING
  } phase_t;

  // ports
  logic        clk;
  logic        rst_n;
  logic [95:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  wire  [95:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  mitosis_hdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case data
  logic [103:0] stimulus_beats [0:CAPACITY-1];
  logic [103:0] stimulus2_beats [0:CAPACITY-1];
  logic [99:0]  expected_beats [0:CAPACITY-1];
  logic [99:0]  expected2_beats [0:CAPACITY-1];
  logic [31:0]  lengths [0:3];

  // options
  string test_name;
  string folder;
  int    seed;
  real   period_ns;

  // test modes
  bit reset_test;
  bit measure_rate;
  bit steady_input;
  bit sink_random;
  bit sink_periodic;
  int gap_percent;
  int held_source_beats;
  bit paced_source;
  bit slip_before [0:CAPACITY-1];
  int cut_beats;
  int rounds;
  int round;

  // run state
  phase_t      phase;
  int          part;
  int          cycle;
  int          cycle_limit;
  int          reset_countdown;
  int          hold_countdown;
  int          drain_countdown;
  int          source_index;
  int          output_index;
  int          idle_cycles;
  int          pause_cycles;
  int          release_edges;
  bit          awaiting_take;
  bit          previous_reset;
  bit          reset_seen;
  logic        previous_valid;
  logic        previous_ready;
  logic [99:0] previous_beat;
  int          steady_low_count;
  int          record_count;
  int          anchor_record;
  int          anchor_cycle;
  int          last_record_cycle;
  int          expected_records;
  int unsigned source_random;
  int unsigned sink_random_state;

  int stimulus_count;
  int expected_count;
  int final_part;

  assign stimulus_count = (part == 0) ? int'(lengths[0]) : int'(lengths[2]);
  assign expected_count = (part == 0) ? int'(lengths[1]) : int'(lengths[3]);
  assign final_part = reset_test ? 1 : 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish(0);
  endtask

  function automatic int unsigned step_random(input int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int file_lines(input string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 0 && line[0] != 8'h0A && line[0] != 8'h0D) begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_stimulus(input string name, input int count, input int part_number);
    string path;
    int lines;
    path = {folder, name};
    lines = file_lines(path);
    if (lines < 0) begin
      fail($sformatf("missing case file %s", path));
    end
    if (lines != count) begin
      fail($sformatf("%s has %0d lines, lengths.hex says %0d", path, lines, count));
    end
    if (count > CAPACITY) begin
      fail($sformatf("%s has more than %0d beats", path, CAPACITY));
    end
    if (part_number == 0) begin
      $readmemh(path, stimulus_beats, 0, count - 1);
    end else begin
      $readmemh(path, stimulus2_beats, 0, count - 1);
    end
  endtask

  task automatic load_expected(input string name, input int count, input int part_number);
    string path;
    int lines;
    path = {folder, name};
    lines = file_lines(path);
    if (lines < 0) begin
      fail($sformatf("missing case file %s", path));
    end
    if (lines != count) begin
      fail($sformatf("%s has %0d lines, lengths.hex says %0d", path, lines, count));
    end
    if (count > CAPACITY) begin
      fail($sformatf("%s has more than %0d beats", path, CAPACITY));
    end
    if (part_number == 0) begin
      $readmemh(path, expected_beats, 0, count - 1);
    end else begin
      $readmemh(path, expected2_beats, 0, count - 1);
    end
  endtask

  // options, case files and clock
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("cut=%d", cut_beats)) begin
      cut_beats = 0;
    end
    if (!$value$plusargs("rounds=%d", rounds) || rounds < 1) begin
      rounds = 1;
    end

    reset_test = (test_name == "reset");
    measure_rate = (test_name == "workload");
    steady_input = (test_name == "workload") || (test_name == "exposure_order");
    sink_random = (test_name == "backpressure") || (test_name == "row_parity");
    paced_source = (test_name == "row_parity");
    sink_periodic = (test_name == "stall_phase");
    gap_percent = 0;
    if (test_name == "backpressure") begin
      gap_percent = 5;
    end
    if (test_name == "frames") begin
      gap_percent = 25;
    end
    if (test_name == "row_parity") begin
      gap_percent = 20;
    end

    folder = {"tests/cases/", test_name, "/"};
    if (file_lines({folder, "lengths.hex"}) != 4) begin
      fail($sformatf("missing or malformed %slengths.hex", folder));
    end
    $readmemh({folder, "lengths.hex"}, lengths);
    if (lengths[0] == 0 || lengths[1] == 0) begin
      fail($sformatf("case %s has no stimulus or no expected beats", test_name));
    end
    load_stimulus("stimulus.hex", int'(lengths[0]), 0);
    load_expected("expected.hex", int'(lengths[1]), 0);
    if (reset_test) begin
      if (lengths[2] == 0 || lengths[3] == 0) begin
        fail("reset case has no second part");
      end
      load_stimulus("stimulus2.hex", int'(lengths[2]), 1);
      load_expected("expected2.hex", int'(lengths[3]), 1);
    end

    // The frames case holds the sink from reset until its last start of frame is in, so that every
    // frame waits in the configuration queue before the first one starts.
    held_source_beats = 0;
    if (test_name == "frames") begin
      for (int index = 0; index < int'(lengths[0]); index++) begin
        if (stimulus_beats[index][100] && !stimulus_beats[index][99]) begin
          held_source_beats = index + QUEUE_SETTLE_BEATS;
        end
      end
    end

    // The paced source slips one cycle before the middle image row of every block row, so the row
    // counters cross consecutive 16-row boundaries in opposite cycle parities.
    begin
      int pixel_beats;
      pixel_beats = 0;
      for (int index = 0; index < int'(lengths[0]); index++) begin
        slip_before[index] = 1'b0;
        if (!stimulus_beats[index][99]) begin
          slip_before[index] = paced_source && pixel_beats % BLOCK_ROW_BEATS == BLOCK_ROW_BEATS / 2;
          pixel_beats++;
        end
      end
    end

    expected_records = 0;
    for (int index = 0; index < int'(lengths[1]); index++) begin
      if (expected_beats[index][96]) begin
        expected_records++;
      end
    end
    if (measure_rate && expected_records < 2) begin
      fail("workload case has fewer than two blocks");
    end
    anchor_record = (expected_records > STEADY_FIRST_RECORD + 1) ? STEADY_FIRST_RECORD : 0;

    cycle_limit = 20000 + 4 * int'(lengths[0] + lengths[1] + lengths[2] + lengths[3]);
    source_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    sink_random_state = 32'h7F4A_7C15 ^ (seed * 32'h0001_0003) ^ 32'h2;
    if (source_random == 0) begin
      source_random = 32'h1;
    end
    if (sink_random_state == 0) begin
      sink_random_state = 32'h2;
    end
    $display("test %s, seed %0d, period %0.3f ns, %0d input beats, %0d output beats",
             test_name, seed, period_ns, lengths[0] + lengths[2], lengths[1] + lengths[3]);

    // initial values
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    phase = STARTUP;
    part = 0;
    round = 0;
    cycle = 0;
    reset_countdown = RESET_CYCLES + 2;
    hold_countdown = 0;
    drain_countdown = 0;
    source_index = 0;
    output_index = 0;
    idle_cycles = 0;
    pause_cycles = 0;
    release_edges = 0;
    awaiting_take = 1'b0;
    previous_reset = 1'b0;
    reset_seen = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_beat = '0;
    steady_low_count = 0;
    record_count = 0;
    anchor_cycle = 0;
    last_record_cycle = 0;

    // clock
    clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // run control
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      fail($sformatf("cycle limit of %0d reached with %0d of %0d input and %0d of %0d output beats moved",
                     cycle_limit, source_index, stimulus_count, output_index, expected_count));
    end

    case (phase)
      STARTUP, RESETTING: begin
        reset_countdown <= reset_countdown - 1;
        if (reset_countdown == 1) begin
          rst_n <= 1'b1;
          phase <= RUNNING;
        end
      end

      RUNNING: begin
        if (reset_test && part == 0 && (cut_beats > 0 ? output_index >= cut_beats + CUT_STEP * round
                                                      : source_index >= stimulus_count)) begin
          hold_countdown <= HOLD_CYCLES;
          phase <= HOLDING;
        end
        if (part == final_part && source_index >= stimulus_count && output_index >= expected_count) begin
          drain_countdown <= DRAIN_CYCLES;
          phase <= DRAINING;
        end
      end

      HOLDING: begin
        hold_countdown <= hold_countdown - 1;
        if (hold_countdown == 1) begin
          $display("reset at cycle %0d after %0d of %0d output beats", cycle, output_index, expected_count);
          rst_n <= 1'b0;
          reset_countdown <= RESET_CYCLES;
          if (round + 1 < rounds) begin
            round <= round + 1;
          end else begin
            part <= 1;
          end
          phase <= RESETTING;
        end
      end

      DRAINING: begin
        drain_countdown <= drain_countdown - 1;
        if (drain_countdown == 1) begin
          finish_run();
        end
      end

      default: begin
        fail("bench phase lost");
      end
    endcase
  end

  task automatic finish_run();
    int blocks;
    int span;
    if (measure_rate) begin
      if (record_count != expected_records) begin
        fail($sformatf("saw %0d records, expected %0d", record_count, expected_records));
      end
      blocks = expected_records - 1 - anchor_record;
      span = last_record_cycle - anchor_cycle;
      $display("FIGURE cycles_per_block %0d", (span + blocks - 1) / blocks);
      if (span > BLOCK_SLOT_CYCLES * blocks) begin
        fail($sformatf("%0d blocks took %0d cycles, more than %0d a block", blocks, span, BLOCK_SLOT_CYCLES));
      end
    end
    $display("BENCH PASS");
    $finish(0);
  endtask

  // source
  // The paced source offers a beat every second cycle and pauses two cycles at a time, which keeps every
  // beat it sends in one cycle parity.
  always @(posedge clk) begin
    int next_index;
    int unsigned draw;
    draw = step_random(source_random);
    source_random <= draw;
    if (!rst_n) begin
      source_index <= 0;
      pause_cycles <= 0;
      if (reset_countdown == 1) begin
        present_beat(0);
      end else begin
        idle_source(draw);
      end
    end else begin
      next_index = source_index;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        next_index = source_index + 1;
      end
      source_index <= next_index;
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
        // hold the offered beat
      end else if (next_index >= stimulus_count) begin
        idle_source(draw);
      end else if (paced_source && s_axis_tvalid === 1'b1) begin
        pause_cycles <= int'(slip_before[next_index]) + (((draw % 100) < gap_percent) ? 2 : 0);
        idle_source(draw);
      end else if (paced_source && pause_cycles > 0) begin
        pause_cycles <= pause_cycles - 1;
        idle_source(draw);
      end else if (paced_source) begin
        present_beat(next_index);
      end else if ((draw % 100) < gap_percent) begin
        idle_source(draw);
      end else begin
        present_beat(next_index);
      end
    end
  end

  task automatic present_beat(input int index);
    logic [103:0] beat;
    beat = (part == 0) ? stimulus_beats[index] : stimulus2_beats[index];
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= beat[100:97];
    s_axis_tlast <= beat[96];
    s_axis_tdata <= beat[95:0];
  endtask

  // Idle beats carry scrambled content so that logic ignoring tvalid shows up.
  task automatic idle_source(input int unsigned draw);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= draw[3:0];
    s_axis_tlast <= draw[4];
    s_axis_tdata <= {draw, ~draw, draw ^ 32'h5A5A_A5A5};
  endtask

  // sink
  // The reset case stalls the output from the end of its input, or from its cut in the middle of the
  // search, through the reset, so that the reset meets a frozen engine and no beat moves on its edge.
  always @(posedge clk) begin
    int unsigned draw;
    draw = step_random(sink_random_state);
    sink_random_state <= draw;
    if (reset_test && (phase == HOLDING || phase == RESETTING)) begin
      m_axis_tready <= 1'b0;
    end else if (part == 0 && source_index < held_source_beats) begin
      m_axis_tready <= 1'b0;
    end else if (sink_random) begin
      m_axis_tready <= (draw % 100) >= 30;
    end else if (sink_periodic) begin
      m_axis_tready <= (cycle % STALL_PERIOD) != STALL_PERIOD - 1;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // output beats
  always @(posedge clk) begin
    logic [99:0] expected;
    logic [99:0] actual;
    actual = {1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (!rst_n) begin
      output_index <= 0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (output_index >= expected_count) begin
        fail($sformatf("output beat %0d beyond the %0d expected (part %0d): %025h",
                       output_index, expected_count, part + 1, actual));
      end
      expected = (part == 0) ? expected_beats[output_index] : expected2_beats[output_index];
      if (actual !== expected) begin
        fail($sformatf("output beat %0d of part %0d at cycle %0d: tuser %0d tlast %0d tdata %024h, expected tuser %0d tlast %0d tdata %024h",
                       output_index, part + 1, cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                       expected[98:97], expected[96], expected[95:0]));
      end
      if (m_axis_tlast === 1'b1 && part == 0) begin
        if (record_count == anchor_record) begin
          anchor_cycle <= cycle;
        end
        last_record_cycle <= cycle;
        record_count <= record_count + 1;
      end
      output_index <= output_index + 1;
    end
  end

  // extra beats after the last expected one
  always @(posedge clk) begin
    if (rst_n && previous_reset == 1'b0 && phase != STARTUP && output_index >= expected_count && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid high at cycle %0d after all %0d expected beats of part %0d",
                     cycle, expected_count, part + 1));
    end
  end

  // output register
  // The beat and its sideband change only when the next beat is loaded, so they also hold while
  // m_axis_tvalid is low and after the last beat has left.
  always @(posedge clk) begin
    logic [99:0] beat;
    bit          loaded;
    beat = {1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    loaded = m_axis_tvalid === 1'b1 && (previous_valid !== 1'b1 || previous_ready === 1'b1);
    if (previous_reset == 1'b0 && reset_seen) begin
      if (previous_valid === 1'b1 && previous_ready === 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid fell at cycle %0d before the beat moved", cycle));
      end
      if (!loaded && beat !== previous_beat) begin
        fail($sformatf("output beat changed at cycle %0d with no beat loaded (m_axis_tvalid %b, before %b with m_axis_tready %b): %025h became %025h",
                       cycle, m_axis_tvalid, previous_valid, previous_ready, previous_beat, beat));
      end
    end
    previous_valid <= m_axis_tvalid;
    previous_ready <= m_axis_tready;
    previous_beat <= beat;
  end

  // reset behaviour and unknown controls
  always @(posedge clk) begin
    previous_reset <= !rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (previous_reset) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("in reset at cycle %0d: s_axis_tready %b, m_axis_tvalid %b", cycle, s_axis_tready, m_axis_tvalid));
      end
    end else if (reset_seen) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast)) begin
        fail($sformatf("unknown control output at cycle %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                       cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
    end
  end

  // input taken soon after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      awaiting_take <= 1'b1;
      release_edges <= 0;
    end else if (awaiting_take) begin
      if (s_axis_tready === 1'b1) begin
        awaiting_take <= 1'b0;
      end else if (release_edges + 1 >= RELEASE_EDGES) begin
        fail($sformatf("s_axis_tready still low on rising edge %0d after reset", RELEASE_EDGES));
      end else begin
        release_edges <= release_edges + 1;
      end
    end
  end

  // steady input rate
  always @(posedge clk) begin
    if (steady_input && rst_n && part == 0 && source_index >= 1 && source_index < stimulus_count && s_axis_tready !== 1'b1) begin
      steady_low_count <= steady_low_count + 1;
      if (steady_low_count < LOW_REPORT_LIMIT) begin
        $display("s_axis_tready low at cycle %0d after %0d of %0d input beats", cycle, source_index, stimulus_count);
      end
    end
    if (steady_input && part == 0 && source_index >= stimulus_count && steady_low_count > 0) begin
      fail($sformatf("s_axis_tready was low in %0d cycles of steady input", steady_low_count));
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (rst_n && ((s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) || (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1))) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles >= WATCHDOG_CYCLES && phase != DRAINING) begin
      fail($sformatf("no beat moved for %0d cycles at cycle %0d: %0d of %0d input and %0d of %0d output beats of part %0d",
                     WATCHDOG_CYCLES, cycle, source_index, stimulus_count, output_index, expected_count, part + 1));
    end
  end

endmodule
