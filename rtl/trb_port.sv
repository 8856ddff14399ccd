// Trace port partition that filters, compresses and packs one cluster's events.
module trb_port
  import trb_pkg::*;
(
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  src_valid,
  input  logic [EVENT_W-1:0]    src_data,
  output logic                  src_ready,

  input  logic                  trc_clk,
  input  logic                  trc_rst_n,
  input  logic                  word_pop,
  output logic                  word_valid,
  output logic [WORD_W-1:0]     word_data,
  output logic [COUNT_W-1:0]    word_count,
  output logic                  word_reset,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  input  logic                  cfg_flush_req,
  output logic                  cfg_flush_ack,

  input  logic [TS_W-1:0]       ts_gray,

  input  logic                  scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  test_mode,
  output logic [3:0]            scan_out
);

  // CLOCKS AND RESETS
  logic                        src_clock;
  logic                        src_rst_async_n;
  logic                        src_reset_n;
  logic                        src_trc_reset_n;   // trc_rst_n retimed on src_clk
  logic                        trc_reset_n;

  // RESTART
  logic                        src_flag;
  logic                        src_done;
  logic                        src_realign;
  logic                        src_clear;
  logic                        src_running;
  logic                        src_pipe_n;
  logic                        trc_flag;
  logic                        trc_done;
  logic                        trc_realign;
  logic                        trc_clear;
  logic                        trc_running;
  logic                        trc_settled;

  // CONFIGURATION
  logic                        enable;
  logic [3:0]                  pair_enable;
  logic [EVENT_W-1:0]          match [4];
  logic [EVENT_W-1:0]          mask [4];
  logic                        flush_start;
  logic                        flush_written;

  // PIPELINE
  logic                        advance;
  logic                        ready;
  logic                        accepted;
  logic                        take;
  logic [EVENT_W-1:0]          head_event;

  logic                        filter_kept;
  logic [EVENT_W-1:0]          filter_event;
  logic                        filter_close;
  logic                        filter_flush;

  logic [TS_W-1:0]             time_value;
  logic [TS_W-1:0]             head_time;
  logic [TS_W-1:0]             filter_time;
  logic                        time_restart;

  logic                        framing_kept;
  logic                        framing_sync;
  logic [TS_DELTA_W-1:0]       framing_delta;
  logic [TS_W-1:0]             framing_time;
  logic [EVENT_W-1:0]          framing_event;
  logic                        framing_close;
  logic                        framing_flush;

  logic                        compress_kept;
  logic                        compress_sync;
  logic                        compress_hit;
  logic                        compress_force_full;
  logic [HISTORY_INDEX_W-1:0]  compress_index;
  logic [31:0]                 compress_difference;
  logic                        compress_fits16;
  logic                        compress_fits32;
  logic [EVENT_ADDR_W-1:0]     compress_address;
  logic [CODE_W-1:0]           compress_code;
  logic [EVENT_DATA_W-1:0]     compress_data;
  logic [TS_DELTA_W-1:0]       compress_delta;
  logic [TS_W-1:0]             compress_time;
  logic                        compress_close;
  logic                        compress_flush;

  logic                        packet_kept;
  logic                        packet_sync;
  logic [1:0]                  packet_size;
  logic [FULL_BITS-1:0]        packet_bits;
  logic [TS_W-1:0]             packet_time;
  logic                        packet_close;
  logic                        packet_flush;

  logic [1:0]                  packed_count;
  logic [1:0]                  packed_count_next;
  logic [WORD_W-1:0]           packed_first;
  logic [WORD_W-1:0]           packed_second;
  logic                        packed_flush;
  logic                        open_word;

  // SRC CLOCK AND RESET
  trb_clock_mux u_src_clock_mux (
    .func_clk    (src_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (src_clock)
  );

  trb_reset_sync u_src_reset_sync (
    .clk         (src_clock),
    .rst_in_n    (src_rst_n),
    .rst_async_n (src_rst_async_n),
    .rst_n       (src_reset_n)
  );

  trb_reset_sync u_src_trc_reset_sync (
    .clk         (src_clock),
    .rst_in_n    (trc_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_async_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rst_n       (src_trc_reset_n)
  );

  // TRC RESET
  trb_reset_sync u_trc_reset_sync (
    .clk         (trc_clk),
    .rst_in_n    (trc_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_async_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rst_n       (trc_reset_n)
  );

  // RESTART HANDSHAKES
  trb_port_restart #(
    .KEEP_WHEN_BOTH (1'b1)
  ) u_src_restart (
    .clk       (src_clock),
    .rst_n     (src_reset_n),
    .peer_flag (trc_flag),
    .peer_done (trc_done),
    .flag      (src_flag),
    .done      (src_done),
    .realign   (src_realign),
    .clear     (src_clear),
    /* verilator lint_off PINCONNECTEMPTY */
    .settled   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .running   (src_running)
  );

  trb_port_restart u_trc_restart (
    .clk       (trc_clk),
    .rst_n     (trc_reset_n),
    .peer_flag (src_flag),
    .peer_done (src_done),
    .flag      (trc_flag),
    .done      (trc_done),
    .realign   (trc_realign),
    .clear     (trc_clear),
    .settled   (trc_settled),
    .running   (trc_running)
  );

  // The src pipeline is also emptied while trc_clk restarts, because the
  // words it would write are dropped by the realigned write pointers.
  assign src_pipe_n = src_reset_n && !src_realign;

  // TIMESTAMP
  trb_port_timestamp u_timestamp (
    .clk        (src_clock),
    .rst_n      (src_reset_n),
    .ts_gray    (ts_gray),
    .time_value (time_value),
    .restart    (time_restart)
  );

  // SOURCE PORT
  // src_ready drops with the asynchronous reset output, so no event is
  // offered in the cycle in which src_rst_n falls. The trace reset enters
  // through its retimed copy instead, so that src_ready stays a src_clk
  // output for a cluster that is not in reset.
  assign src_ready = ready && src_trc_reset_n && src_rst_async_n;

  trb_port_input u_input (
    .clk           (src_clock),
    .rst_n         (src_pipe_n),
    .running       (src_running),
    .accept_enable (src_trc_reset_n),
    .src_valid     (src_valid),
    .src_data      (src_data),
    .time_value    (time_value),
    .ready         (ready),
    .accepted      (accepted),
    .advance       (advance),
    .take          (take),
    .head_event    (head_event),
    .head_time     (head_time)
  );

  // FILTER
  trb_port_filter u_filter (
    .clk         (src_clock),
    .rst_n       (src_pipe_n),
    .advance     (advance),
    .take        (take),
    .head_event  (head_event),
    .head_time   (head_time),
    .enable      (enable),
    .pair_enable (pair_enable),
    .match       (match),
    .mask        (mask),
    .flush_start (flush_start),
    .stage_kept  (filter_kept),
    .stage_event (filter_event),
    .stage_time  (filter_time),
    .stage_close (filter_close),
    .stage_flush (filter_flush)
  );

  // FRAMING
  trb_port_framing u_framing (
    .clk         (src_clock),
    .rst_n       (src_pipe_n),
    .advance     (advance),
    .enable      (enable),
    .in_kept     (filter_kept),
    .in_event    (filter_event),
    .in_time     (filter_time),
    .head_time   (head_time),
    .in_close    (filter_close),
    .in_flush    (filter_flush),
    .restart     (time_restart),
    .stage_kept  (framing_kept),
    .stage_sync  (framing_sync),
    .stage_delta (framing_delta),
    .stage_time  (framing_time),
    .stage_event (framing_event),
    .stage_close (framing_close),
    .stage_flush (framing_flush)
  );

  // COMPRESSION
  trb_port_compress u_compress (
    .clk              (src_clock),
    .rst_n            (src_pipe_n),
    .advance          (advance),
    .in_kept          (framing_kept),
    .in_sync          (framing_sync),
    .in_delta         (framing_delta),
    .in_time          (framing_time),
    .in_event         (framing_event),
    .next_address     (filter_event[EVENT_DATA_W+:EVENT_ADDR_W]),
    .in_close         (framing_close),
    .in_flush         (framing_flush),
    .stage_kept       (compress_kept),
    .stage_sync       (compress_sync),
    .stage_hit        (compress_hit),
    .stage_force_full (compress_force_full),
    .stage_index      (compress_index),
    .stage_difference (compress_difference),
    .stage_fits16     (compress_fits16),
    .stage_fits32     (compress_fits32),
    .stage_address    (compress_address),
    .stage_code       (compress_code),
    .stage_data       (compress_data),
    .stage_delta      (compress_delta),
    .stage_time       (compress_time),
    .stage_close      (compress_close),
    .stage_flush      (compress_flush)
  );

  // PACKET ASSEMBLY
  trb_port_packet u_packet (
    .clk           (src_clock),
    .rst_n         (src_pipe_n),
    .advance       (advance),
    .in_kept       (compress_kept),
    .in_sync       (compress_sync),
    .in_hit        (compress_hit),
    .in_force_full (compress_force_full),
    .in_index      (compress_index),
    .in_difference (compress_difference),
    .in_fits16     (compress_fits16),
    .in_fits32     (compress_fits32),
    .in_address    (compress_address),
    .in_code       (compress_code),
    .in_data       (compress_data),
    .in_delta      (compress_delta),
    .in_time       (compress_time),
    .in_close      (compress_close),
    .in_flush      (compress_flush),
    .stage_kept    (packet_kept),
    .stage_sync    (packet_sync),
    .stage_size    (packet_size),
    .stage_packet  (packet_bits),
    .stage_time    (packet_time),
    .stage_close   (packet_close),
    .stage_flush   (packet_flush)
  );

  // PACKER
  trb_port_packer u_packer (
    .clk             (src_clock),
    .rst_n           (src_pipe_n),
    .advance         (advance),
    .in_kept         (packet_kept),
    .in_sync         (packet_sync),
    .in_size         (packet_size),
    .in_packet       (packet_bits),
    .in_time         (packet_time),
    .in_close        (packet_close),
    .in_flush        (packet_flush),
    .word_count      (packed_count),
    .word_count_next (packed_count_next),
    .word_first      (packed_first),
    .word_second     (packed_second),
    .word_flush      (packed_flush),
    .open_word       (open_word)
  );

  assign flush_written = advance && packed_flush;

  // WORD FIFO
  trb_port_fifo u_fifo (
    .src_clk          (src_clock),
    .src_rst_n        (src_reset_n),
    .src_realign      (src_realign),
    .src_clear        (src_clear),
    .write_count      (packed_count),
    .write_count_next (packed_count_next),
    .write_first      (packed_first),
    .write_second     (packed_second),
    .advance          (advance),
    .trc_clk          (trc_clk),
    .trc_rst_n        (trc_reset_n),
    .trc_realign      (trc_realign),
    .trc_clear        (trc_clear),
    .trc_running      (trc_running),
    .trc_settled      (trc_settled),
    .word_pop         (word_pop),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_count       (word_count)
  );

  // CROSSING STATUS
  always_ff @(posedge trc_clk) begin
    word_reset <= !trc_running;
  end

  // CONFIGURATION
  trb_port_config u_config (
    .trc_clk        (trc_clk),
    .trc_rst_n      (trc_reset_n),
    .trc_realign    (trc_realign),
    .trc_clear      (trc_clear),
    .trc_running    (trc_running),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .src_clk        (src_clock),
    .src_rst_n      (src_reset_n),
    .src_realign    (src_realign),
    .src_clear      (src_clear),
    .src_running    (src_running),
    .event_accepted (accepted),
    .event_kept     (advance && filter_kept),
    .stalled        (src_running && !advance),
    .open_word      (open_word),
    .enable         (enable),
    .pair_enable    (pair_enable),
    .match          (match),
    .mask           (mask)
  );

  // FLUSH
  trb_port_flush u_flush (
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_reset_n),
    .trc_realign   (trc_realign),
    .trc_clear     (trc_clear),
    .trc_running   (trc_running),
    .cfg_flush_req (cfg_flush_req),
    .cfg_flush_ack (cfg_flush_ack),
    .src_clk       (src_clock),
    .src_rst_n     (src_reset_n),
    .src_realign   (src_realign),
    .src_clear     (src_clear),
    .src_running   (src_running),
    .flush_start   (flush_start),
    .flush_written (flush_written)
  );

  // SCAN
  assign scan_out = 4'b0000;

  // CHECKS
  // The ready flop must already be low when the copy of the trace reset
  // rises, so that only the restart opens the port again. A trace reset
  // shorter than its minimum length can break this. A rise counts only
  // after trc_rst_n was high three src_clk edges before, since until the
  // first reset the synchronizer holds its power-up state.
  assert property (@(posedge src_clock)
    !src_trc_reset_n || $past(src_trc_reset_n) || !$past(trc_rst_n, 3) || !ready);

endmodule
