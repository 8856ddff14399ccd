// Event packet assembly, left-aligned in the width of a full-address packet.
module trb_port_packet
  import trb_pkg::*;
#(
  parameter int SHORT_W = 16,
  parameter int LONG_W = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       in_kept,
  input  logic                       in_sync,
  input  logic                       in_hit,
  input  logic                       in_force_full,
  input  logic [HISTORY_INDEX_W-1:0] in_index,
  input  logic [LONG_W-1:0]          in_difference,
  input  logic                       in_fits16,
  input  logic                       in_fits32,
  input  logic [EVENT_ADDR_W-1:0]    in_address,
  input  logic [CODE_W-1:0]          in_code,
  input  logic [EVENT_DATA_W-1:0]    in_data,
  input  logic [TS_DELTA_W-1:0]      in_delta,
  input  logic [TS_W-1:0]            in_time,
  input  logic                       in_close,
  input  logic                       in_flush,
  output logic                       stage_kept,
  output logic                       stage_sync,
  output logic [1:0]                 stage_size,     // 0 hit, 1 delta16, 2 delta32, 3 full
  output logic [FULL_BITS-1:0]       stage_packet,
  output logic [TS_W-1:0]            stage_time,
  output logic                       stage_close,
  output logic                       stage_flush
);

  localparam int HEADER_W = KIND_W + TS_DELTA_W + CODE_W;

  logic [KIND_W-1:0]     kind;
  logic [1:0]            size;
  logic [HEADER_W-1:0]   header;
  logic [FULL_BITS-1:0]  packet;

  // KIND
  always_comb begin
    if (in_force_full) begin
      kind = KIND_FULL;
      size = 2'd3;
    end else if (in_hit) begin
      kind = KIND_HIT;
      size = 2'd0;
    end else if (in_fits16) begin
      kind = KIND_DELTA16;
      size = 2'd1;
    end else if (in_fits32) begin
      kind = KIND_DELTA32;
      size = 2'd2;
    end else begin
      kind = KIND_FULL;
      size = 2'd3;
    end
  end

  // ASSEMBLY
  assign header = {kind, in_delta, in_code};

  always_comb begin
    case (size)
      2'd0: packet = {header, in_index, in_data, (FULL_BITS - HIT_BITS)'(0)};
      2'd1: packet = {header, in_difference[SHORT_W-1:0], in_data, (FULL_BITS - DELTA16_BITS)'(0)};
      2'd2: packet = {header, in_difference[LONG_W-1:0], in_data, (FULL_BITS - DELTA32_BITS)'(0)};
      default: packet = {header, in_address, in_data};
    endcase
  end

  // STAGE REGISTER
  // The packet is zero when no event is kept, because the packer ORs it into
  // the open word without looking at its length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_kept <= 1'b0;
      stage_sync <= 1'b0;
      stage_close <= 1'b0;
      stage_flush <= 1'b0;
      stage_packet <= '0;
    end else if (advance) begin
      stage_kept <= in_kept;
      stage_sync <= in_kept && in_sync;
      stage_close <= in_close;
      stage_flush <= in_flush;
      stage_packet <= in_kept ? packet : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_kept) begin
      stage_size <= size;
      stage_time <= in_time;
    end
  end

endmodule
