// Register handshake of the partition with its restart logic, original or mutant.
module config_slice
  import trb_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  trc_clk,
  input  logic                  trc_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic                  event_accepted,
  input  logic                  event_kept,
  input  logic                  advance,
  input  logic                  open_word,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  word_reset,
  output logic                  enable,
  output logic [3:0]            pair_enable,
  output logic [EVENT_W-1:0]    match [4],
  output logic [EVENT_W-1:0]    mask [4]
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

  // CONFIGURATION
  if (MUTANT) begin : g_config
    trb_port_config_mutant u_config (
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
      .event_accepted (event_accepted),
      .event_kept     (event_kept),
      .stalled        (src_running && !advance),
      .open_word      (open_word),
      .enable         (enable),
      .pair_enable    (pair_enable),
      .match          (match),
      .mask           (mask)
    );
  end else begin : g_config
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
      .event_accepted (event_accepted),
      .event_kept     (event_kept),
      .stalled        (src_running && !advance),
      .open_word      (open_word),
      .enable         (enable),
      .pair_enable    (pair_enable),
      .match          (match),
      .mask           (mask)
    );
  end

endmodule
