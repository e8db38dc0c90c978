// We hold the input side, the eight SAD tiles and the read side that feeds them and turns their results
// into patches. The search sequencer and the patch reader share the SRAM read ports through the read
// issue, and every read passes capture, alignment and, for the search, the broadcast stage before it
// reaches the tiles. A low m_axis_tready freezes all of this through the stall enable tree, while the
// input side and the output register keep running.
module mitosis_hdr
  import mitosis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [95:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  localparam int TILES = 8;
  localparam int WINDOW_BITS = PIXEL_BITS * WINDOW_PIXELS;
  localparam int DX_CODE_BITS = $clog2(HORIZONTAL_OFFSETS);

  // L4 copies, one for each group of clock gates
  localparam int CAPTURE = 0;
  localparam int ALIGN = 1;
  localparam int PATCH = 2;
  localparam int BROADCAST = 3;
  localparam int COLLECT = 4;
  localparam int CONSENSUS = 5;
  localparam int FIFO = 6;
  localparam int LOCAL_COPIES = 7;

  // L3 twins
  localparam int SRAMS = 0;
  localparam int SEQUENCE = 1;
  localparam int ISSUE_COPIES = 2;

  // reset and stall enable
  logic tile_rst_n;
  logic reset;
  logic spine_enable;
  logic [ISSUE_COPIES-1:0] issue_enable;
  logic [LOCAL_COPIES-1:0] local_enable;

  reset_pipeline u_reset_pipeline (
    .clk,
    .rst_n,
    .tile_rst_n,
    .reset
  );

  stall_enable #(
    .ISSUE_COPIES(ISSUE_COPIES),
    .LOCAL_COPIES(LOCAL_COPIES)
  ) u_stall_enable (
    .clk,
    .reset,
    .m_axis_tready,
    .spine_enable,
    .issue_enable,
    .local_enable
  );

  // input side
  logic frame_valid;
  logic [2:0][19:0] frame_threshold;
  logic [7:0] frame_height;
  logic frame_take;
  logic [3:0][11:0] rows_written;
  logic [11:0] rows_released_alt;
  logic [11:0] rows_released_ref;
  logic [2:0][5:0] alt_read_enable;
  logic [2:0][5:0][7:0] alt_read_address;
  logic [2:0][5:0][63:0] alt_read_data;
  logic [3:0] ref_read_enable;
  logic [3:0][7:0] ref_read_address;
  logic [3:0][63:0] ref_read_data;

  input_side u_input_side (
    .clk,
    .rst_n,
    .reset,
    .scan_en,
    .s_axis_tdata,
    .s_axis_tuser,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .frame_valid,
    .frame_threshold,
    .frame_height,
    .frame_take,
    .rows_written,
    .rows_released_alt,
    .rows_released_ref,
    .alt_read_enable,
    .alt_read_address,
    .alt_read_data,
    .ref_read_enable,
    .ref_read_address,
    .ref_read_data
  );

  // search sequencer and block queue
  localparam int BLOCK_BITS = 12 + 6 + 8 + 3 + 1 + 60;

  logic block_push;
  logic [11:0] block_row_base;
  logic [5:0] block_reference_base;
  logic [7:0] block_row;
  logic [2:0] block_column;
  logic block_last_row;
  logic [2:0][19:0] block_threshold;
  logic search_window_valid;
  logic [1:0] search_window_group;
  logic [5:0] search_window_slot;
  logic [2:0] search_column;
  logic search_reference_valid;
  logic [5:0] search_reference_slot;
  logic search_reference_first;
  logic search_reference_last;
  logic [2:0] descriptors_waiting;

  search_sequencer u_search_sequencer (
    .clk,
    .reset,
    .scan_en,
    .enable(issue_enable[SEQUENCE]),
    .frame_valid,
    .frame_threshold,
    .frame_height,
    .frame_take,
    .rows_written,
    .descriptors_waiting,
    .block_push,
    .block_row_base,
    .block_reference_base,
    .block_row,
    .block_column,
    .block_last_row,
    .block_threshold,
    .window_valid(search_window_valid),
    .window_group(search_window_group),
    .window_slot(search_window_slot),
    .window_column(search_column),
    .reference_valid(search_reference_valid),
    .reference_slot(search_reference_slot),
    .reference_first(search_reference_first),
    .reference_last(search_reference_last)
  );

  // A block's entry waits here from its first read until its consensus, which is fewer than 69
  // enabled cycles after its last read, so at most two blocks are ever in it.
  logic block_pop;
  logic [11:0] consensus_row_base;
  logic [5:0] consensus_reference_base;
  logic [7:0] consensus_row;
  logic [2:0] consensus_column;
  logic consensus_last_row;
  logic [2:0][19:0] consensus_threshold;

  event_queue #(
    .WIDTH(BLOCK_BITS),
    .DEPTH(2)
  ) u_block_queue (
    .clk,
    .reset,
    .scan_en,
    .push(block_push),
    .push_data({block_row_base, block_reference_base, block_row, block_column, block_last_row, block_threshold}),
    .pop(block_pop),
    .valid(),
    .head({consensus_row_base, consensus_reference_base, consensus_row, consensus_column, consensus_last_row,
           consensus_threshold}),
    .count()
  );

  // patch reader
  logic descriptor_valid;
  logic [11:0] descriptor_row_base;
  logic [5:0] descriptor_reference_base;
  logic [7:0] descriptor_row;
  logic [2:0] descriptor_column;
  logic descriptor_last_row;
  logic [2:0][19:0] descriptor_sad;
  logic [2:0][DX_CODE_BITS-1:0] descriptor_dx_code;
  logic [2:0][2:0] descriptor_dy_code;
  logic [2:0] descriptor_accept;
  logic descriptor_take;
  logic [5:0] fifo_read_count;
  logic patch_ready;
  logic patch_record;
  logic patch_from_reference;
  logic [1:0] patch_group;
  logic [5:0] patch_slot;
  logic [2:0] patch_column;
  logic [DX_CODE_BITS-1:0] patch_dx_code;
  logic [1:0] patch_exposure;
  logic patch_grant;
  logic [95:0] record;

  patch_reader u_patch_reader (
    .clk,
    .reset,
    .scan_en,
    .enable(issue_enable[SEQUENCE]),
    .descriptor_valid,
    .descriptor_row_base,
    .descriptor_reference_base,
    .descriptor_row,
    .descriptor_column,
    .descriptor_last_row,
    .descriptor_sad,
    .descriptor_dx_code,
    .descriptor_dy_code,
    .descriptor_accept,
    .descriptor_take,
    .fifo_read_count,
    .request_ready(patch_ready),
    .request_record(patch_record),
    .request_from_reference(patch_from_reference),
    .request_group(patch_group),
    .request_slot(patch_slot),
    .request_column(patch_column),
    .request_dx_code(patch_dx_code),
    .request_exposure(patch_exposure),
    .grant(patch_grant),
    .record,
    .rows_released_alt,
    .rows_released_ref
  );

  // read issue
  logic [2:0][5:0] alt_bank_read;
  logic [3:0] ref_bank_read;
  logic window_read_valid;
  logic [1:0] window_read_group;
  logic [2:0] window_read_rotation;
  logic window_read_left;
  logic window_read_right;
  logic reference_read_valid;
  logic [1:0] reference_read_rotation;
  logic reference_read_first;
  logic reference_read_last;
  logic patch_read_valid;
  logic patch_read_record;
  logic patch_read_from_reference;
  logic [1:0] patch_read_group;
  logic [2:0] patch_read_rotation;
  logic [DX_CODE_BITS-1:0] patch_read_dx_code;
  logic patch_read_left;
  logic patch_read_right;
  logic [1:0] patch_read_exposure;

  read_issue u_read_issue (
    .clk,
    .reset,
    .scan_en,
    .enable(issue_enable[SRAMS]),
    .sram_enable(issue_enable[SRAMS]),
    .window_valid(search_window_valid),
    .window_group(search_window_group),
    .window_slot(search_window_slot),
    .window_column(search_column),
    .reference_valid(search_reference_valid),
    .reference_slot(search_reference_slot),
    .reference_first(search_reference_first),
    .reference_last(search_reference_last),
    .patch_ready,
    .patch_record,
    .patch_from_reference,
    .patch_group,
    .patch_slot,
    .patch_column,
    .patch_dx_code,
    .patch_exposure,
    .patch_grant,
    .alt_read_enable,
    .alt_read_address,
    .ref_read_enable,
    .ref_read_address,
    .alt_bank_read,
    .ref_bank_read,
    .window_read_valid,
    .window_read_group,
    .window_read_rotation,
    .window_read_left,
    .window_read_right,
    .reference_read_valid,
    .reference_read_rotation,
    .reference_read_first,
    .reference_read_last,
    .patch_read_valid,
    .patch_read_record,
    .patch_read_from_reference,
    .patch_read_group,
    .patch_read_rotation,
    .patch_read_dx_code,
    .patch_read_left,
    .patch_read_right,
    .patch_read_exposure
  );

  // capture
  logic [2:0][5:0][63:0] alt_word;
  logic [3:0][63:0] ref_word;
  logic window_capture_valid;
  logic [1:0] window_capture_group;
  logic [2:0] window_capture_rotation;
  logic window_capture_left;
  logic window_capture_right;
  logic reference_capture_valid;
  logic [1:0] reference_capture_rotation;
  logic reference_capture_first;
  logic reference_capture_last;
  logic patch_capture_valid;
  logic patch_capture_record;
  logic patch_capture_from_reference;
  logic [1:0] patch_capture_group;
  logic [2:0] patch_capture_rotation;
  logic [DX_CODE_BITS-1:0] patch_capture_dx_code;
  logic patch_capture_left;
  logic patch_capture_right;
  logic [1:0] patch_capture_exposure;

  read_capture u_read_capture (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[CAPTURE]),
    .alt_read_data,
    .ref_read_data,
    .alt_bank_read,
    .ref_bank_read,
    .window_read_valid,
    .window_read_group,
    .window_read_rotation,
    .window_read_left,
    .window_read_right,
    .reference_read_valid,
    .reference_read_rotation,
    .reference_read_first,
    .reference_read_last,
    .patch_read_valid,
    .patch_read_record,
    .patch_read_from_reference,
    .patch_read_group,
    .patch_read_rotation,
    .patch_read_dx_code,
    .patch_read_left,
    .patch_read_right,
    .patch_read_exposure,
    .alt_word,
    .ref_word,
    .window_valid(window_capture_valid),
    .window_group(window_capture_group),
    .window_rotation(window_capture_rotation),
    .window_left(window_capture_left),
    .window_right(window_capture_right),
    .reference_valid(reference_capture_valid),
    .reference_rotation(reference_capture_rotation),
    .reference_first(reference_capture_first),
    .reference_last(reference_capture_last),
    .patch_valid(patch_capture_valid),
    .patch_record(patch_capture_record),
    .patch_from_reference(patch_capture_from_reference),
    .patch_group(patch_capture_group),
    .patch_rotation(patch_capture_rotation),
    .patch_dx_code(patch_capture_dx_code),
    .patch_left(patch_capture_left),
    .patch_right(patch_capture_right),
    .patch_exposure(patch_capture_exposure)
  );

  // aligners
  logic aligned_window_valid;
  logic [WINDOW_BITS-1:0] aligned_window_row;
  logic aligned_reference_valid;
  logic aligned_reference_first;
  logic aligned_reference_last;
  logic [191:0] aligned_reference_row;

  window_aligner u_window_aligner (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[ALIGN]),
    .alt_word,
    .read_valid(window_capture_valid),
    .read_group(window_capture_group),
    .read_rotation(window_capture_rotation),
    .read_left(window_capture_left),
    .read_right(window_capture_right),
    .window_valid(aligned_window_valid),
    .window_row(aligned_window_row)
  );

  reference_aligner u_reference_aligner (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[ALIGN]),
    .ref_word,
    .read_valid(reference_capture_valid),
    .read_rotation(reference_capture_rotation),
    .read_first(reference_capture_first),
    .read_last(reference_capture_last),
    .reference_valid(aligned_reference_valid),
    .reference_first(aligned_reference_first),
    .reference_last(aligned_reference_last),
    .reference_row(aligned_reference_row)
  );

  // broadcast and chain launch
  logic win_valid;
  logic [WINDOW_BITS-1:0] win_row;
  logic [TILES:0] chain_valid;
  logic [TILES:0] chain_first;
  logic [TILES:0] chain_last;
  logic [TILES:0][191:0] chain_row;

  broadcast u_broadcast (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[BROADCAST]),
    .window_valid(aligned_window_valid),
    .window_row(aligned_window_row),
    .reference_valid(aligned_reference_valid),
    .reference_first(aligned_reference_first),
    .reference_last(aligned_reference_last),
    .reference_row(aligned_reference_row),
    .win_valid,
    .win_row,
    .ref_valid(chain_valid[0]),
    .ref_first(chain_first[0]),
    .ref_last(chain_last[0]),
    .ref_row(chain_row[0])
  );

  // tiles, tile k at vertical offset k - 4
  logic [TILES-1:0] result_valid;
  logic [TILES-1:0][19:0] result_sad;
  logic [TILES-1:0][3:0] result_offset;

  sad_tile u_tile_0 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[0]),
    .ref_in_valid(chain_valid[0]),
    .ref_in_first(chain_first[0]),
    .ref_in_last(chain_last[0]),
    .ref_out_row(chain_row[1]),
    .ref_out_valid(chain_valid[1]),
    .ref_out_first(chain_first[1]),
    .ref_out_last(chain_last[1]),
    .result_valid(result_valid[0]),
    .result_sad(result_sad[0]),
    .result_offset(result_offset[0]),
    .scan_en,
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  sad_tile u_tile_1 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[1]),
    .ref_in_valid(chain_valid[1]),
    .ref_in_first(chain_first[1]),
    .ref_in_last(chain_last[1]),
    .ref_out_row(chain_row[2]),
    .ref_out_valid(chain_valid[2]),
    .ref_out_first(chain_first[2]),
    .ref_out_last(chain_last[2]),
    .result_valid(result_valid[1]),
    .result_sad(result_sad[1]),
    .result_offset(result_offset[1]),
    .scan_en,
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  sad_tile u_tile_2 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[2]),
    .ref_in_valid(chain_valid[2]),
    .ref_in_first(chain_first[2]),
    .ref_in_last(chain_last[2]),
    .ref_out_row(chain_row[3]),
    .ref_out_valid(chain_valid[3]),
    .ref_out_first(chain_first[3]),
    .ref_out_last(chain_last[3]),
    .result_valid(result_valid[2]),
    .result_sad(result_sad[2]),
    .result_offset(result_offset[2]),
    .scan_en,
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  sad_tile u_tile_3 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[3]),
    .ref_in_valid(chain_valid[3]),
    .ref_in_first(chain_first[3]),
    .ref_in_last(chain_last[3]),
    .ref_out_row(chain_row[4]),
    .ref_out_valid(chain_valid[4]),
    .ref_out_first(chain_first[4]),
    .ref_out_last(chain_last[4]),
    .result_valid(result_valid[3]),
    .result_sad(result_sad[3]),
    .result_offset(result_offset[3]),
    .scan_en,
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  sad_tile u_tile_4 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[4]),
    .ref_in_valid(chain_valid[4]),
    .ref_in_first(chain_first[4]),
    .ref_in_last(chain_last[4]),
    .ref_out_row(chain_row[5]),
    .ref_out_valid(chain_valid[5]),
    .ref_out_first(chain_first[5]),
    .ref_out_last(chain_last[5]),
    .result_valid(result_valid[4]),
    .result_sad(result_sad[4]),
    .result_offset(result_offset[4]),
    .scan_en,
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  sad_tile u_tile_5 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[5]),
    .ref_in_valid(chain_valid[5]),
    .ref_in_first(chain_first[5]),
    .ref_in_last(chain_last[5]),
    .ref_out_row(chain_row[6]),
    .ref_out_valid(chain_valid[6]),
    .ref_out_first(chain_first[6]),
    .ref_out_last(chain_last[6]),
    .result_valid(result_valid[5]),
    .result_sad(result_sad[5]),
    .result_offset(result_offset[5]),
    .scan_en,
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  sad_tile u_tile_6 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[6]),
    .ref_in_valid(chain_valid[6]),
    .ref_in_first(chain_first[6]),
    .ref_in_last(chain_last[6]),
    .ref_out_row(chain_row[7]),
    .ref_out_valid(chain_valid[7]),
    .ref_out_first(chain_first[7]),
    .ref_out_last(chain_last[7]),
    .result_valid(result_valid[6]),
    .result_sad(result_sad[6]),
    .result_offset(result_offset[6]),
    .scan_en,
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  sad_tile u_tile_7 (
    .clk,
    .rst_n(tile_rst_n),
    .stage_en(spine_enable),
    .win_row,
    .win_valid,
    .ref_in_row(chain_row[7]),
    .ref_in_valid(chain_valid[7]),
    .ref_in_first(chain_first[7]),
    .ref_in_last(chain_last[7]),
    .ref_out_row(chain_row[8]),
    .ref_out_valid(chain_valid[8]),
    .ref_out_first(chain_first[8]),
    .ref_out_last(chain_last[8]),
    .result_valid(result_valid[7]),
    .result_sad(result_sad[7]),
    .result_offset(result_offset[7]),
    .scan_en,
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[39:32] = '0;

  // result collector and consensus
  logic block_valid;
  logic [2:0][19:0] best_sad;
  logic [2:0][DX_CODE_BITS-1:0] best_dx_code;
  logic [2:0][2:0] best_dy_code;
  logic consensus_valid;
  logic [2:0][19:0] consensus_sad;
  logic [2:0][DX_CODE_BITS-1:0] consensus_dx_code;
  logic [2:0][2:0] consensus_dy_code;
  logic [2:0] consensus_accept;

  result_collector u_result_collector (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[COLLECT]),
    .result_valid,
    .result_sad,
    .result_offset,
    .block_valid,
    .best_sad,
    .best_dx_code,
    .best_dy_code
  );

  consensus u_consensus (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[CONSENSUS]),
    .block_valid,
    .best_sad,
    .best_dx_code,
    .best_dy_code,
    .threshold(consensus_threshold),
    .descriptor_valid(consensus_valid),
    .descriptor_sad(consensus_sad),
    .descriptor_dx_code(consensus_dx_code),
    .descriptor_dy_code(consensus_dy_code),
    .descriptor_accept(consensus_accept)
  );

  // descriptor queue, at most three finished searches and the one in flight
  localparam int DESCRIPTOR_BITS = 12 + 6 + 8 + 3 + 1 + 60 + 3 * DX_CODE_BITS + 9 + 3;

  logic descriptor_push;

  assign descriptor_push = consensus_valid && local_enable[CONSENSUS];
  assign block_pop = descriptor_push;

  event_queue #(
    .WIDTH(DESCRIPTOR_BITS),
    .DEPTH(4)
  ) u_descriptor_queue (
    .clk,
    .reset,
    .scan_en,
    .push(descriptor_push),
    .push_data({consensus_row_base, consensus_reference_base, consensus_row, consensus_column, consensus_last_row,
                consensus_sad, consensus_dx_code, consensus_dy_code, consensus_accept}),
    .pop(descriptor_take),
    .valid(descriptor_valid),
    .head({descriptor_row_base, descriptor_reference_base, descriptor_row, descriptor_column, descriptor_last_row,
           descriptor_sad, descriptor_dx_code, descriptor_dy_code, descriptor_accept}),
    .count(descriptors_waiting)
  );

  // patch aligner
  logic aligned_patch_valid;
  logic aligned_patch_record;
  logic [1:0] aligned_patch_exposure;
  logic [191:0] aligned_patch_row;

  patch_aligner u_patch_aligner (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[PATCH]),
    .alt_word,
    .ref_word,
    .read_valid(patch_capture_valid),
    .read_record(patch_capture_record),
    .read_from_reference(patch_capture_from_reference),
    .read_group(patch_capture_group),
    .read_rotation(patch_capture_rotation),
    .read_dx_code(patch_capture_dx_code),
    .read_left(patch_capture_left),
    .read_right(patch_capture_right),
    .read_exposure(patch_capture_exposure),
    .record,
    .patch_valid(aligned_patch_valid),
    .patch_record(aligned_patch_record),
    .patch_exposure(aligned_patch_exposure),
    .patch_row(aligned_patch_row)
  );

  // output FIFO and output register
  logic fifo_valid;
  logic [98:0] fifo_beat;
  logic fifo_read;

  output_fifo u_output_fifo (
    .clk,
    .reset,
    .scan_en,
    .enable(local_enable[FIFO]),
    .write_valid(aligned_patch_valid),
    .write_record(aligned_patch_record),
    .write_exposure(aligned_patch_exposure),
    .write_row(aligned_patch_row),
    .read(fifo_read),
    .read_valid(fifo_valid),
    .read_beat(fifo_beat),
    .read_count(fifo_read_count)
  );

  output_stage u_output_stage (
    .clk,
    .rst_n,
    .reset,
    .scan_en,
    .fifo_valid,
    .fifo_beat,
    .fifo_read,
    .m_axis_tdata,
    .m_axis_tuser,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready
  );

endmodule
