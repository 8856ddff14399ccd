// Round-robin grant of up to four port words per trace clock cycle.
module trb_top_arbiter
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COUNT_W-1:0]     word_count [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]   word_reset,
  input  logic                   grant_enable,
  input  logic                   pad_request,   // fill the open line with flush padding
  input  logic [NUM_LANES:1]     space_at_least,  // thermometer of the words the buffer can take
  input  logic [BUF_ADDR_W-1:0]  write_address,
  output logic [2:0]             grant_count,
  output logic [NUM_LANES:1]     grant_at_least,  // thermometer of grant_count
  output logic                   pad_go,
  output logic [NUM_PORTS-1:0]   word_pop,
  output logic [NUM_LANES-1:0]   slot_valid,
  output logic [1:0]             slot_order [NUM_PORTS],  // slot of each granted port
  output logic                   slot_pad,
  output logic [BUF_ADDR_W-1:0]  slot_base,
  output logic [COUNT_W-1:0]     granted [NUM_PORTS],
  output logic [COUNT_W-1:0]     count_late [NUM_PORTS],   // word_count one cycle late
  output logic [NUM_PORTS-1:0]   reset_late                // word_reset one cycle late
);

  // A count is kept as a thermometer: bit k is set when at least k ports
  // are counted. Bit 0 is always set and the count saturates at four.
  typedef logic [NUM_LANES:0] count_t;

  function automatic count_t count_sum(input count_t first, input count_t second);
    count_t sum;
    for (int k = 0; k <= NUM_LANES; k++) begin
      sum[k] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k] = sum[k] | (first[i] & second[k-i]);
      end
    end
    return sum;
  endfunction

  // balanced adder tree of pairs
  function automatic count_t count_ports(input logic [NUM_PORTS-1:0] bits);
    count_t pair [NUM_PORTS/2];
    count_t quad [NUM_PORTS/4];
    for (int i = 0; i < NUM_PORTS/2; i++) begin
      pair[i] = {2'b00, bits[2*i] & bits[2*i+1], bits[2*i] | bits[2*i+1], 1'b1};
    end
    for (int i = 0; i < NUM_PORTS/4; i++) begin
      quad[i] = count_sum(pair[2*i], pair[2*i+1]);
    end
    return count_sum(quad[0], quad[1]);
  endfunction

  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] eligible_next;
  count_t               eligible_total;
  logic [NUM_PORTS-1:0] mask;   // ports at or after the round-robin start
  logic [NUM_PORTS-1:0] mask_next;
  logic [NUM_PORTS-1:0] ahead_set [NUM_PORTS];   // ports served before each port
  logic [NUM_PORTS-1:0] ahead_set_next [NUM_PORTS];

  logic                 grant_allowed;
  logic                 grant_go;
  count_t               active_total;
  count_t               ahead [NUM_PORTS];
  logic [2:0]           port_count;
  logic [2:0]           port_granted;   // port grants in the grant register
  logic [NUM_PORTS-1:0] grant;
  logic [1:0]           order [NUM_PORTS];
  logic [1:0]           pad_count;
  logic [NUM_LANES:0]   space_fit;   // bit k: the buffer can take k words
  logic [COUNT_W-1:0]   granted_sum [NUM_PORTS];       // with the grant register
  logic [COUNT_W-1:0]   granted_sum_one [NUM_PORTS];   // plus one

  // PORT COUNTS
  // The wire from the partitions takes much of the cycle, so the count and
  // the reset flag are registered here before any logic. They move together,
  // which keeps each count with its own reset flag.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      count_late[p] <= word_count[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_late <= '1;
    end else begin
      reset_late <= word_reset;
    end
  end

  // ENABLE
  // retimed beside the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_allowed <= 1'b0;
    end else begin
      grant_allowed <= grant_enable;
    end
  end

  assign grant_go = grant_allowed && !pad_request;

  // PORTS AHEAD OF EACH PORT
  // The set of ports that come before each port in the round-robin order is
  // registered with the start, so the grant only counts eligible ports in a
  // fixed set and no rotation or prefix chain sits in the cycle.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahead[p] = count_ports(eligible & ahead_set[p]);
    end
  end

  // GRANTS
  // A port is granted when fewer eligible ports come before it than the
  // buffer can take, that is when some k within the limit exceeds its rank.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic below;
      below = 1'b0;
      for (int k = 1; k <= NUM_LANES; k++) begin
        below = below | (space_at_least[k] & !ahead[p][k]);
      end
      grant[p] = grant_go && eligible[p] && below;
      order[p] = {ahead[p][2], (ahead[p][1] & !ahead[p][2]) | ahead[p][3]};
    end
  end

  // GRANT COUNT
  assign active_total = grant_go ? eligible_total : count_t'(1);

  always_comb begin
    port_count = 3'd0;
    for (int n = 1; n <= NUM_LANES; n++) begin
      if (active_total[n] && space_at_least[n] && !pad_request) begin
        port_count = 3'(n);
      end
    end
  end

  // flush padding to the line end
  // Padding waits for capture too, so a flush never finishes with capture off.
  assign pad_count = 2'd0 - write_address[1:0];
  assign space_fit = {space_at_least, 1'b1};
  assign pad_go = pad_request && grant_allowed && space_fit[{1'b0, pad_count}];

  always_comb begin
    if (pad_request) begin
      grant_count = pad_go ? {1'b0, pad_count} : 3'd0;
    end else begin
      grant_count = port_count;
    end
  end

  // count as a thermometer
  always_comb begin
    for (int n = 1; n <= NUM_LANES; n++) begin
      if (pad_request) begin
        grant_at_least[n] = pad_go && {1'b0, pad_count} >= 3'(n);
      end else begin
        grant_at_least[n] = active_total[n] && space_at_least[n];
      end
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pop <= '0;
      slot_valid <= '0;
      slot_pad <= 1'b0;
    end else begin
      word_pop <= grant;
      for (int k = 0; k < NUM_LANES; k++) begin
        slot_valid[k] <= 3'(k) < grant_count;
      end
      slot_pad <= pad_request;
    end
  end

  // slot order and base
  always_ff @(posedge clk) begin
    slot_base <= write_address;
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot_order[p] <= order[p];
    end
  end

  // NEXT START
  // The start moves past the last port granted one cycle earlier, as held in
  // the grant register. Even and odd cycles therefore form two interleaved
  // round-robin sequences, and no grant feeds back within one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_granted <= '0;
    end else begin
      port_granted <= port_count;
    end
  end

  // last granted port
  always_comb begin
    logic [NUM_PORTS-1:0] last;
    for (int p = 0; p < NUM_PORTS; p++) begin
      last[p] = word_pop[p] && {1'b0, slot_order[p]} == port_granted - 3'd1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic later;
      later = 1'b0;
      for (int q = p; q < NUM_PORTS; q++) begin
        later = later | last[q];
      end
      mask_next[p] = (word_pop == '0) ? mask[p] : !later;
    end
  end

  // order sets for the next start
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (mask_next[p]) begin
          ahead_set_next[p][q] = q < p && mask_next[q];
        end else begin
          ahead_set_next[p][q] = q < p || mask_next[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ahead_set[p] <= NUM_PORTS'((1 << p) - 1);
      end
    end else begin
      mask <= mask_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ahead_set[p] <= ahead_set_next[p];
      end
    end
  end

  // OUTSTANDING WORDS PER PORT
  // The count does not yet hold the grant of this cycle. A port stays
  // eligible with two words outstanding, or with one word if it was not
  // eligible in this cycle, so the flag never waits for the grant. A port
  // down to its last word is granted at most every other cycle. The late
  // count can only hide words, because a word leaves the FIFO only by a
  // granted pop or in a reset.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic some;
      logic several;
      granted_sum[p] = granted[p] + COUNT_W'(word_pop[p]);
      granted_sum_one[p] = granted[p] + COUNT_W'(word_pop[p]) + COUNT_W'(1);
      some = count_late[p] != granted_sum[p];
      several = some && count_late[p] != granted_sum_one[p];
      eligible_next[p] = !reset_late[p] && (several || (some && !eligible[p]));
    end
  end

  // eligible flags and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      eligible_total <= count_t'(1);
    end else begin
      eligible <= eligible_next;
      eligible_total <= count_ports(eligible_next);
    end
  end

  // granted counts
  // The count takes each grant from the grant register, one cycle late, so
  // no adder follows the grant. The flush sees the count one cycle late.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || reset_late[p]) begin
        granted[p] <= count_late[p];
      end else begin
        granted[p] <= granted_sum[p];
      end
    end
  end

  // CHECKS
  // A grant can still go out in the first cycle of the reset flag, when the
  // count may already have stepped over the dropped words. The pop then
  // returns no word and the lanes write a padding word in its slot.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[p] && !reset_late[p]) || count_late[p] != granted_sum[p]);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[p] && $past(reset_late[p])));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    pad_request || 3'($countones(grant)) == port_count);

endmodule
