// Input skid pair behind the source pins.
module trb_port_input
  import trb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic               accept_enable,
  input  logic               src_valid,
  input  logic [EVENT_W-1:0] src_data,
  input  logic [TS_W-1:0]    time_value,
  output logic               ready,
  output logic               accepted,
  input  logic               advance,
  output logic               take,
  output logic [EVENT_W-1:0] head_event,
  output logic [TS_W-1:0]    head_time
);

  logic               head_valid;
  logic               spare_valid;
  logic [EVENT_W-1:0] spare_event;
  logic [TS_W-1:0]    spare_time;
  logic               head_free;
  logic [1:0]         occupancy;
  logic [1:0]         worst_occupancy;

  // ACCEPT AND TAKE
  assign accepted = src_valid && ready && accept_enable;
  assign take = advance && head_valid;
  assign head_free = take || !head_valid;

  // DATA
  // A free register loads src_data whenever ready is high, so src_valid only
  // reaches the valid bits and not the enables of 256 data flops. Every
  // event keeps the time of the cycle in which it was accepted.
  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_event <= spare_event;
      head_time <= spare_time;
    end else if (head_free && ready) begin
      head_event <= src_data;
      head_time <= time_value;
    end
  end

  always_ff @(posedge clk) begin
    if (ready && (!head_free || spare_valid)) begin
      spare_event <= src_data;
      spare_time <= time_value;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid || accepted;
      spare_valid <= spare_valid && accepted;
    end else begin
      spare_valid <= spare_valid || accepted;
    end
  end

  // READY
  // The next ready assumes that an event arrives whenever ready is high, so
  // src_valid never reaches the ready flop.
  assign occupancy = {1'b0, head_valid} + {1'b0, spare_valid};
  assign worst_occupancy = occupancy + {1'b0, ready} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= running && worst_occupancy <= 2'd1;
    end
  end

endmodule
