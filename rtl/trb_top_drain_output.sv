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
  logic                  skid_valid;
  logic [DRAIN_W-1:0]    skid_data;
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
  assign beat_accept = beat_valid && !skid_valid;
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
  // drain_ready reaches only the port register enable, the two valid flags
  // and the beat count. The skid register loads whenever it is empty.
  assign output_load = !drain_valid || drain_ready;
  assign beat_sent = drain_valid && drain_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      drain_data <= skid_valid ? skid_data : beat_data;
    end
  end

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      drain_valid <= skid_valid || beat_accept;
      skid_valid <= 1'b0;
    end else if (beat_accept) begin
      skid_valid <= 1'b1;
    end
  end

  // CHECKS
  // With the port ready, the first beat of every line reaches the port
  // register at most DRAIN_LATENCY_MAX cycles after its line address
  // register. The counts number lines at both ends.
  logic [2:0]                   read_number;
  logic [2:0]                   first_beat_number;
  logic                         skid_first;
  logic [DRAIN_LATENCY_MAX-1:0] ready_history;
  logic                         first_beat_load;

  assign first_beat_load = output_load && (skid_valid ? skid_first : (beat_accept && !read_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_number <= '0;
      first_beat_number <= '0;
      skid_first <= 1'b0;
      ready_history <= '0;
    end else begin
      read_number <= read_number + {2'd0, read_valid || read_gap};
      first_beat_number <= first_beat_number + {2'd0, first_beat_load};
      if (!skid_valid) begin
        skid_first <= !read_beat;
      end
      ready_history <= {ready_history[DRAIN_LATENCY_MAX-2:0], drain_ready};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(read_valid || read_gap, DRAIN_LATENCY_MAX) && &ready_history)
    || (3'(first_beat_number - $past(read_number, DRAIN_LATENCY_MAX - 1)) < 3'd4));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(line_valid && holding_count == 2'd2 && !line_done));

endmodule
