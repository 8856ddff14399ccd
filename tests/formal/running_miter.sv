// Original and mutant readers of the source side's running level under the same pins.
module running_miter
  import trb_pkg::*;
(
  input logic                  src_clk,
  input logic                  src_rst_n,
  input logic                  trc_clk,
  input logic                  trc_rst_n,
  input logic                  src_valid,
  input logic                  advance,
  input logic                  event_kept,
  input logic                  open_word,
  input logic                  flush_written,
  input logic                  cfg_req,
  input logic                  cfg_write,
  input logic [CFG_ADDR_W-1:0] cfg_addr,
  input logic [CFG_DATA_W-1:0] cfg_wdata,
  input logic                  cfg_flush_req
);

  logic                  first;
  logic                  starting;
  logic [1:0]            trc_edges;
  logic                  original_ready;
  logic                  original_ack;
  logic [CFG_DATA_W-1:0] original_rdata;
  logic                  original_flush_ack;
  logic                  original_word_reset;
  logic                  original_flush_mark;
  logic                  original_enable;
  logic [3:0]            original_pair_enable;
  logic [EVENT_W-1:0]    original_match [4];
  logic [EVENT_W-1:0]    original_mask [4];
  logic                  original_realign;
  logic                  mutant_ready;
  logic                  mutant_ack;
  logic [CFG_DATA_W-1:0] mutant_rdata;
  logic                  mutant_flush_ack;
  logic                  mutant_word_reset;
  logic                  mutant_flush_mark;
  logic                  mutant_enable;
  logic [3:0]            mutant_pair_enable;
  logic [EVENT_W-1:0]    mutant_match [4];
  logic [EVENT_W-1:0]    mutant_mask [4];
  logic                  mutant_realign;

  // RESETS
  pin_rules u_pin_rules (
    .trc_clk   (trc_clk),
    .src_clk   (src_clk),
    .trc_rst_n (trc_rst_n),
    .src_rst_n (src_rst_n),
    .first     (first),
    .starting  (starting),
    .trc_edges (trc_edges)
  );

  always_comb begin
    if (first) begin
`include "start.svh"
    end
  end

  // COPIES
  running_slice #(.MUTANT(1'b0)) u_original (
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .src_valid     (src_valid),
    .advance       (advance),
    .event_kept    (event_kept),
    .open_word     (open_word),
    .flush_written (flush_written),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_flush_req (cfg_flush_req),
    .src_ready     (original_ready),
    .cfg_ack       (original_ack),
    .cfg_rdata     (original_rdata),
    .cfg_flush_ack (original_flush_ack),
    .word_reset    (original_word_reset),
    .flush_mark    (original_flush_mark),
    .enable        (original_enable),
    .pair_enable   (original_pair_enable),
    .match         (original_match),
    .mask          (original_mask),
    .src_realign   (original_realign)
  );

  running_slice #(.MUTANT(1'b1)) u_mutant (
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .src_valid     (src_valid),
    .advance       (advance),
    .event_kept    (event_kept),
    .open_word     (open_word),
    .flush_written (flush_written),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_flush_req (cfg_flush_req),
    .src_ready     (mutant_ready),
    .cfg_ack       (mutant_ack),
    .cfg_rdata     (mutant_rdata),
    .cfg_flush_ack (mutant_flush_ack),
    .word_reset    (mutant_word_reset),
    .flush_mark    (mutant_flush_mark),
    .enable        (mutant_enable),
    .pair_enable   (mutant_pair_enable),
    .match         (mutant_match),
    .mask          (mutant_mask),
    .src_realign   (mutant_realign)
  );

  // QUIET REALIGNMENT
  // REALIGN_QUIET leaves out the two cases in which the source side's
  // realignment meets a register access or a stall: a configuration request
  // still open there, and the FIFO without room.
  always_comb begin
`ifdef REALIGN_QUIET
    if (original_realign) begin
      assume (u_original.u_config.request_sync == u_original.u_config.ack_toggle);
      assume (advance);
    end
`endif
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (!starting) begin
      assert (original_ready == mutant_ready);
      assert (original_ack == mutant_ack);
      assert (original_rdata == mutant_rdata);
      assert (original_flush_ack == mutant_flush_ack);
      assert (original_word_reset == mutant_word_reset);
      assert (original_flush_mark == mutant_flush_mark);
      assert (original_enable == mutant_enable);
      assert (original_pair_enable == mutant_pair_enable);
      for (int k = 0; k < 4; k++) begin
        assert (original_match[k] == mutant_match[k]);
        assert (original_mask[k] == mutant_mask[k]);
      end
    end
  end

  // LEMMAS
  always_comb begin
`include "lemma.svh"
  end

endmodule
