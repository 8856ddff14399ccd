// Flush sequence: partition requests, outstanding words, line padding and commit.
module trb_top_flush
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [NUM_PORTS-1:0]   word_reset,
  input  logic [NUM_PORTS-1:0]   reset_late,   // arbiter's copies, one cycle late
  input  logic [COUNT_W-1:0]     count_late [NUM_PORTS],
  input  logic [COUNT_W-1:0]     granted [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]   cfg_flush_ack,
  output logic [NUM_PORTS-1:0]   cfg_flush_req,
  input  logic                   pad_go,
  input  logic [WORD_PTR_W-1:0]  write_pointer,
  input  logic [WORD_PTR_W-1:0]  commit_pointer,
  output logic                   pad_request,
  output logic                   busy,
  output logic                   done
);

  typedef enum logic [2:0] {
    IDLE,
    PORTS,
    PAD,
    TARGET,
    COMMIT
  } state_t;

  typedef enum logic [1:0] {
    PORT_DONE,
    PORT_ACK,
    PORT_GRANT
  } port_state_t;

  state_t               state;
  port_state_t          port_state [NUM_PORTS];
  logic [COUNT_W-1:0]   recorded [NUM_PORTS];
  logic [NUM_PORTS-1:0] flush_ack_late;   // cfg_flush_ack with the arbiter's copies
  logic [NUM_PORTS-1:0] flush_ack_last;
  logic [NUM_PORTS-1:0] flush_ack_event;
  logic [NUM_PORTS-1:0] port_finished;
  logic                 ports_finished;
  logic [WORD_PTR_W-1:0] target;

  // PARTITION ACKNOWLEDGE
  // Registered at the same edge as the arbiter's count and reset copies, so
  // the count copy holds the flush word in the cycle of the copied toggle.
  always_ff @(posedge clk) begin
    flush_ack_late <= cfg_flush_ack;
    flush_ack_last <= flush_ack_late;
  end

  assign flush_ack_event = flush_ack_late ^ flush_ack_last;

  // PER PORT PROGRESS
  // A port in reset has nothing outstanding, so it counts as finished in any
  // cycle with its reset flag high. The level matters, because a port whose
  // reset begins close to the FLUSH write drops the request and never
  // acknowledges. A port that is still busy is finished once its grants
  // reach the count it had at its acknowledge, whatever it writes after that.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        port_state[p] <= PORT_DONE;
      end else if (state == IDLE && start && !reset_late[p]) begin
        port_state[p] <= PORT_ACK;
      end else if (reset_late[p]) begin
        port_state[p] <= PORT_DONE;
      end else if (port_state[p] == PORT_ACK && flush_ack_event[p]) begin
        port_state[p] <= PORT_GRANT;
      end else if (port_state[p] == PORT_GRANT && granted[p] == recorded[p]) begin
        port_state[p] <= PORT_DONE;
      end
    end
  end

  // count at the acknowledge
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_state[p] == PORT_ACK && flush_ack_event[p]) begin
        recorded[p] <= count_late[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_finished[p] = port_state[p] == PORT_DONE;
    end
  end

  // all ports finished
  // Registered, because the port states are spread along the spine. The
  // flag only counts in PORTS, so the states left from an earlier flush
  // are not seen in the first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_finished <= 1'b0;
    end else begin
      ports_finished <= state == PORTS && &port_finished;
    end
  end

  // FLUSH REQUEST CROSSING
  // The clear in a trc_clk reset waits for the pin's word_reset, because the
  // partition must be in reset before its request toggle may change.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n && word_reset[p]) begin
        cfg_flush_req[p] <= 1'b0;
      end else if (rst_n && state == IDLE && start) begin
        cfg_flush_req[p] <= !cfg_flush_req[p];
      end
    end
  end

  // SEQUENCE
  assign pad_request = state == PAD;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      target <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PORTS;
            done <= 1'b0;
          end
        end

        PORTS: begin
          if (ports_finished) begin
            state <= PAD;
          end
        end

        PAD: begin
          if (pad_go) begin
            state <= TARGET;
          end
        end

        TARGET: begin
          state <= COMMIT;
          target <= write_pointer;
        end

        default: begin
          if (commit_pointer == target) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
