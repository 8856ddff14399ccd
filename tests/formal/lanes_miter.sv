// Original and mutant lane assembly of the top behind one write arbiter, as in cocoa_trb.
module lanes_miter
  import trb_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [COUNT_W-1:0]    word_count [NUM_PORTS],
  input logic [NUM_PORTS-1:0]  word_reset,
  input logic                  grant_enable,
  input logic                  pad_request,
  input logic [NUM_LANES:1]    space_at_least,
  input logic [BUF_ADDR_W-1:0] write_address,
  input logic [NUM_PORTS-1:0]  landing_valid,
  input logic [WORD_W-1:0]     landing_word [NUM_PORTS]
);

  logic                  first;
  logic                  starting;
  logic [NUM_PORTS-1:0]  word_pop;
  logic [NUM_LANES-1:0]  slot_valid;
  logic [1:0]            slot_order [NUM_PORTS];
  logic                  slot_pad;
  logic [BUF_ADDR_W-1:0] slot_base;
  logic [NUM_LANES-1:0]  original_valid;
  logic [BUF_ADDR_W-1:0] original_address [NUM_LANES];
  logic [BUF_WORD_W-1:0] original_data [NUM_LANES];
  logic [NUM_LANES-1:0]  mutant_valid;
  logic [BUF_ADDR_W-1:0] mutant_address [NUM_LANES];
  logic [BUF_WORD_W-1:0] mutant_data [NUM_LANES];

  // RESET
  // One clock drives both sides of the rules. The reset pin is low for the
  // power-on and free after it. The landing words are free inputs, because
  // the mutation reaches only the lanes.
  pin_rules u_pin_rules (
    .trc_clk   (clk),
    .src_clk   (clk),
    .trc_rst_n (rst_n),
    .src_rst_n (rst_n),
    .first     (first),
    .starting  (starting),
    .trc_edges ()
  );

  always_comb begin
    if (first) begin
`include "start.svh"
    end
  end

  // ARBITER
  trb_top_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_count     (word_count),
    .word_reset     (word_reset),
    .grant_enable   (grant_enable),
    .pad_request    (pad_request),
    .space_at_least (space_at_least),
    .write_address  (write_address),
    .grant_count    (),
    .grant_at_least (),
    .pad_go         (),
    .word_pop       (word_pop),
    .slot_valid     (slot_valid),
    .slot_order     (slot_order),
    .slot_pad       (slot_pad),
    .slot_base      (slot_base),
    .granted        (),
    .count_late     (),
    .reset_late     ()
  );

  // COPIES
  trb_top_lanes u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_pop      (word_pop),
    .slot_valid    (slot_valid),
    .slot_order    (slot_order),
    .slot_pad      (slot_pad),
    .slot_base     (slot_base),
    .landing_valid (landing_valid),
    .landing_word  (landing_word),
    .lane_valid    (original_valid),
    .lane_address  (original_address),
    .lane_data     (original_data)
  );

  trb_top_lanes_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_pop      (word_pop),
    .slot_valid    (slot_valid),
    .slot_order    (slot_order),
    .slot_pad      (slot_pad),
    .slot_base     (slot_base),
    .landing_valid (landing_valid),
    .landing_word  (landing_word),
    .lane_valid    (mutant_valid),
    .lane_address  (mutant_address),
    .lane_data     (mutant_data)
  );

  // EQUAL OUTPUTS
  // A bank takes a lane's address and word only with its valid bit, so
  // those are compared where the valid bit is high.
  always_comb begin
    if (!starting) begin
      assert (original_valid == mutant_valid);
      for (int j = 0; j < NUM_LANES; j++) begin
        if (original_valid[j]) begin
          assert (original_address[j] == mutant_address[j]);
          assert (original_data[j] == mutant_data[j]);
        end
      end
    end
  end

  // LEMMAS
  always_comb begin
`include "lemma.svh"
  end

endmodule
