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

`ifdef FROM_RESTART
  // RESTART IN THE POWER-ON
  // The restart state has both synchronizers in reset, as START_IN_RESET
  // assumes, and each side has since taken an edge in reset, so both
  // restart flags are up and neither side runs. From a fully arbitrary start
  // the acknowledge toggles can already differ when the synchronizers hold
  // reset, and the trc side may still run on its undefined flag for one
  // edge. FROM_RESTART therefore checks the strobes only from the restart
  // state on, and RESET_HELD from the synchronizer state alone.
  logic reset_held;
  logic restart_state;
  logic restart_seen;   // from the step after the first restart state
  logic restarted;

  assign reset_held = !u_original.u_restart.u_trc_reset_sync.stage1
    && !u_original.u_restart.u_trc_reset_sync.rst_async_n && !u_original.u_restart.u_trc_reset_sync.retime
    && !u_original.u_restart.u_trc_reset_sync.rst_n
    && !u_original.u_restart.u_src_reset_sync.stage1 && !u_original.u_restart.u_src_reset_sync.rst_async_n
    && !u_original.u_restart.u_src_reset_sync.retime && !u_original.u_restart.u_src_reset_sync.rst_n;

`ifdef RESET_HELD
  assign restart_state = reset_held;
`else
  assign restart_state = reset_held
    && u_original.u_restart.u_trc_restart.flag && !u_original.u_restart.u_trc_restart.release_wait
    && u_original.u_restart.u_src_restart.flag && !u_original.u_restart.u_src_restart.release_wait;
`endif

  held_flag u_restart_seen (
    .set  (restart_state),
    .seen (restart_seen)
  );

  assign restarted = restart_state || restart_seen;

`ifdef POWER_ON_REACH
  // The restart state comes while the power-on still holds both pins low.
  // The registers that must agree up to it are listed in lemma.svh.
  always_comb begin
    assert (starting || restarted);
  end
`endif
`endif

  // READ WINDOWS AT THE PINS
  // A read is open from the trc_clk edge that samples its cfg_req toggle
  // until cfg_ack toggles. Its data is defined from that toggle until the
  // next request. A trc_clk reset ends both windows as its pin falls,
  // because the synchronizer asserts asynchronously.
  logic       request_last;
  logic       ack_last;
  logic       read_open;
  logic       read_answered;
  logic [1:0] reset_edges = 2'd0;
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

`ifdef HOST_RULE
  // HOST
  // The top toggles cfg_req only while its registered copy of word_reset is
  // low, and only once cfg_ack has toggled or a port reset has ended the
  // access before. A trc_clk reset leaves cfg_req free, which covers the top
  // clearing it.
  logic top_word_reset;
  logic access_open;

  always_ff @(posedge trc_clk) begin
    top_word_reset <= original_word_reset;
  end

  always_ff @(posedge trc_clk or negedge trc_rst_n) begin
    if (!trc_rst_n) begin
      access_open <= 1'b0;
    end else if (cfg_req != request_last) begin
      access_open <= 1'b1;
    end else if (ack_toggled || top_word_reset) begin
      access_open <= 1'b0;
    end
  end

  always_comb begin
    if (trc_rst_n && cfg_req != request_last) begin
      assume (!top_word_reset && (!access_open || ack_toggled));
    end
  end
`endif

  // EQUAL OUTPUTS
  // CONTROL proves only the handshake strobes, which leave the data
  // registers out of the cone, and CONTROL_PROVED takes them from that run.
  // READ_BACK checks cfg_rdata alone, in the windows where the interface
  // defines it or outside an open read, with the other registers taken as
  // equal from a run with READ_DATA_APART. READ_CONTROL checks only the read
  // handshake relations below. POWER_ON_REACH compares no output, because
  // its lemmas hold every output register equal up to the restart state.
  logic original_ack_step;
  logic mutant_ack_step;

  assign original_ack_step = u_original.g_config.u_config.trc_running
    && u_original.g_config.u_config.ack_sync != u_original.g_config.u_config.ack_seen;
  assign mutant_ack_step = u_mutant.g_config.u_config.trc_running
    && u_mutant.g_config.u_config.ack_sync != u_mutant.g_config.u_config.ack_seen;

  always_comb begin
`ifdef FROM_RESTART
    if (restarted) begin
`endif
`ifdef CONTROL
    assert (u_original.g_config.u_config.forward == u_mutant.g_config.u_config.forward);
    assert (u_original.g_config.u_config.access == u_mutant.g_config.u_config.access);
    assert (original_ack_step == mutant_ack_step);
