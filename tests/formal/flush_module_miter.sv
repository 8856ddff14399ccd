// Original and mutant trb_port_flush alone, every input free after reset.
module flush_module_miter (
  input logic trc_clk,
  input logic trc_rst_n,
  input logic trc_realign,
  input logic trc_clear,
  input logic trc_running,
  input logic cfg_flush_req,
  input logic src_clk,
  input logic src_rst_n,
  input logic src_realign,
  input logic src_clear,
  input logic src_running,
  input logic flush_written
);

  logic first;
  logic starting;
  logic [1:0] trc_edges;
  logic original_ack;
  logic original_start;
  logic mutant_ack;
  logic mutant_start;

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
  trb_port_flush u_original (
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .trc_realign   (trc_realign),
    .trc_clear     (trc_clear),
    .trc_running   (trc_running),
    .cfg_flush_req (cfg_flush_req),
    .cfg_flush_ack (original_ack),
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .src_realign   (src_realign),
    .src_clear     (src_clear),
    .src_running   (src_running),
    .flush_start   (original_start),
    .flush_written (flush_written)
  );

  trb_port_flush_mutant u_mutant (
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .trc_realign   (trc_realign),
    .trc_clear     (trc_clear),
    .trc_running   (trc_running),
    .cfg_flush_req (cfg_flush_req),
    .cfg_flush_ack (mutant_ack),
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .src_realign   (src_realign),
    .src_clear     (src_clear),
    .src_running   (src_running),
    .flush_start   (mutant_start),
    .flush_written (flush_written)
  );

  // EQUAL OUTPUTS
  always_comb begin
    if (!starting) begin
      assert (original_ack == mutant_ack);
      assert (original_start == mutant_start);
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
