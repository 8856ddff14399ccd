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
  input  logic [2:0]             space_limit,   // words the buffer can take this cycle
  input  logic [BUF_ADDR_W-1:0]  write_address,
  output logic [2:0]             grant_count,
  output logic [NUM_LANES:1]     grant_at_least,  // thermometer of grant_count
  output logic                   pad_go,
  output logic [NUM_PORTS-1:0]   word_pop,
  output logic [NUM_LANES-1:0]   slot_valid,
  output logic [1:0]             slot_order [NUM_PORTS],  // slot of each granted port
  output logic                   slot_pad,
  output logic [BUF_ADDR_W-1:0]  slot_base,
  output logic [COUNT_W-1:0]     granted [NUM_PORTS]
);

  // A count is kept as a thermometer: bit k is set when at least k ports
  // are counted. Bit 0 is always set and the count saturates at four.
  typedef logic [NUM_LANES:0] count_t;

  function automatic count_t count_first(input logic [NUM_PORTS-1:0] bits, input int length);
    count_t count;
    count = count_t'(1);
    for (int i = 0; i < length; i++) begin
      count = count | ({count[NUM_LANES-1:0], 1'b0} & {(NUM_LANES+1){bits[i]}});
    end
    return count;
  endfunction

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

  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] eligible_next;
  count_t               eligible_total;
  logic [NUM_PORTS-1:0] mask;   // ports at or after the round-robin start

  logic                 grant_allowed;
  logic [NUM_PORTS-1:0] active;
  logic [NUM_PORTS-1:0] high;
  logic [NUM_PORTS-1:0] low;
  count_t               high_total;
  count_t               active_total;
  count_t               high_before [NUM_PORTS];
  count_t               low_after_high [NUM_PORTS];
  count_t               ahead [NUM_PORTS];
  logic [2:0]           port_limit;
  logic [NUM_LANES:0]   limit_is;
  logic [2:0]           port_count;
  logic [2:0]           port_granted;   // port grants in the grant register
  logic [NUM_PORTS-1:0] grant;
  logic [1:0]           order [NUM_PORTS];
  logic [NUM_PORTS-1:0] mask_next;
  logic [1:0]           pad_count;

  // ENABLE
  // retimed beside the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_allowed <= 1'b0;
    end else begin
      grant_allowed <= grant_enable;
    end
  end

  // PRIORITY ORDER
  // Ports from the start upward come first, then the ports below it. The
  // start is kept as a mask, so no rotation sits in the loop.
  assign active = (grant_allowed && !pad_request) ? eligible : '0;
  assign high = active & mask;
  assign low = active & ~mask;

  // PORTS AHEAD OF EACH PORT
  always_comb begin
    high_total = count_first(high, NUM_PORTS);
    active_total = (grant_allowed && !pad_request) ? eligible_total : count_t'(1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      high_before[p] = count_first(high, p);
      low_after_high[p] = count_sum(high_total, count_first(low, p));
      ahead[p] = mask[p] ? high_before[p] : low_after_high[p];
    end
  end

  // GRANTS
  assign port_limit = pad_request ? 3'd0 : space_limit;

  // limit as one-hot
  always_comb begin
    for (int k = 0; k <= NUM_LANES; k++) begin
      limit_is[k] = port_limit == 3'(k);
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic below;
      below = 1'b0;
      for (int k = 1; k <= NUM_LANES; k++) begin
        below = below | (limit_is[k] & !ahead[p][k]);
      end
      grant[p] = active[p] && below;
      order[p] = {ahead[p][2], (ahead[p][1] & !ahead[p][2]) | ahead[p][3]};
    end
  end

  // GRANT COUNT
  always_comb begin
    port_count = 3'd0;
    for (int n = 1; n <= NUM_LANES; n++) begin
      if (active_total[n] && port_limit >= 3'(n)) begin
        port_count = 3'(n);
      end
    end
  end

  // flush padding to the line end
  // Padding waits for capture too, so a flush never finishes with capture off.
  assign pad_count = 2'd0 - write_address[1:0];
  assign pad_go = pad_request && grant_allowed && space_limit >= {1'b0, pad_count};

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
        grant_at_least[n] = active_total[n] && port_limit >= 3'(n);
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
    logic                 later;
    for (int p = 0; p < NUM_PORTS; p++) begin
      last[p] = word_pop[p] && {1'b0, slot_order[p]} == port_granted - 3'd1;
    end
    later = 1'b0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      later = later | last[p];
      mask_next[p] = (word_pop == '0) ? mask[p] : !later;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else begin
      mask <= mask_next;
    end
  end

  // OUTSTANDING WORDS PER PORT
  // The count does not yet hold the grant of this cycle. A port stays
  // eligible with two words outstanding, or with one word if it was not
  // eligible in this cycle, so the flag never waits for the grant. A port
  // down to its last word is granted at most every other cycle.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [COUNT_W-1:0] outstanding;
      outstanding = word_count[p] - granted[p];
      eligible_next[p] = !word_reset[p] && (outstanding > COUNT_W'(1) || (outstanding != '0 && !eligible[p]));
    end
  end

  // eligible flags and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      eligible_total <= count_t'(1);
    end else begin
      eligible <= eligible_next;
      eligible_total <= count_first(eligible_next, NUM_PORTS);
    end
  end

  // granted counts
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || word_reset[p]) begin
        granted[p] <= word_count[p];
      end else begin
        granted[p] <= granted[p] + COUNT_W'(grant[p]);
      end
    end
  end

  // CHECKS
  // In the first cycle of word_reset a grant can still go out. The pop then
  // returns no word and the lanes write a padding word in its slot.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[p] && !word_reset[p]) || word_count[p] != granted[p]);
  end

endmodule
