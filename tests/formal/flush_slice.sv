// Flush handshake of the partition with its restart logic, original or mutant.
module flush_slice #(
  parameter bit MUTANT = 1'b0
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic trc_clk,
  input  logic trc_rst_n,
  input  logic cfg_flush_req,
  input  logic flush_written,
  output logic cfg_flush_ack,
  output logic flush_start,
  output logic word_reset
);

  logic src_reset_n;
  logic src_realign;
  logic src_clear;
  logic src_running;
  logic trc_reset_n;
  logic trc_realign;
  logic trc_clear;
  logic trc_running;

  restart_pair u_restart (
    .src_clk     (src_clk),
    .src_rst_n   (src_rst_n),
    .trc_clk     (trc_clk),
    .trc_rst_n   (trc_rst_n),
    .src_reset_n (src_reset_n),
    .src_realign (src_realign),
    .src_clear   (src_clear),
    .src_running (src_running),
    .trc_reset_n (trc_reset_n),
    .trc_realign (trc_realign),
    .trc_clear   (trc_clear),
    .trc_running (trc_running)
  );

  always_ff @(posedge trc_clk) begin
    word_reset <= !trc_running;
  end

  // FLUSH
  if (MUTANT) begin : g_flush
    trb_port_flush_mutant u_flush (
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
  end else begin : g_flush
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
  end

endmodule
