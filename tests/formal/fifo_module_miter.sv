// Original and mutant trb_port_fifo alone, every input free from the first step.
module fifo_module_miter
  import trb_pkg::*;
(
  input logic              src_clk,
  input logic              src_rst_n,
  input logic              src_realign,
  input logic              src_clear,
  input logic [1:0]        write_count,
  input logic [1:0]        write_count_next,
  input logic [WORD_W-1:0] write_first,
  input logic [WORD_W-1:0] write_second,
  input logic              trc_clk,
  input logic              trc_rst_n,
  input logic              trc_realign,
  input logic              trc_clear,
  input logic              trc_running,
  input logic              trc_settled,
  input logic              word_pop
);

  logic               first;
  logic               original_advance;
  logic               original_valid;
  logic [WORD_W-1:0]  original_data;
  logic [COUNT_W-1:0] original_count;
  logic               mutant_advance;
  logic               mutant_valid;
  logic [WORD_W-1:0]  mutant_data;
  logic [COUNT_W-1:0] mutant_count;

  // START
  // No reset or clock rule applies: the resets, clears and restart levels
  // are free inputs like the data, and the rules only mark the first step.
  pin_rules u_pin_rules (
    .trc_clk   (trc_clk),
    .src_clk   (src_clk),
    .trc_rst_n (1'b0),
    .src_rst_n (1'b0),
    .first     (first),
    .starting  (),
    .trc_edges ()
  );

  always_comb begin
    if (first) begin
`include "start.svh"
    end
  end

  // COPIES
  trb_port_fifo u_original (
    .src_clk          (src_clk),
    .src_rst_n        (src_rst_n),
    .src_realign      (src_realign),
    .src_clear        (src_clear),
    .write_count      (write_count),
    .write_count_next (write_count_next),
    .write_first      (write_first),
    .write_second     (write_second),
    .advance          (original_advance),
    .trc_clk          (trc_clk),
    .trc_rst_n        (trc_rst_n),
    .trc_realign      (trc_realign),
    .trc_clear        (trc_clear),
    .trc_running      (trc_running),
    .trc_settled      (trc_settled),
    .word_pop         (word_pop),
    .word_valid       (original_valid),
    .word_data        (original_data),
    .word_count       (original_count)
  );

  trb_port_fifo_mutant u_mutant (
    .src_clk          (src_clk),
    .src_rst_n        (src_rst_n),
    .src_realign      (src_realign),
    .src_clear        (src_clear),
    .write_count      (write_count),
    .write_count_next (write_count_next),
    .write_first      (write_first),
    .write_second     (write_second),
    .advance          (mutant_advance),
    .trc_clk          (trc_clk),
    .trc_rst_n        (trc_rst_n),
    .trc_realign      (trc_realign),
    .trc_clear        (trc_clear),
    .trc_running      (trc_running),
    .trc_settled      (trc_settled),
    .word_pop         (word_pop),
    .word_valid       (mutant_valid),
    .word_data        (mutant_data),
    .word_count       (mutant_count)
  );

  // EQUAL OUTPUTS
  always_comb begin
    assert (original_advance == mutant_advance);
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
    assert (original_count == mutant_count);
  end

  // LEMMAS
  always_comb begin
`include "lemma.svh"
  end

endmodule
