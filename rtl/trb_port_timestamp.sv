// Timestamp receiver that accepts a Gray sample only when two in a row agree.
module trb_port_timestamp
  import trb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [TS_W-1:0] ts_gray,
  output logic [TS_W-1:0] time_value,
  output logic            restart
);

  localparam int GROUP_W = 8;
  localparam int GROUPS = TS_W / GROUP_W;

  logic [TS_W-1:0]   sample;
  logic [TS_W-1:0]   sample_last;
  logic [TS_W-1:0]   sample_partial;
  logic [TS_W-1:0]   stable_partial;
  logic [GROUPS-1:0] group_parity;
  logic [TS_W-1:0]   stable_binary;
  logic [TS_W-1:0]   converted;
  logic              stepped;
  logic              last_valid;
  logic              stable_valid;
  logic              binary_valid;
  logic              time_valid;

  // SYNCHRONIZER
  trb_sync #(.WIDTH(TS_W)) u_sync (
    .clk (clk),
    .d   (ts_gray),
    .q   (sample)
  );

  // TWO EQUAL SAMPLES
  // The bit skew of the bus is below one src_clk period, so a sample taken
  // during a change never repeats and is never accepted.
  always_ff @(posedge clk) begin
    sample_last <= sample;
  end

  // GRAY TO BINARY
  // The conversion is split into eight-bit groups before the stable register
  // and the carry of group parities after it, because synthesis turns a
  // single 56-bit conversion into one long XOR chain.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sample_partial[g*GROUP_W+GROUP_W-1] = sample[g*GROUP_W+GROUP_W-1];
      for (int i = GROUP_W - 2; i >= 0; i--) begin
        sample_partial[g*GROUP_W+i] = sample_partial[g*GROUP_W+i+1] ^ sample[g*GROUP_W+i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid && sample == sample_last) begin
      stable_partial <= sample_partial;
    end
  end

  // PARITY CARRY
  always_comb begin
    group_parity[GROUPS-1] = 1'b0;
    for (int g = GROUPS - 2; g >= 0; g--) begin
      group_parity[g] = group_parity[g+1] ^ stable_partial[(g+1)*GROUP_W];
    end

    for (int g = 0; g < GROUPS; g++) begin
      converted[g*GROUP_W+:GROUP_W] = stable_partial[g*GROUP_W+:GROUP_W] ^ {GROUP_W{group_parity[g]}};
    end
  end

  // BINARY TIME
  always_ff @(posedge clk) begin
    stable_binary <= converted;
  end

  // ACCEPTED TIME
  always_ff @(posedge clk) begin
    time_value <= stable_binary;
  end

  // STEP CHECK
  // x + 1 differs from x in a run of low bits in which x holds ones below a
  // single zero, so the test needs no carry chain. Any change other than one
  // step is taken as a restart of the time base.
  function automatic logic is_step(input logic [TS_W-1:0] earlier, input logic [TS_W-1:0] later);
    logic [TS_W-1:0] change;
    change = earlier ^ later;
    return change[0] && ((change >> 1) & ~change) == '0 && (earlier & change) == (change >> 1);
  endfunction

  assign stepped = is_step(time_value, stable_binary);

  // VALID AND RESTART
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      stable_valid <= 1'b0;
      binary_valid <= 1'b0;
      time_valid <= 1'b0;
      restart <= 1'b0;
    end else begin
      last_valid <= 1'b1;
      stable_valid <= stable_valid || (last_valid && sample == sample_last);
      binary_valid <= stable_valid;
      time_valid <= binary_valid;
      restart <= binary_valid && time_valid && stable_binary != time_value && !stepped;
    end
  end

endmodule
