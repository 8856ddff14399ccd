// Packer that places packets into 120-bit words and emits up to two per cycle.
module trb_port_packer
  import trb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 in_kept,
  input  logic                 in_sync,
  input  logic [1:0]           in_size,
  input  logic [FULL_BITS-1:0] in_packet,
  input  logic [TS_W-1:0]      in_time,
  input  logic                 in_close,
  input  logic                 in_flush,
  output logic [1:0]           word_count,
  output logic [1:0]           word_count_next,
  output logic [WORD_W-1:0]    word_first,
  output logic [WORD_W-1:0]    word_second,
  output logic                 word_flush,
  output logic                 open_word
);

  localparam int SEGMENT_W = WORD_W - 1;
  localparam int RESIDUE_MAX = SEGMENT_W - KIND_W;
  localparam int STREAM_W = RESIDUE_MAX + FULL_BITS;
  localparam int TAIL_W = STREAM_W - 2 * SEGMENT_W;
  localparam int FILL_W = $clog2(SEGMENT_W + 1);
  localparam int TOTAL_W = $clog2(STREAM_W + 1);
  localparam int IDLE_W = $clog2(IDLE_CLOSE_CYCLES);
  localparam int SPLIT_W = 2 + FILL_W + 1;
  localparam int FINE_W = 4;
  localparam int FINE_SPAN = (1 << FINE_W) - 1;
  localparam int SHIFTED_W = FULL_BITS + FINE_SPAN;

  // POSITION STATE
  logic [FILL_W-1:0]    fill;            // bits in the open word
  logic                 fill_mark;       // open word starts with a sync
  logic [IDLE_W-1:0]    idle_cycles;

  // POSITION LOGIC
  logic                 idle_close;
  logic                 close_before;
  logic                 close_valid;
  logic [SPLIT_W-1:0]   open_split [4];
  logic [SPLIT_W-1:0]   closed_split;
  logic [SPLIT_W-1:0]   chosen_split;
  logic [1:0]           full_segments;
  logic [FILL_W-1:0]    remainder;
  logic                 tail_close;
  logic                 first_mark;
  logic [FILL_W-1:0]    shift;

  // DATA STAGE REGISTER
  logic [SHIFTED_W-1:0] data_packet;     // packet after the fine shift
  logic [TS_W-1:0]      data_time;
  logic                 data_sync;
  logic [FILL_W-FINE_W-1:0] data_coarse;  // rest of the shift, in steps of 16
  logic                 data_close_before;
  logic                 data_close_valid;
  logic [1:0]           data_residue_select;   // 0 to 2 segment, 3 empty
  logic                 data_first_mark;
  logic                 data_old_mark;
  logic [1:0]           data_count;
  logic                 data_flush;

  // DATA LOGIC
  logic [SEGMENT_W-1:0] residue;
  logic [STREAM_W-1:0]  stream;
  logic [SEGMENT_W-1:0] segment [3];
  logic [SEGMENT_W-1:0] residue_next;

  // WORD SPLIT
  function automatic logic [TOTAL_W-1:0] length_of(input logic [1:0] size);
    logic [TOTAL_W-1:0] length;
    case (size)
      2'd0: length = TOTAL_W'(HIT_BITS);
      2'd1: length = TOTAL_W'(DELTA16_BITS);
      2'd2: length = TOTAL_W'(DELTA32_BITS);
      default: length = TOTAL_W'(FULL_BITS);
    endcase
    return length;
  endfunction

  // Returns the number of full segments, the bits left over and whether the
  // leftover word must close at once.
  function automatic logic [SPLIT_W-1:0] split(input logic [TOTAL_W-1:0] total);
    logic [1:0]         segments;
    logic [TOTAL_W-1:0] rest;
    if (total >= TOTAL_W'(2 * SEGMENT_W)) begin
      segments = 2'd2;
      rest = total - TOTAL_W'(2 * SEGMENT_W);
    end else if (total >= TOTAL_W'(SEGMENT_W)) begin
      segments = 2'd1;
      rest = total - TOTAL_W'(SEGMENT_W);
    end else begin
      segments = 2'd0;
      rest = total;
    end
    return {segments, FILL_W'(rest), rest > TOTAL_W'(RESIDUE_MAX)};
  endfunction

  // CLOSE RULES
  // A word is closed before a sync, at a close mark and after the idle limit,
  // always ahead of the packet of the same cycle, so one cycle never needs
  // more than two words.
  assign idle_close = !in_kept && fill != '0 && idle_cycles == IDLE_W'(IDLE_CLOSE_CYCLES - 1);
  assign close_before = in_sync || in_close || idle_close;
  assign close_valid = close_before && fill != '0;

  // SPLIT CANDIDATES
  // The split is computed for every packet size against the open word and
  // against an empty one, and only then selected, so the fill loop holds
  // one constant adder and the selects.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      open_split[k] = split(TOTAL_W'(fill) + length_of(2'(k)));
    end

    if (!in_kept) begin
      closed_split = split('0);
    end else if (in_sync) begin
      closed_split = split(length_of(in_size) + TOTAL_W'(SYNC_BITS));
    end else begin
      closed_split = split(length_of(in_size));
    end

    if (close_before) begin
      chosen_split = closed_split;
    end else if (in_kept) begin
      chosen_split = open_split[in_size];
    end else begin
      chosen_split = {2'd0, fill, 1'b0};
    end
  end

  // SPLIT RESULT
  assign full_segments = chosen_split[SPLIT_W-1-:2];
  assign remainder = chosen_split[FILL_W:1];

  // Fewer than three free bits cannot hold a kind code, so such a word is
  // closed at once and a kind code never spans two words.
  assign tail_close = chosen_split[0];
  assign first_mark = close_before ? in_sync : fill_mark;

  // POSITION UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      fill_mark <= 1'b0;
      idle_cycles <= '0;
    end else if (advance) begin
      fill <= tail_close ? '0 : remainder;
      fill_mark <= full_segments == 2'd0 && !tail_close && first_mark;

      if (in_kept || fill == '0) begin
        idle_cycles <= '0;
      end else begin
        idle_cycles <= idle_cycles + IDLE_W'(1);
      end
    end
  end

  assign open_word = fill != '0;

  // DATA STAGE REGISTER
  // The shift of the packet to its place in the stream is split: the low
  // four bits act here and the rest in the data stage, so that neither
  // stage carries the whole barrel shifter behind its select fanout.
  always_comb begin
    if (in_sync) begin
      shift = FILL_W'(SYNC_BITS);
    end else if (close_before) begin
      shift = '0;
    end else begin
      shift = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_sync <= 1'b0;
      data_close_before <= 1'b0;
      data_close_valid <= 1'b0;
      data_residue_select <= 2'd3;
      data_count <= 2'd0;
      data_flush <= 1'b0;
      data_packet <= '0;
    end else if (advance) begin
      data_sync <= in_sync;
      data_close_before <= close_before;
      data_close_valid <= close_valid;
      data_residue_select <= tail_close ? 2'd3 : full_segments;
      data_count <= 2'(close_valid) + full_segments + 2'(tail_close);
      data_flush <= in_flush;
      data_packet <= {in_packet, FINE_SPAN'(0)} >> shift[FINE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      data_time <= in_time;
      data_coarse <= shift[FILL_W-1:FINE_W];
      data_first_mark <= first_mark;
      data_old_mark <= fill_mark;
    end
  end

  // STREAM
  always_comb begin
    stream = {data_packet, (STREAM_W - SHIFTED_W)'(0)} >> {data_coarse, FINE_W'(0)};

    if (data_sync) begin
      stream[STREAM_W-1-:SYNC_BITS] = {KIND_SYNC, data_time};
    end

    if (!data_close_before) begin
      stream[STREAM_W-1-:SEGMENT_W] = stream[STREAM_W-1-:SEGMENT_W] | residue;
    end
  end

  assign segment[0] = stream[STREAM_W-1-:SEGMENT_W];
  assign segment[1] = stream[STREAM_W-SEGMENT_W-1-:SEGMENT_W];
  assign segment[2] = {stream[TAIL_W-1:0], (SEGMENT_W - TAIL_W)'(0)};

  // RESIDUE
  always_comb begin
    case (data_residue_select)
      2'd0: residue_next = segment[0];
      2'd1: residue_next = segment[1];
      2'd2: residue_next = segment[2];
      default: residue_next = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue <= '0;
    end else if (advance) begin
      residue <= residue_next;
    end
  end

  // OUTPUT WORDS
  always_comb begin
    if (!rst_n) begin
      word_count_next = 2'd0;
    end else if (advance) begin
      word_count_next = data_count;
    end else begin
      word_count_next = word_count;
    end
  end

  always_ff @(posedge clk) begin
    word_count <= word_count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_flush <= 1'b0;
    end else if (advance) begin
      word_flush <= data_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (data_close_valid) begin
        word_first <= {data_old_mark, residue};
        word_second <= {data_first_mark, segment[0]};
      end else begin
        word_first <= {data_first_mark, segment[0]};
        word_second <= {1'b0, segment[1]};
      end
    end
  end

endmodule
