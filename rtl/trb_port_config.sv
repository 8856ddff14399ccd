// Port registers, written and read from trc_clk through a toggle handshake.
module trb_port_config
  import trb_pkg::*;
(
  input  logic                  trc_clk,
  input  logic                  trc_rst_n,
  input  logic                  trc_realign,
  input  logic                  trc_clear,
  input  logic                  trc_running,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  src_realign,
  input  logic                  src_clear,
  input  logic                  src_running,
  input  logic                  event_accepted,
  input  logic                  event_kept,
  input  logic                  stalled,
  input  logic                  open_word,
  output logic                  enable,
  output logic [3:0]            pair_enable,
  output logic [EVENT_W-1:0]    match [4],
  output logic [EVENT_W-1:0]    mask [4]
);

  localparam logic [CFG_ADDR_W-1:0] INDEX_CTRL = 6'h00;
  localparam logic [CFG_ADDR_W-1:0] INDEX_STATUS = 6'h01;
  localparam logic [CFG_ADDR_W-1:0] INDEX_EVENTS = 6'h02;
  localparam logic [CFG_ADDR_W-1:0] INDEX_KEPT = 6'h03;
  localparam int MATCH_BASE = 'h10;
  localparam int MASK_BASE = 'h14;
  localparam int PAIR_STRIDE = 8;
  localparam int WORDS = EVENT_W / CFG_DATA_W;

  // TRC SIDE
  logic                  request_pin;
  logic                  write_pin;
  logic [CFG_ADDR_W-1:0] address_pin;
  logic [CFG_DATA_W-1:0] data_pin;
  logic                  request_last;
  logic                  request_toggle;
  logic                  hold_write;
  logic [CFG_ADDR_W-1:0] hold_address;
  logic [CFG_DATA_W-1:0] hold_data;
  logic                  ack_sync;
  logic                  ack_seen;
  logic                  forward;

  // SRC SIDE
  logic                  request_sync;
  logic                  ack_toggle;
  logic [CFG_DATA_W-1:0] read_data;
  logic                  access;
  logic                  write_access;
  logic                  read_access;
  logic [CFG_DATA_W-1:0] write_value;
  logic [CFG_DATA_W-1:0] read_value;
  logic [CFG_DATA_W-1:0] events;
  logic [CFG_DATA_W-1:0] kept;
  logic                  full_seen;

  // PIN REGISTERS
  always_ff @(posedge trc_clk) begin
    request_pin <= cfg_req;
    write_pin <= cfg_write;
    address_pin <= cfg_addr;
    data_pin <= cfg_wdata;
  end

  // REQUEST
  // A request that meets a restart of either side, or an access still open,
  // is dropped without an acknowledge.
  assign forward = trc_running && request_pin != request_last && request_toggle == ack_seen;

  always_ff @(posedge trc_clk) begin
    request_last <= request_pin;
  end

  always_ff @(posedge trc_clk) begin
    if (trc_clear) begin
      request_toggle <= 1'b0;
      hold_write <= 1'b0;
      hold_address <= '0;
      hold_data <= '0;
    end else if (trc_realign) begin
      request_toggle <= ack_sync;
    end else if (forward) begin
      request_toggle <= !request_toggle;
      hold_write <= write_pin;
      hold_address <= address_pin;
      hold_data <= data_pin;
    end
  end

  // ACKNOWLEDGE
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
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (trc_running && ack_sync != ack_seen) begin
      cfg_ack <= !cfg_ack;
      cfg_rdata <= read_data;
    end
  end

  // ACCESS
  trb_sync #(.WIDTH(1)) u_request_sync (
    .clk (src_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign access = src_running && request_sync != ack_toggle;
  assign write_access = access && hold_write;
  assign read_access = access && !hold_write;

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      ack_toggle <= 1'b0;
      read_data <= '0;
    end else if (src_realign) begin
      ack_toggle <= request_sync;
    end else if (access) begin
      ack_toggle <= request_sync;
      if (read_access) begin
        read_data <= read_value;
      end
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      enable <= 1'b0;
      pair_enable <= 4'b0000;
    end else if (write_access && hold_address == INDEX_CTRL) begin
      enable <= hold_data[0];
      pair_enable <= hold_data[7:4];
    end
  end

  // MATCH AND MASK REGISTERS
  // Reset loads zero through the common write bus rather than through a
  // reset gate on each of the 1024 flops.
  assign write_value = src_rst_n ? hold_data : '0;

  always_ff @(posedge src_clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (!src_rst_n || (write_access && hold_address == CFG_ADDR_W'(MATCH_BASE + PAIR_STRIDE * k + w))) begin
          match[k][CFG_DATA_W*w+:CFG_DATA_W] <= write_value;
        end
        if (!src_rst_n || (write_access && hold_address == CFG_ADDR_W'(MASK_BASE + PAIR_STRIDE * k + w))) begin
          mask[k][CFG_DATA_W*w+:CFG_DATA_W] <= write_value;
        end
      end
    end
  end

  // COUNTERS AND STATUS
  trb_port_counter u_events (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .count (event_accepted),
    .value (events)
  );

  trb_port_counter u_kept (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .count (event_kept),
    .value (kept)
  );

  // FULL FLAG
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      full_seen <= 1'b0;
    end else if (stalled) begin
      full_seen <= 1'b1;
    end else if (read_access && hold_address == INDEX_STATUS) begin
      full_seen <= 1'b0;
    end
  end

  // READ BACK
  always_comb begin
    read_value = '0;
    case (hold_address)
      INDEX_CTRL: read_value = {24'd0, pair_enable, 3'd0, enable};
      INDEX_STATUS: read_value = {29'd0, full_seen, open_word, enable};
      INDEX_EVENTS: read_value = events;
      INDEX_KEPT: read_value = kept;
      default: begin
        for (int k = 0; k < 4; k++) begin
          for (int w = 0; w < WORDS; w++) begin
            if (hold_address == CFG_ADDR_W'(MATCH_BASE + PAIR_STRIDE * k + w)) begin
              read_value = match[k][CFG_DATA_W*w+:CFG_DATA_W];
            end
            if (hold_address == CFG_ADDR_W'(MASK_BASE + PAIR_STRIDE * k + w)) begin
              read_value = mask[k][CFG_DATA_W*w+:CFG_DATA_W];
            end
          end
        end
      end
    endcase
  end

endmodule
