// AHB-Lite slave on hclk with a request handshake to the trace clock.
module trb_top_ahb
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,    // asynchronous output of the hclk reset synchronizer
  input  logic                    trace_rst_n,    // retimed trace reset, not yet synchronized
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,
  input  logic [TS_W-1:0]         time_value,
  output logic                    request_toggle,
  output logic                    request_write,
  output logic [REG_INDEX_W-1:0]  request_index,
  output logic [31:0]             request_wdata,
  input  logic                    acknowledge_toggle,
  input  logic [31:0]             response_rdata,
  input  logic                    response_error
);

  typedef enum logic [1:0] {
    READY,
    SEND,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t                  state;
  logic                    ready_register;
  logic                    trace_ready;
  logic                    acknowledge_seen;
  logic                    aligned;
  logic                    clear_crossing;
  logic                    start;
  logic                    size_error;
  logic                    remote;
  logic [31:0]             local_rdata;
  logic                    access_write;
  logic [REG_INDEX_W-1:0]  access_index;
  logic                    held;            // address phase taken before the slave runs
  logic [11:0]             held_addr;
  logic                    held_write;
  logic [2:0]              held_size;
  logic                    take;
  logic [11:0]             take_addr;
  logic                    take_write;
  logic [2:0]              take_size;

  // TRACE SIDE STATUS
  trb_sync #(
    .WIDTH (1)
  ) u_trace_reset_sync (
    .clk (clk),
    .d   (trace_rst_n),
    .q   (trace_ready)
  );

  trb_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  assign aligned = acknowledge_seen == request_toggle;
  assign clear_crossing = !rst_n && !trace_ready;

  // ADDRESS PHASE DURING RESET
  // While the retimed reset holds the state machine, an address phase is
  // kept until its data phase ends or the state machine runs. The reset
  // forces hreadyout high until the second hclk edge after hresetn rises,
  // so a transfer taken before that edge is dropped. Later ones wait and are
  // served, and their wait states keep hready low, so at most one is held.
  assign start = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      held <= 1'b0;
    end else if (start) begin
      held <= 1'b1;
      held_addr <= haddr;
      held_write <= hwrite;
      held_size <= hsize;
    end else if (hready) begin
      held <= 1'b0;
    end
  end

  assign take = start || held;
  assign take_addr = held ? held_addr : haddr;
  assign take_write = held ? held_write : hwrite;
  assign take_size = held ? held_size : hsize;

  // ADDRESS DECODE
  assign size_error = take_size != 3'b010 || take_addr[1:0] != 2'b00;
  assign remote = (take_addr[11:8] == 4'h0 && take_addr[7:5] == 3'b000)
               || (take_addr[11:8] != 4'h0 && take_addr[11:8] <= 4'h8);

  // registers answered on hclk
  always_comb begin
    case (take_addr)
      ADDR_TIME_LO: local_rdata = time_value[31:0];
      ADDR_TIME_HI: local_rdata = {8'd0, time_value[TS_W-1:32]};
      ADDR_ID:      local_rdata = TRB_ID;
      default:      local_rdata = 32'd0;
    endcase
  end

  // TRANSFER CONTROL
  // Every remote access holds hreadyout low until the trace side answers,
  // so a write is complete at its destination before the next transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      ready_register <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      access_write <= 1'b0;
      access_index <= '0;
    end else begin
      case (state)
        READY: begin
          ready_register <= 1'b1;
          hresp <= 1'b0;
          if (take) begin
            access_write <= take_write;
            access_index <= take_addr[11:2];
            if (size_error || (remote && !trace_ready)) begin
              state <= ERROR_FIRST;
              ready_register <= 1'b0;
              hresp <= 1'b1;
            end else if (remote) begin
              state <= SEND;
              ready_register <= 1'b0;
            end else if (!take_write) begin
              hrdata <= local_rdata;
            end
          end
        end

        SEND: begin
          if (!trace_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (aligned) begin
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (aligned) begin
            hrdata <= response_rdata;
            if (response_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= READY;
              ready_register <= 1'b1;
            end
          end else if (!trace_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        default: begin
          state <= READY;
          ready_register <= 1'b1;
          hresp <= 1'b1;
        end
      endcase
    end
  end

  // READY DURING RESET
  // The asynchronous reset output forces hreadyout high while hresetn is low,
  // as AHB-Lite requires, and until the second hclk edge after release.
  assign hreadyout = (ready_register && !held) || !rst_async_n;

  // REQUEST CROSSING
  // The request and its held data change only when the trace side has
  // answered. While the trace side is in reset the toggle follows the
  // acknowledge, which drops a request that will never be answered. Both
  // are cleared only while both domains are in reset.
  always_ff @(posedge clk) begin
    if (clear_crossing) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_wdata <= '0;
    end else if (!trace_ready) begin
      request_toggle <= acknowledge_seen;
    end else if (rst_n && state == SEND && aligned) begin
      request_toggle <= !request_toggle;
      request_write <= access_write;
      request_index <= access_index;
      request_wdata <= hwdata;
    end
  end

endmodule
