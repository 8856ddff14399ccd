// Readers of the source side's running level in the partition, with its restart logic, original or mutant.
module running_slice
  import trb_pkg::*;
#(
  parameter bit MUTANT = 1'b0   // the src restart handshake is the mutant's
) (
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  trc_clk,
  input  logic                  trc_rst_n,
  input  logic                  src_valid,
  input  logic                  advance,
  input  logic                  event_kept,
  input  logic                  open_word,
  input  logic                  flush_written,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic                  cfg_flush_req,
  output logic                  src_ready,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  cfg_flush_ack,
  output logic                  word_reset,
  output logic                  flush_mark,
  output logic                  enable,
  output logic [3:0]            pair_enable,
  output logic [EVENT_W-1:0]    match [4],
  output logic [EVENT_W-1:0]    mask [4],
  output logic                  src_realign
);

  logic src_rst_async_n;
  logic src_reset_n;
  logic src_trc_reset_n;
  logic src_flag;
  logic src_done;
  logic src_clear;
  logic src_running;
  logic src_pipe_n;
  logic trc_reset_n;
  logic trc_flag;
  logic trc_done;
  logic trc_realign;
  logic trc_clear;
  logic trc_running;
  logic ready;
  logic accepted;
  logic flush_start;

  // RESET SYNCHRONIZERS
  trb_reset_sync u_src_reset_sync (
    .clk         (src_clk),
    .rst_in_n    (src_rst_n),
    .rst_async_n (src_rst_async_n),
    .rst_n       (src_reset_n)
  );

  trb_reset_sync u_src_trc_reset_sync (
    .clk         (src_clk),
    .rst_in_n    (trc_rst_n),
    .rst_async_n (),
    .rst_n       (src_trc_reset_n)
  );

  trb_reset_sync u_trc_reset_sync (
    .clk         (trc_clk),
    .rst_in_n    (trc_rst_n),
    .rst_async_n (),
    .rst_n       (trc_reset_n)
  );

  // RESTART HANDSHAKES
  if (MUTANT) begin : g_src_restart
    trb_port_restart_mutant #(
      .KEEP_WHEN_BOTH (1'b1)
    ) u_src_restart (
      .clk       (src_clk),
      .rst_n     (src_reset_n),
      .peer_flag (trc_flag),
      .peer_done (trc_done),
      .flag      (src_flag),
      .done      (src_done),
      .realign   (src_realign),
      .clear     (src_clear),
      .settled   (),
      .running   (src_running)
    );
  end else begin : g_src_restart
    trb_port_restart #(
      .KEEP_WHEN_BOTH (1'b1)
    ) u_src_restart (
      .clk       (src_clk),
      .rst_n     (src_reset_n),
      .peer_flag (trc_flag),
      .peer_done (trc_done),
      .flag      (src_flag),
      .done      (src_done),
      .realign   (src_realign),
      .clear     (src_clear),
      .settled   (),
      .running   (src_running)
    );
  end

  trb_port_restart u_trc_restart (
    .clk       (trc_clk),
    .rst_n     (trc_reset_n),
    .peer_flag (src_flag),
    .peer_done (src_done),
    .flag      (trc_flag),
    .done      (trc_done),
    .realign   (trc_realign),
    .clear     (trc_clear),
    .settled   (),
    .running   (trc_running)
  );

  assign src_pipe_n = src_reset_n && !src_realign;

  always_ff @(posedge trc_clk) begin
    word_reset <= !trc_running;
  end

  // INPUT PAIR
  // Only the valid bits and ready matter here, so the data pins are tied.
  trb_port_input u_input (
    .clk        (src_clk),
    .rst_n      (src_pipe_n),
    .running       (src_running),
    .accept_enable (src_trc_reset_n),
    .src_valid  (src_valid),
    .src_data   ('0),
    .time_value ('0),
    .ready      (ready),
    .accepted   (accepted),
    .advance    (advance),
    .take       (),
    .head_event (),
    .head_time  ()
  );

  assign src_ready = ready && src_trc_reset_n && src_rst_async_n;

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
    .src_clk        (src_clk),
    .src_rst_n      (src_reset_n),
    .src_realign    (src_realign),
    .src_clear      (src_clear),
    .src_running    (src_running),
    .event_accepted (accepted),
    .event_kept     (event_kept),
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
    .src_clk       (src_clk),
    .src_rst_n     (src_reset_n),
    .src_realign   (src_realign),
    .src_clear     (src_clear),
    .src_running   (src_running),
    .flush_start   (flush_start),
    .flush_written (flush_written)
  );

  // The filter is the only reader of flush_start, and it holds its flush
  // flag in reset while src_pipe_n is low, so only this product reaches it.
  assign flush_mark = src_pipe_n && flush_start;

endmodule
