// Original and mutant flush handshake of the partition under the same pins.
module flush_miter (
  input logic src_clk,
  input logic src_rst_n,
  input logic trc_clk,
  input logic trc_rst_n,
  input logic cfg_flush_req,
  input logic flush_written
);

  logic first;
  logic starting;
  logic [1:0] trc_edges;
  logic original_ack;
  logic original_start;
  logic original_word_reset;
  logic mutant_ack;
  logic mutant_start;
  logic mutant_word_reset;

  // RESETS
  // Both pins start low together, and the copies start from one arbitrary
  // state, so that a register left uncleared by the mutant takes every value.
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
    end
  end

  // COPIES
  flush_slice #(.MUTANT(1'b0)) u_original (
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .cfg_flush_req (cfg_flush_req),
    .flush_written (flush_written),
    .cfg_flush_ack (original_ack),
    .flush_start   (original_start),
    .word_reset    (original_word_reset)
  );

  flush_slice #(.MUTANT(1'b1)) u_mutant (
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .cfg_flush_req (cfg_flush_req),
    .flush_written (flush_written),
    .cfg_flush_ack (mutant_ack),
    .flush_start   (mutant_start),
    .word_reset    (mutant_word_reset)
  );

  // EQUAL OUTPUTS
  always_comb begin
    if (!starting) begin
      assert (original_ack == mutant_ack);
      assert (original_start == mutant_start);
      assert (original_word_reset == mutant_word_reset);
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
