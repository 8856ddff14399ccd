// Reset synchronizer with asynchronous assertion and two retiming flops.
module trb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,   // asserts with rst_in_n, releases on clk
  output logic rst_n          // rst_async_n two clk cycles later, for synchronous resets
);

  logic stage1;
  logic retime;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      rst_async_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_async_n <= stage1;
    end
  end

  // Synchronous resets and crossing freezes take the retimed copy, so that
  // every flop of a multi-bit register sees the reset at the same edge.
  always_ff @(posedge clk) begin
    retime <= rst_async_n;
    rst_n <= retime;
  end

endmodule
