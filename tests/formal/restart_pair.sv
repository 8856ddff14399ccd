// Reset synchronizers and restart handshakes of the partition, as in trb_port.
module restart_pair (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic trc_clk,
  input  logic trc_rst_n,
  output logic src_reset_n,
  output logic src_realign,
  output logic src_clear,
  output logic src_running,
  output logic trc_reset_n,
  output logic trc_realign,
  output logic trc_clear,
  output logic trc_running
);

  logic src_flag;
  logic src_done;
  logic trc_flag;
  logic trc_done;

  // RESET SYNCHRONIZERS
  trb_reset_sync u_src_reset_sync (
    .clk         (src_clk),
    .rst_in_n    (src_rst_n),
    .rst_async_n (),
    .rst_n       (src_reset_n)
  );

  trb_reset_sync u_trc_reset_sync (
    .clk         (trc_clk),
    .rst_in_n    (trc_rst_n),
    .rst_async_n (),
    .rst_n       (trc_reset_n)
  );

  // RESTART HANDSHAKES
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

endmodule
