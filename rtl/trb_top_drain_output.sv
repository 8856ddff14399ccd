// Drain output at the east edge: two-line holding, skid buffer and port register.
module trb_top_drain_output
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read_valid,
  input  logic                  read_gap,
  input  logic [LINE_BITS-1:0]  read_line,
  input  logic                  drain_ready,
  output logic                  drain_valid,
  output logic [DRAIN_W-1:0]    drain_data,
  output logic                  beat_sent
);

  localparam logic [LINE_BITS-1:0] GAP_LINE = {NUM_LANES{TAG_W'(0), GAP_WORD}};

  logic                  line_valid;
  logic                  line_gap;
  logic [LINE_BITS-1:0]  holding [2];
  logic                  write_index;
  logic                  read_index;
  logic                  read_beat;
  logic [1:0]            holding_count;
  logic                  beat_valid;
  logic [DRAIN_W-1:0]    beat_data;
  logic                  beat_accept;
  logic                  line_done;
  logic [DRAIN_W-1:0]    skid_data [2];
  logic [1:0]            skid_count;
  logic                  skid_write;
  logic                  skid_read;
  logic                  skid_empty;
  logic                  skid_in;
  logic                  skid_out;
  logic                  output_load;

  // MACRO READ CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_gap <= 1'b0;
    end else begin
      line_valid <= read_valid || read_gap;
      line_gap <= read_gap;
    end
  end

  // TWO-LINE HOLDING
  // The macro output changes on the next access of its bank, so an arriving
  // line is always taken. The beat credit keeps room for it.
  always_ff @(posedge clk) begin
    if (line_valid) begin
      if (line_gap) begin
        holding[write_index] <= GAP_LINE;
      end else begin
        holding[write_index] <= read_line;
      end
    end
  end

  // beat select
  assign beat_valid = holding_count != 2'd0;
  assign beat_data = read_beat ? holding[read_index][LINE_BITS-1:DRAIN_W] : holding[read_index][DRAIN_W-1:0];
  assign beat_accept = beat_valid && skid_count != 2'd2;
  assign line_done = beat_accept && read_beat;

  // holding pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      read_beat <= 1'b0;
      holding_count <= 2'd0;
    end else begin
      if (line_valid) begin
        write_index <= !write_index;
      end

      if (beat_accept) begin
        read_beat <= !read_beat;
      end

      if (line_done) begin
        read_index <= !read_index;
      end

      holding_count <= holding_count + {1'b0, line_valid} - {1'b0, line_done};
    end
  end

  // SKID BUFFER AND PORT REGISTER
  // The skid holds two beats, so the seven beats of credit always have room.
  // drain_ready reaches only the port register enable, its valid flag and the
  // skid count and pointers.
  assign output_load = !drain_valid || drain_ready;
  assign beat_sent = drain_valid && drain_ready;
  assign skid_empty = skid_count == 2'd0;
  assign skid_out = output_load && !skid_empty;
  assign skid_in = beat_accept && !(output_load && skid_empty);

  // skid entries
  // Every accepted beat is written, and counts only if it does not pass
  // straight to the port register.
  always_ff @(posedge clk) begin
    if (beat_accept) begin
      skid_data[skid_write] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_in} - {1'b0, skid_out};

      if (skid_in) begin
        skid_write <= !skid_write;
      end

      if (skid_out) begin
        skid_read <= !skid_read;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (output_load) begin
      drain_data <= skid_empty ? beat_data : skid_data[skid_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (output_load) begin
      drain_valid <= !skid_empty || beat_accept;
    end
  end

  // CHECKS
  // With the port ready, the first beat of every line reaches the port
  // register at most DRAIN_LATENCY_MAX cycles after its line address
  // register. The counts number lines at both ends.
  logic [2:0]                   read_number;
  logic [2:0]                   first_beat_number;
  logic [1:0]                   skid_first;
  logic [DRAIN_LATENCY_MAX-1:0] ready_history;
  logic                         first_beat_load;

  assign first_beat_load = output_load && (skid_empty ? (beat_accept && !read_beat) : skid_first[skid_read]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_number <= '0;
      first_beat_number <= '0;
      skid_first <= '0;
      ready_history <= '0;
    end else begin
      read_number <= read_number + {2'd0, read_valid || read_gap};
      first_beat_number <= first_beat_number + {2'd0, first_beat_load};
      if (beat_accept) begin
        skid_first[skid_write] <= !read_beat;
      end
      ready_history <= {ready_history[DRAIN_LATENCY_MAX-2:0], drain_ready};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(read_valid || read_gap, DRAIN_LATENCY_MAX) && &ready_history)
    || (3'(first_beat_number - $past(read_number, DRAIN_LATENCY_MAX - 1)) < 3'd4));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(line_valid && holding_count == 2'd2 && !line_done));

  assert property (@(posedge clk) disable iff (!rst_n)
    skid_count <= 2'd2);

endmodule
