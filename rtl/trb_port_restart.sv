// Restart handshake of one clock domain with the far side of its crossings.
module trb_port_restart #(
  parameter bit KEEP_WHEN_BOTH = 1'b0   // this side keeps its state when both restart
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_flag,   // far side in reset or restarting
  input  logic peer_done,   // far side has realigned to this side
  output logic flag,
  output logic done,
  output logic realign,     // copy the far side's frozen crossing state
  output logic clear,       // both sides in reset
  output logic settled,     // own restart finished
  output logic running      // own restart finished and the far side running
);

  logic peer_flag_sync;
  logic peer_done_sync;
  logic release_wait;

  // PEER STATE
  trb_sync #(.WIDTH(2)) u_peer_sync (
    .clk (clk),
    .d   ({peer_flag, peer_done}),
    .q   ({peer_flag_sync, peer_done_sync})
  );

  // OWN SEQUENCE
  // The flag stays up after reset until the far side reports that it has
  // realigned, and this side runs only once that report has dropped again,
  // so the far side never realigns over words written after the restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 1'b1;
      release_wait <= 1'b0;
    end else if (flag && peer_done_sync) begin
      flag <= 1'b0;
      release_wait <= 1'b1;
    end else if (release_wait && !peer_done_sync) begin
      release_wait <= 1'b0;
    end
  end

  // ANSWER TO THE PEER
  always_ff @(posedge clk) begin
    done <= rst_n && peer_flag_sync;
  end

  // REALIGN AND CLEAR
  // When both sides restart with resets too short to overlap, only the side
  // without KEEP_WHEN_BOTH copies, because two sides copying each other
  // would swap their pointers.
  assign realign = rst_n && peer_flag_sync && !(KEEP_WHEN_BOTH && flag);
  assign clear = !rst_n && peer_flag_sync;
  assign settled = !flag && !release_wait;
  assign running = settled && !peer_flag_sync;

endmodule
