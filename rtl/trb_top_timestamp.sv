// Global timestamp counter on ts_clk with its Gray-coded copy.
module trb_top_timestamp
  import trb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [TS_W-1:0]  ts_gray
);

  logic [TS_W-1:0] count;

  // The Gray register follows the counter one cycle late, so exactly one
  // bit of the bus changes per ts_clk cycle outside reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ts_gray <= '0;
    end else begin
      count <= count + TS_W'(1);
      ts_gray <= count ^ (count >> 1);
    end
  end

endmodule
