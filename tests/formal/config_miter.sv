// Original and mutant register handshake of the partition under the same pins.
module config_miter
  import trb_pkg::*;
(
  input logic                  src_clk,
  input logic                  src_rst_n,
  input logic                  trc_clk,
  input logic                  trc_rst_n,
  input logic                  cfg_req,
  input logic                  cfg_write,
  input logic [CFG_ADDR_W-1:0] cfg_addr,
  input logic [CFG_DATA_W-1:0] cfg_wdata,
  input logic                  event_accepted,
  input logic                  event_kept,
  input logic                  advance,
  input logic                  open_word
);

  logic                  first;
  logic                  starting;
  logic [1:0]            trc_edges;
  logic                  original_ack;
  logic [CFG_DATA_W-1:0] original_rdata;
  logic                  original_word_reset;
  logic                  original_enable;
  logic [3:0]            original_pair_enable;
  logic [EVENT_W-1:0]    original_match [4];
  logic [EVENT_W-1:0]    original_mask [4];
  logic                  mutant_ack;
  logic [CFG_DATA_W-1:0] mutant_rdata;
  logic                  mutant_word_reset;
  logic                  mutant_enable;
  logic [3:0]            mutant_pair_enable;
  logic [EVENT_W-1:0]    mutant_match [4];
  logic [EVENT_W-1:0]    mutant_mask [4];

  // RESETS
  // Both pins start low together, and the copies start from one arbitrary
  // state, so that a register left uncleared by the mutant takes every value.
  // START_IN_RESET begins two edges into the power-on reset, where both
  // synchronizers already hold reset, because before that the handshake
  // strobes can differ on undefined reset values that the reset clears.
  pin_rules u_pin_rules (
    .trc_clk        (trc_clk),
    .src_clk        (src_clk),
    .trc_rst_n      (trc_rst_n),
    .src_rst_n      (src_rst_n),
    .first          (first),
    .starting       (starting),
    .trc_edges      (trc_edges)
  );

  always_comb begin
    if (first) begin
`include "start.svh"
`ifdef START_IN_RESET
      assume (!u_original.u_restart.u_trc_reset_sync.stage1 && !u_original.u_restart.u_trc_reset_sync.rst_async_n);
      assume (!u_original.u_restart.u_trc_reset_sync.retime && !u_original.u_restart.u_trc_reset_sync.rst_n);
      assume (!u_original.u_restart.u_src_reset_sync.stage1 && !u_original.u_restart.u_src_reset_sync.rst_async_n);
      assume (!u_original.u_restart.u_src_reset_sync.retime && !u_original.u_restart.u_src_reset_sync.rst_n);
