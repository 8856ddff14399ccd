// Original and mutant trb_port_config alone, every input free after reset.
module config_module_miter
  import trb_pkg::*;
(
  input logic                  trc_clk,
  input logic                  trc_rst_n,
  input logic                  trc_realign,
  input logic                  trc_clear,
  input logic                  trc_running,
  input logic                  cfg_req,
  input logic                  cfg_write,
  input logic [CFG_ADDR_W-1:0] cfg_addr,
  input logic [CFG_DATA_W-1:0] cfg_wdata,
  input logic                  src_clk,
  input logic                  src_rst_n,
  input logic                  src_realign,
  input logic                  src_clear,
  input logic                  src_running,
  input logic                  event_accepted,
  input logic                  event_kept,
  input logic                  stalled,
  input logic                  open_word
);

  logic                  first;
  logic                  starting;
  logic [1:0]            trc_edges;
  logic                  original_ack;
  logic [CFG_DATA_W-1:0] original_rdata;
  logic                  original_enable;
  logic [3:0]            original_pair_enable;
  logic [EVENT_W-1:0]    original_match [4];
  logic [EVENT_W-1:0]    original_mask [4];
  logic                  mutant_ack;
  logic [CFG_DATA_W-1:0] mutant_rdata;
  logic                  mutant_enable;
  logic [3:0]            mutant_pair_enable;
  logic [EVENT_W-1:0]    mutant_match [4];
  logic [EVENT_W-1:0]    mutant_mask [4];

  // RESETS
  // Both sides start in reset together, and the copies start from one
  // arbitrary state, so that a register left uncleared by the mutant takes
  // every value.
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
    if (starting) begin
      assume (trc_clear && src_clear);
    end
    if (first) begin
`include "start.svh"
    end
  end

  // COPIES
  trb_port_config u_original (
    .trc_clk        (trc_clk),
    .trc_rst_n      (trc_rst_n),
    .trc_realign    (trc_realign),
    .trc_clear      (trc_clear),
    .trc_running    (trc_running),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (original_ack),
    .cfg_rdata      (original_rdata),
    .src_clk        (src_clk),
    .src_rst_n      (src_rst_n),
    .src_realign    (src_realign),
    .src_clear      (src_clear),
    .src_running    (src_running),
    .event_accepted (event_accepted),
    .event_kept     (event_kept),
    .stalled        (stalled),
    .open_word      (open_word),
    .enable         (original_enable),
    .pair_enable    (original_pair_enable),
    .match          (original_match),
    .mask           (original_mask)
  );

  trb_port_config_mutant u_mutant (
    .trc_clk        (trc_clk),
    .trc_rst_n      (trc_rst_n),
    .trc_realign    (trc_realign),
    .trc_clear      (trc_clear),
    .trc_running    (trc_running),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (mutant_ack),
    .cfg_rdata      (mutant_rdata),
    .src_clk        (src_clk),
    .src_rst_n      (src_rst_n),
    .src_realign    (src_realign),
    .src_clear      (src_clear),
    .src_running    (src_running),
    .event_accepted (event_accepted),
    .event_kept     (event_kept),
    .stalled        (stalled),
    .open_word      (open_word),
    .enable         (mutant_enable),
    .pair_enable    (mutant_pair_enable),
    .match          (mutant_match),
    .mask           (mutant_mask)
  );

  // EQUAL OUTPUTS
  always_comb begin
    if (!starting) begin
      assert (original_ack == mutant_ack);
      assert (original_rdata == mutant_rdata);
      assert (original_enable == mutant_enable);
      assert (original_pair_enable == mutant_pair_enable);
      for (int k = 0; k < 4; k++) begin
        assert (original_match[k] == mutant_match[k]);
        assert (original_mask[k] == mutant_mask[k]);
      end
    end
  end

  // LEMMAS
  // Registers that the mutation leaves alone hold equal values in both
  // copies, and the mutated ones a stated relation. Asserting them makes
  // the output equality inductive for k-induction.
  always_comb begin
`include "lemma.svh"
  end

endmodule
