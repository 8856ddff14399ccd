// Timestamp as seen on hclk: synchronized Gray code, two equal samples, binary.
module trb_top_time_sample
  import trb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TS_W-1:0]  ts_gray,
  output logic [TS_W-1:0]  time_value
);

  logic [TS_W-1:0] gray_seen;
  logic [TS_W-1:0] gray_last;
  logic [TS_W-1:0] gray_accepted;
  logic [TS_W-1:0] binary;

  trb_sync #(
    .WIDTH (TS_W)
  ) u_gray_sync (
    .clk (clk),
    .d   (ts_gray),
    .q   (gray_seen)
  );

  // STABLE SAMPLE
  // A sample taken inside the bit skew can be wrong, but never twice in a
  // row, so only a value seen in two consecutive cycles is taken.
  always_ff @(posedge clk) begin
    gray_last <= gray_seen;
    if (!rst_n) begin
      gray_accepted <= '0;
    end else if (gray_seen == gray_last) begin
      gray_accepted <= gray_seen;
    end
  end

  // GRAY TO BINARY
  // prefix XOR network
  always_comb begin
    binary = gray_accepted;
    for (int level = 0; level < $clog2(TS_W); level++) begin
      binary = binary ^ (binary >> (1 << level));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_value <= '0;
    end else begin
      time_value <= binary;
    end
  end

endmodule
