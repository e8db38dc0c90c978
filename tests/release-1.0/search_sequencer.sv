// Release 1.0's rtl/search_sequencer.sv as of commit caf67d5, copied by git show for the proofs and tests
// that compare the present RTL with it.
// We take one frame at a time from the configuration queue and search its blocks in order, a block row
// only once its rows are in the line buffers. A block is three passes of 23 cycles, one per alternate,
// each reading window rows 16n-4 .. 16n+18 and, in its first 16 cycles, reference rows 16n .. 16n+15.
// The outputs are the registered request for the next cycle's reads; a block's position and thresholds
// go to the consensus unit through the block queue when the block starts.
module search_sequencer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  // frame configuration queue
  input  logic             frame_valid,
  input  logic [2:0][19:0] frame_threshold,
  input  logic [7:0]       frame_height,
  output logic             frame_take,
  // row availability and patch reader backlog
  input  logic [3:0][11:0] rows_written,
  input  logic [2:0]       descriptors_waiting,
  // block queue
  output logic             block_push,
  output logic [11:0]      block_row_base,
  output logic [5:0]       block_reference_base,
  output logic [7:0]       block_row,
  output logic [2:0]       block_column,
  output logic             block_last_row,
  output logic [2:0][19:0] block_threshold,
  // read request for the next cycle
  output logic             window_valid,
  output logic [1:0]       window_group,
  output logic [5:0]       window_slot,
  output logic [2:0]       window_column,
  output logic             reference_valid,
  output logic [5:0]       reference_slot,
  output logic             reference_first,
  output logic             reference_last
);

  localparam int LAST_STEP = 22;
  localparam int LAST_PASS = 2;
  localparam int REFERENCE_ROWS = 40;

  // A row counts as written while the written count is 1 to 2048 rows past it.
  function automatic logic is_written(logic [11:0] written_count, logic [11:0] row);
    logic [11:0] distance;
    distance = written_count - row;
    return (distance != '0) && (distance <= 12'd2048);
  endfunction

  logic frame_active;
  logic running;
  logic [1:0] pass;
  logic [4:0] step;
  logic [7:0] height;
  logic [11:0] row_base;
  logic [5:0] reference_base;

  // row availability
  logic [11:0] alternate_needed;
  logic [11:0] reference_needed;
  logic rows_ready;
  logic row_settling;

  assign alternate_needed = row_base + (block_last_row ? 12'd15 : 12'd18);
  assign reference_needed = row_base + 12'd15;

  // block control
  logic take;
  logic start;
  logic pass_end;
  logic block_end;
  logic next_running;
  logic [1:0] next_pass;
  logic [4:0] next_step;

  assign take = !frame_active && frame_valid;
  assign start = frame_active && !running && !row_settling && rows_ready && (descriptors_waiting < 3'd2);
  assign pass_end = running && (step == 5'(LAST_STEP));
  assign block_end = pass_end && (pass == 2'(LAST_PASS));

  assign frame_take = take && enable;
  assign block_push = start && enable;

  always_comb begin
    next_running = running;
    next_pass = pass;
    next_step = step;
    if (start) begin
      next_running = 1'b1;
      next_pass = '0;
      next_step = '0;
    end else if (block_end) begin
      next_running = 1'b0;
    end else if (pass_end) begin
      next_pass = pass + 2'd1;
      next_step = '0;
    end else if (running) begin
      next_step = step + 5'd1;
    end
  end

  // next request
  logic signed [5:0] row_offset;
  logic [5:0] reference_sum;

  always_comb begin
    row_offset = 6'(signed'({1'b0, next_step})) - 6'sd4;
    if (block_row == '0 && row_offset < 0) begin
      row_offset = '0;
    end
    if (block_last_row && row_offset > 6'sd15) begin
      row_offset = 6'sd15;
    end
  end

  assign reference_sum = reference_base + 6'(next_step);

  // state
  logic clk_state;

  clock_gate gate_state (.clk, .enable, .test_enable(scan_en), .gated_clk(clk_state));

  always_ff @(posedge clk_state) begin
    if (reset) begin
      frame_active <= 1'b0;
      running <= 1'b0;
      pass <= '0;
      step <= '0;
      row_base <= '0;
      reference_base <= '0;
      block_row <= '0;
      block_column <= '0;
      block_last_row <= 1'b0;
      rows_ready <= 1'b0;
      row_settling <= 1'b0;
      window_valid <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      running <= next_running;

      // Readiness is registered, so we wait a cycle after the block row changes.
      rows_ready <= is_written(rows_written[0], reference_needed)
                 && is_written(rows_written[1], alternate_needed)
                 && is_written(rows_written[2], alternate_needed)
                 && is_written(rows_written[3], alternate_needed);
      row_settling <= take || (block_end && block_column == 3'd7);
      pass <= next_pass;
      step <= next_step;

      if (take) begin
        frame_active <= 1'b1;
        block_row <= '0;
        block_column <= '0;
        block_last_row <= (frame_height == 8'd1);
      end

      if (block_end) begin
        block_column <= block_column + 3'd1;
        if (block_column == 3'd7) begin
          block_row <= block_row + 8'd1;
          block_last_row <= (block_row + 8'd2 == height);
          row_base <= row_base + 12'd16;
          reference_base <= (reference_base >= 6'(REFERENCE_ROWS - 16)) ? reference_base - 6'(REFERENCE_ROWS - 16)
                                                                         : reference_base + 6'd16;
          if (block_last_row) begin
            frame_active <= 1'b0;
          end
        end
      end

      window_valid <= next_running;
      reference_valid <= next_running && (next_step < 5'd16);
    end
  end

  // frame configuration and request fields
  always_ff @(posedge clk_state) begin
    if (take) begin
      height <= frame_height;
      block_threshold <= frame_threshold;
    end
    window_group <= next_pass;
    window_slot <= row_base[5:0] + 6'(row_offset);
    window_column <= block_column;
    reference_slot <= (reference_sum >= 6'(REFERENCE_ROWS)) ? reference_sum - 6'(REFERENCE_ROWS) : reference_sum;
    reference_first <= (next_step == '0);
    reference_last <= (next_step == 5'd15);
  end

  assign block_row_base = row_base;
  assign block_reference_base = reference_base;

endmodule
