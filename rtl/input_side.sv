// We admit beats in the input stage, normalize them, pack each pair of beats into three words and write
// the words into the line buffer of their exposure, which reports the rows it holds in full.
module input_side (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [95:0]            s_axis_tdata,
  input  logic [3:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  output logic                   frame_valid,
  output logic [2:0][19:0]       frame_threshold,
  output logic [7:0]             frame_height,
  input  logic                   frame_take,
  output logic [3:0][11:0]       rows_written,
  input  logic [11:0]            rows_released_alt,
  input  logic [11:0]            rows_released_ref,
  input  logic [2:0][5:0]        alt_read_enable,
  input  logic [2:0][5:0][7:0]   alt_read_address,
  output logic [2:0][5:0][63:0]  alt_read_data,
  input  logic [3:0]             ref_read_enable,
  input  logic [3:0][7:0]        ref_read_address,
  output logic [3:0][63:0]       ref_read_data
);

  // write queue depths
  // Admission holds a credit for every entry, so the whole depth is usable. These are the smallest depths
  // with which the cycle model keeps s_axis_tready high over every exposure order, accept pattern and
  // frame mix of its sweep.
  localparam int REFERENCE_QUEUE_DEPTH = 8;
  localparam int ALTERNATE_QUEUE_DEPTH = 6;

  logic [3:0]       credit_return_ref;
  logic [2:0][5:0]  credit_return_alt;
  logic             beat_valid;
  logic [1:0]       beat_exposure;
  logic [3:0]       beat_index;
  logic [95:0]      beat_pixels;
  logic [11:0]      beat_gain;
  logic             normal_valid;
  logic [1:0]       normal_exposure;
  logic [3:0]       normal_index;
  logic [95:0]      normal_pixels;
  logic             pair_valid;
  logic [2:0][63:0] pair_words;
  logic             pair_row_end;
  logic [3:0]       pair_push;

  input_stage #(
    .REFERENCE_QUEUE_DEPTH(REFERENCE_QUEUE_DEPTH),
    .ALTERNATE_QUEUE_DEPTH(ALTERNATE_QUEUE_DEPTH)
  ) u_input_stage (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .frame_valid(frame_valid),
    .frame_threshold(frame_threshold),
    .frame_height(frame_height),
    .frame_take(frame_take),
    .rows_released_alt(rows_released_alt),
    .rows_released_ref(rows_released_ref),
    .credit_return_ref(credit_return_ref),
    .credit_return_alt(credit_return_alt),
    .beat_valid(beat_valid),
    .beat_exposure(beat_exposure),
    .beat_index(beat_index),
    .beat_pixels(beat_pixels),
    .beat_gain(beat_gain)
  );

  normalizer #(
    .TAG_BITS(6)
  ) u_normalizer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(beat_valid),
    .in_tag({beat_exposure, beat_index}),
    .in_pixels(beat_pixels),
    .in_gain(beat_gain),
    .out_valid(normal_valid),
    .out_tag({normal_exposure, normal_index}),
    .out_pixels(normal_pixels)
  );

  word_packer u_word_packer (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(normal_valid),
    .in_odd(normal_index[0]),
    .in_pixels(normal_pixels),
    .out_valid(pair_valid),
    .out_words(pair_words)
  );

  // words to the exposure's line buffer
  assign pair_row_end = &normal_index;

  for (genvar e = 0; e < 4; e++) begin : route
    assign pair_push[e] = pair_valid && normal_exposure == e;
  end

  line_buffer #(
    .BANKS(4),
    .SLOTS(40),
    .QUEUE_DEPTH(REFERENCE_QUEUE_DEPTH)
  ) u_linebuf_ref (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(pair_push[0]),
    .push_row_end(pair_row_end),
    .push_words(pair_words),
    .credit_return(credit_return_ref),
    .rows_written(rows_written[0]),
    .read_enable(ref_read_enable),
    .read_address(ref_read_address),
    .read_data(ref_read_data)
  );

  line_buffer #(
    .BANKS(6),
    .SLOTS(64),
    .QUEUE_DEPTH(ALTERNATE_QUEUE_DEPTH)
  ) u_linebuf_alt1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(pair_push[1]),
    .push_row_end(pair_row_end),
    .push_words(pair_words),
    .credit_return(credit_return_alt[0]),
    .rows_written(rows_written[1]),
    .read_enable(alt_read_enable[0]),
    .read_address(alt_read_address[0]),
    .read_data(alt_read_data[0])
  );

  line_buffer #(
    .BANKS(6),
    .SLOTS(64),
    .QUEUE_DEPTH(ALTERNATE_QUEUE_DEPTH)
  ) u_linebuf_alt2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(pair_push[2]),
    .push_row_end(pair_row_end),
    .push_words(pair_words),
    .credit_return(credit_return_alt[1]),
    .rows_written(rows_written[2]),
    .read_enable(alt_read_enable[1]),
    .read_address(alt_read_address[1]),
    .read_data(alt_read_data[1])
  );

  line_buffer #(
    .BANKS(6),
    .SLOTS(64),
    .QUEUE_DEPTH(ALTERNATE_QUEUE_DEPTH)
  ) u_linebuf_alt3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(pair_push[3]),
    .push_row_end(pair_row_end),
    .push_words(pair_words),
    .credit_return(credit_return_alt[2]),
    .rows_written(rows_written[3]),
    .read_enable(alt_read_enable[2]),
    .read_address(alt_read_address[2]),
    .read_data(alt_read_data[2])
  );

endmodule