`endif
    end
  end

  // COPIES
  config_slice #(.MUTANT(1'b0)) u_original (
    .src_clk        (src_clk),
    .src_rst_n      (src_rst_n),
    .trc_clk        (trc_clk),
    .trc_rst_n      (trc_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .event_accepted (event_accepted),
    .event_kept     (event_kept),
    .advance        (advance),
    .open_word      (open_word),
    .cfg_ack        (original_ack),
    .cfg_rdata      (original_rdata),
    .word_reset     (original_word_reset),
    .enable         (original_enable),
    .pair_enable    (original_pair_enable),
    .match          (original_match),
    .mask           (original_mask)
  );

  config_slice #(.MUTANT(1'b1)) u_mutant (
    .src_clk        (src_clk),
    .src_rst_n      (src_rst_n),
    .trc_clk        (trc_clk),
    .trc_rst_n      (trc_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .event_accepted (event_accepted),
    .event_kept     (event_kept),
    .advance        (advance),
    .open_word      (open_word),
    .cfg_ack        (mutant_ack),
    .cfg_rdata      (mutant_rdata),
    .word_reset     (mutant_word_reset),
    .enable         (mutant_enable),
    .pair_enable    (mutant_pair_enable),
    .match          (mutant_match),
    .mask           (mutant_mask)
  );

  // READ WINDOWS AT THE PINS
  // A read is open from the trc_clk edge that samples its cfg_req toggle
  // until cfg_ack toggles. Its data is defined from that toggle until the
  // next request. A trc_clk reset ends both windows as its pin falls,
  // because the synchronizer asserts asynchronously.
  logic       request_last;
  logic       ack_last;
  logic       read_open;
  logic       read_answered;
  logic [1:0] reset_edges;
  logic       ack_toggled;
  logic       read_defined;
  logic       reset_defined;

  assign ack_toggled = original_ack != ack_last;

  always_ff @(posedge trc_clk) begin
    request_last <= cfg_req;
    ack_last <= original_ack;
  end

  always_ff @(posedge trc_clk or negedge trc_rst_n) begin
    if (!trc_rst_n) begin
      read_open <= 1'b0;
      read_answered <= 1'b0;
    end else if (cfg_req != request_last) begin
      read_open <= !cfg_write;
      read_answered <= 1'b0;
    end else if (ack_toggled) begin
      read_open <= 1'b0;
      read_answered <= read_open;
    end
  end

  // The reset value is reached at the third trc_clk edge with the pin low,
  // behind the two retiming flops of the synchronizer.
  always_ff @(posedge trc_clk) begin
    if (trc_rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign read_defined = read_answered || (read_open && ack_toggled);
  assign reset_defined = !trc_rst_n && reset_edges == 2'd3;

  // EQUAL OUTPUTS
  // CONTROL proves only the handshake strobes, which leave the data
  // registers out of the cone, and CONTROL_PROVED takes them from that run.
  // READ_BACK checks cfg_rdata alone, in the windows where the interface
  // defines it or outside an open read, with the other registers taken as
  // equal from a run with READ_DATA_APART.
  logic original_ack_step;
  logic mutant_ack_step;

  assign original_ack_step = u_original.g_config.u_config.trc_running
    && u_original.g_config.u_config.ack_sync != u_original.g_config.u_config.ack_seen;
  assign mutant_ack_step = u_mutant.g_config.u_config.trc_running
    && u_mutant.g_config.u_config.ack_sync != u_mutant.g_config.u_config.ack_seen;

  always_comb begin
`ifdef CONTROL
    assert (u_original.g_config.u_config.forward == u_mutant.g_config.u_config.forward);
    assert (u_original.g_config.u_config.access == u_mutant.g_config.u_config.access);
    assert (original_ack_step == mutant_ack_step);
`elsif CONTROL_PROVED
    assume (u_original.g_config.u_config.forward == u_mutant.g_config.u_config.forward);
    assume (u_original.g_config.u_config.access == u_mutant.g_config.u_config.access);
    assume (original_ack_step == mutant_ack_step);
`endif
`ifndef CONTROL
    if (!starting) begin
`ifdef READ_BACK
`ifdef RDATA_OUTSTANDING
      if (!read_open) begin
        assert (original_rdata == mutant_rdata);
      end
`else
      if (read_defined || reset_defined) begin
        assert (original_rdata == mutant_rdata);
      end
`endif
`else
`ifndef READ_DATA_APART
      assert (original_rdata == mutant_rdata);
`endif
      assert (original_ack == mutant_ack);
      assert (original_word_reset == mutant_word_reset);
      assert (original_enable == mutant_enable);
      assert (original_pair_enable == mutant_pair_enable);
      for (int k = 0; k < 4; k++) begin
        assert (original_match[k] == mutant_match[k]);
        assert (original_mask[k] == mutant_mask[k]);
      end
`endif
    end
`endif
  end

  // LEMMAS
  // Registers that the mutation leaves alone hold equal values in both
  // copies, and the mutated ones a stated relation. Asserting them makes
  // the output equality inductive for k-induction.
  always_comb begin
`include "lemma.svh"
  end

endmodule