`elsif CONTROL_PROVED
    assume (u_original.g_config.u_config.forward == u_mutant.g_config.u_config.forward);
    assume (u_original.g_config.u_config.access == u_mutant.g_config.u_config.access);
    assume (original_ack_step == mutant_ack_step);
`endif
`ifdef FROM_RESTART
    end
`endif
`ifndef CONTROL
`ifndef READ_CONTROL
`ifndef POWER_ON_REACH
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
`endif
`endif
  end

  // LEMMAS
  // Registers that the mutation leaves alone hold equal values in both
  // copies, and the mutated ones a stated relation. Asserting them makes
  // the output equality inductive for k-induction.
  always_comb begin
`include "lemma.svh"
  end

  // READ HANDSHAKE
  // Relations of the original copy to the read windows that make the
  // cfg_rdata check inductive. READ_CONTROL proves them with abc pdr, which
  // can close them because no data register is in their cone, and
  // READ_CONTROL_PROVED takes them from that run.
  logic trc_synchronized;
  logic src_sees_trc_flag;
  logic toggles_agree;

  assign trc_synchronized = u_original.u_restart.u_trc_reset_sync.stage1
    && u_original.u_restart.u_trc_reset_sync.rst_async_n && u_original.u_restart.u_trc_reset_sync.retime
    && u_original.u_restart.u_trc_reset_sync.rst_n;
  assign src_sees_trc_flag = u_original.u_restart.u_src_restart.u_peer_sync.stage1[1]
    || u_original.u_restart.u_src_restart.u_peer_sync.q[1];

  // Request toggle up to the synchronized acknowledge, ack_seen left out
  assign toggles_agree = u_original.g_config.u_config.request_toggle == u_original.g_config.u_config.u_request_sync.stage1
    && u_original.g_config.u_config.u_request_sync.stage1 == u_original.g_config.u_config.u_request_sync.q
    && u_original.g_config.u_config.u_request_sync.q == u_original.g_config.u_config.ack_toggle
    && u_original.g_config.u_config.ack_toggle == u_original.g_config.u_config.u_ack_sync.stage1
    && u_original.g_config.u_config.u_ack_sync.stage1 == u_original.g_config.u_config.ack_sync;

`ifdef READ_CONTROL
`define READ_FACT assert
`elsif READ_CONTROL_PROVED
`define READ_FACT assume
`endif
`ifdef READ_FACT
  always_comb begin
    // trc_clk reset
    if (reset_edges != 2'd0) begin
      `READ_FACT (!u_original.u_restart.u_trc_reset_sync.stage1 && !u_original.u_restart.u_trc_reset_sync.rst_async_n
                  && !u_original.u_restart.u_trc_reset_sync.retime);
    end
    if (reset_edges[1]) begin
      `READ_FACT (!u_original.u_restart.u_trc_reset_sync.rst_n);
    end
    if (reset_edges == 2'd3 || (trc_rst_n && !trc_synchronized)) begin
      `READ_FACT (!original_ack);
    end

    // pin register
    if (trc_edges != 2'd0) begin
      `READ_FACT (request_last == u_original.g_config.u_config.request_pin);
    end

    // answered read
    if (read_defined) begin
      `READ_FACT (trc_synchronized && !u_original.u_restart.u_trc_restart.flag && !src_sees_trc_flag);
      `READ_FACT (u_original.g_config.u_config.request_pin == u_original.g_config.u_config.request_last);
      `READ_FACT (toggles_agree && u_original.g_config.u_config.ack_sync == u_original.g_config.u_config.ack_seen);
    end

    // acknowledge step of an open read
    if (read_open && original_ack_step) begin
      `READ_FACT (!src_sees_trc_flag && toggles_agree);
    end
  end
`undef READ_FACT
`endif

  // READ DATA
  // With the relations above, both copies hold the data of the answered
  // read, and the reset value from the third trc_clk edge of a reset.
`ifdef READ_CONTROL_PROVED
  always_comb begin
    if (reset_edges == 2'd3) begin
      assert (original_rdata == '0 && mutant_rdata == '0);
    end
    if (trc_edges != 2'd0 && ack_toggled) begin
      assert (original_rdata == mutant_rdata);
    end
    if (read_defined) begin
      assert (original_rdata == u_original.g_config.u_config.read_data);
      assert (mutant_rdata == u_original.g_config.u_config.read_data);
    end
  end
`endif

endmodule
