// Flush handshake: the open word is closed and acknowledged once it is counted.
module trb_port_flush (
  input  logic trc_clk,
  input  logic trc_rst_n,
  input  logic trc_realign,
  input  logic trc_clear,
  input  logic trc_running,
  input  logic cfg_flush_req,
  output logic cfg_flush_ack,

  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_realign,
  input  logic src_clear,
  input  logic src_running,
  output logic flush_start,
  input  logic flush_written
);

  // The acknowledge leaves three src_clk cycles after the write pointer
  // moved, so that the pointer is already in word_count when the
  // acknowledge reaches trc_clk, whichever way each synchronizer resolves.
  localparam int ACK_DELAY = 3;

  logic                 request_pin;
  logic                 request_last;
  logic                 request_toggle;
  logic                 ack_sync;
  logic                 ack_seen;
  logic                 forward;
  logic                 request_sync;
  logic                 ack_toggle;
  logic                 busy;
  logic [ACK_DELAY-1:0] written_delay;

  // REQUEST ON TRC_CLK
  always_ff @(posedge trc_clk) begin
    request_pin <= cfg_flush_req;
    request_last <= request_pin;
  end

  assign forward = trc_running && request_pin != request_last && request_toggle == ack_seen;

  always_ff @(posedge trc_clk) begin
    if (trc_clear) begin
      request_toggle <= 1'b0;
    end else if (trc_realign) begin
      request_toggle <= ack_sync;
    end else if (forward) begin
      request_toggle <= !request_toggle;
    end
  end

  // ACKNOWLEDGE ON TRC_CLK
  trb_sync #(.WIDTH(1)) u_ack_sync (
    .clk (trc_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  always_ff @(posedge trc_clk) begin
    ack_seen <= ack_sync;
  end

  always_ff @(posedge trc_clk) begin
    if (!trc_rst_n) begin
      cfg_flush_ack <= 1'b0;
    end else if (trc_running && ack_sync != ack_seen) begin
      cfg_flush_ack <= !cfg_flush_ack;
    end
  end

  // FLUSH ON SRC_CLK
  trb_sync #(.WIDTH(1)) u_request_sync (
    .clk (src_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign flush_start = src_running && !busy && request_sync != ack_toggle;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n || src_realign) begin
      busy <= 1'b0;
      written_delay <= '0;
    end else begin
      if (flush_start) begin
        busy <= 1'b1;
      end else if (written_delay[ACK_DELAY-1]) begin
        busy <= 1'b0;
      end
      written_delay <= {written_delay[ACK_DELAY-2:0], busy && flush_written};
    end
  end

  // ACKNOWLEDGE ON SRC_CLK
  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      ack_toggle <= 1'b0;
    end else if (src_realign) begin
      ack_toggle <= request_sync;
    end else if (src_rst_n && written_delay[ACK_DELAY-1]) begin
      ack_toggle <= !ack_toggle;
    end
  end

endmodule
