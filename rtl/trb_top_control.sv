// Trace side of the register interface: top registers and partition forwarding.
module trb_top_control
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ahb_rst_n,      // retimed hclk reset, not yet synchronized
  input  logic                    request_toggle,
  input  logic                    request_write,
  input  logic [REG_INDEX_W-1:0]  request_index,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge_toggle,
  output logic [31:0]             response_rdata,
  output logic                    response_error,
  output logic                    capture_enable,
  output logic                    wrap_mode,
  output logic                    drain_enable,
  output logic                    flush_start,
  output logic                    clear_lost,
  input  logic                    flush_busy,
  input  logic                    flush_done,
  input  logic                    lost,
  input  logic                    full,
  input  logic                    empty,
  input  logic [WORD_PTR_W-1:0]   commit_pointer,
  input  logic [LINE_PTR_W-1:0]   drain_line,
  input  logic [WORD_PTR_W-1:0]   level,
  input  logic [15:0]             lost_lines,
  input  logic [NUM_PORTS-1:0]    word_reset,
  output logic [NUM_PORTS-1:0]    cfg_req,
  output logic                    cfg_write,
  output logic [CFG_ADDR_W-1:0]   cfg_addr,
  output logic [CFG_DATA_W-1:0]   cfg_wdata,
  input  logic [NUM_PORTS-1:0]    cfg_ack,
  input  logic [CFG_DATA_W-1:0]   cfg_rdata [NUM_PORTS]
);

  typedef enum logic {
    IDLE,
    PORT_WAIT
  } state_t;

  state_t                  state;
  logic                    request_seen;
  logic                    ahb_ready;
  logic                    pending;
  logic                    top_access;
  logic                    port_access;
  logic [PORT_ID_W-1:0]    port_index;
  logic [PORT_ID_W-1:0]    active_port;
  logic [31:0]             register_rdata;
  logic [NUM_PORTS-1:0]    ack_late;           // partition outputs one cycle late
  logic [NUM_PORTS-1:0]    reset_late;
  logic [CFG_DATA_W-1:0]   rdata_west_late;    // ports 0, 1, 4 and 5
  logic [CFG_DATA_W-1:0]   rdata_east_late;    // ports 2, 3, 6 and 7
  logic [CFG_DATA_W-1:0]   port_rdata;
  logic [NUM_PORTS-1:0]    cfg_ack_last;
  logic [NUM_PORTS-1:0]    cfg_ack_event;
  logic                    answer;
  logic [31:0]             answer_rdata;
  logic                    answer_error;
  logic                    top_write;
  logic                    clear_crossing;

  // REQUEST CROSSING
  trb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  trb_sync #(
    .WIDTH (1)
  ) u_ahb_reset_sync (
    .clk (clk),
    .d   (ahb_rst_n),
    .q   (ahb_ready)
  );

  assign pending = request_seen != acknowledge_toggle;
  assign clear_crossing = !rst_n && !ahb_ready;

  // REQUEST DECODE
  // Index bits [9:6] are haddr[11:8]: 0 selects the top, 1 to 8 a partition.
  assign top_access = request_index[REG_INDEX_W-1:6] == 4'h0;
  assign port_access = request_index[REG_INDEX_W-1:6] != 4'h0 && request_index[REG_INDEX_W-1:6] <= 4'h8;
  assign port_index = PORT_ID_W'(request_index[REG_INDEX_W-1:6] - 4'h1);

  // top register read
  // The read mux is registered, because the status values come from the
  // pointer loop. The index is already stable at the edge that sees the
  // request, so the registered value belongs to the request.
  always_ff @(posedge clk) begin
    case ({request_index[5:0], 2'b00})
      ADDR_CTRL[7:0]:       register_rdata <= {29'd0, drain_enable, wrap_mode, capture_enable};
      ADDR_STATUS[7:0]:     register_rdata <= {27'd0, empty, full, lost, flush_done, flush_busy};
      ADDR_WRITE_PTR[7:0]:  register_rdata <= {20'd0, commit_pointer};
      ADDR_DRAIN_PTR[7:0]:  register_rdata <= {22'd0, drain_line};
      ADDR_LEVEL[7:0]:      register_rdata <= {20'd0, level};
      ADDR_LOST_LINES[7:0]: register_rdata <= {16'd0, lost_lines};
      default:              register_rdata <= 32'd0;
    endcase
  end

  // PARTITION OUTPUTS
  // Registered before any logic, because the wire from the far partitions
  // takes most of the cycle. The copies have no reset, since cfg_req may
  // only be cleared once the partition shows its own word_reset. The read
  // data passes a 4:1 mux ahead of each copy, which still holds the active
  // port's value at its acknowledge because the select is steady from the
  // forward on.
  always_ff @(posedge clk) begin
    ack_late <= cfg_ack;
    reset_late <= word_reset;
    rdata_west_late <= cfg_rdata[{active_port[2], 1'b0, active_port[0]}];
    rdata_east_late <= cfg_rdata[{active_port[2], 1'b1, active_port[0]}];
  end

  assign port_rdata = active_port[1] ? rdata_east_late : rdata_west_late;

  // PARTITION ACKNOWLEDGE
  // The acknowledge is taken as a change of level, so a request that a
  // partition dropped in its own reset leaves no offset behind.
  always_ff @(posedge clk) begin
    cfg_ack_last <= ack_late;
  end

  assign cfg_ack_event = ack_late ^ cfg_ack_last;

  // ACCESS SEQUENCE
  assign top_write = state == IDLE && pending && ahb_ready && top_access && request_write;

  always_comb begin
    answer = 1'b0;
    answer_rdata = 32'd0;
    answer_error = 1'b0;
    if (state == IDLE && pending && ahb_ready) begin
      if (top_access) begin
        answer = 1'b1;
        answer_rdata = request_write ? 32'd0 : register_rdata;
      end else if (!port_access) begin
        answer = 1'b1;
      end else if (reset_late[port_index]) begin
        answer = 1'b1;
        answer_error = 1'b1;
      end
    end else if (state == PORT_WAIT) begin
      if (cfg_ack_event[active_port]) begin
        answer = 1'b1;
        answer_rdata = port_rdata;
      end else if (reset_late[active_port]) begin
        answer = 1'b1;
        answer_error = 1'b1;
      end
    end
  end

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      active_port <= '0;
    end else if (state == IDLE) begin
      if (pending && ahb_ready && port_access && !reset_late[port_index]) begin
        state <= PORT_WAIT;
        active_port <= port_index;
      end
    end else if (answer) begin
      state <= IDLE;
    end
  end

  // ANSWER CROSSING
  // While the bus side is in reset a pending request is dropped by
  // answering it without an access.
  always_ff @(posedge clk) begin
    if (clear_crossing) begin
      acknowledge_toggle <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else if (rst_n) begin
      if (!ahb_ready && pending && state == IDLE) begin
        acknowledge_toggle <= request_seen;
      end else if (answer) begin
        acknowledge_toggle <= !acknowledge_toggle;
        response_rdata <= answer_rdata;
        response_error <= answer_error;
      end
    end
  end

  // PARTITION REQUEST CROSSING
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n && reset_late[p]) begin
        cfg_req[p] <= 1'b0;
      end else if (rst_n && state == IDLE && pending && ahb_ready && port_access && !reset_late[p] && port_index == PORT_ID_W'(p)) begin
        cfg_req[p] <= !cfg_req[p];
      end
    end
  end

  // held configuration data
  always_ff @(posedge clk) begin
    if (!rst_n && &reset_late) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (rst_n && state == IDLE && pending && ahb_ready && port_access && !reset_late[port_index]) begin
      cfg_write <= request_write;
      cfg_addr <= request_index[CFG_ADDR_W-1:0];
      cfg_wdata <= request_wdata;
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      wrap_mode <= 1'b0;
      drain_enable <= 1'b0;
      flush_start <= 1'b0;
      clear_lost <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      clear_lost <= 1'b0;
      if (top_write) begin
        case ({request_index[5:0], 2'b00})
          ADDR_CTRL[7:0]: begin
            capture_enable <= request_wdata[0];
            wrap_mode <= request_wdata[1];
            drain_enable <= request_wdata[2];
          end
          ADDR_FLUSH[7:0]: begin
            flush_start <= request_wdata[0];
          end
          ADDR_CLEAR[7:0]: begin
            clear_lost <= request_wdata[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CHECKS
  // An acknowledge shows only while its own access waits, and never in the
  // first cycle of the wait, when the read data copy still follows the
  // previous port. A request that the top had already answered would show
  // here as a stray acknowledge once the partition performed it.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !cfg_ack_event[p] || (state == PORT_WAIT && $past(state) == PORT_WAIT && active_port == PORT_ID_W'(p)));
  end

endmodule
