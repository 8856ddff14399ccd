// One buffer bank: its input register and the two macros of a 128-bit word.
module trb_top_bank
  import trb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   phase,
  input  logic                   lane_valid,
  input  logic [LINE_W-1:0]      lane_line,
  input  logic [BUF_WORD_W-1:0]  lane_data,
  input  logic                   read_valid,
  input  logic                   read_group,
  input  logic [BANK_ROW_W-1:0]  read_row,
  output logic [BUF_WORD_W-1:0]  read_data,
  output logic                   write_strobe
);

  localparam logic GROUP = 1'(BANK / NUM_LANES);

  logic                   held;
  logic [BANK_ROW_W-1:0]  held_row;
  logic [BUF_WORD_W-1:0]  held_data;
  logic                   load;
  logic                   write_now;
  logic                   read_now;
  logic                   chip_enable;
  logic [BANK_ROW_W-1:0]  address;

  // BANK INPUT REGISTER
  // A word waits here for at most one cycle, until the writer owns its group.
  assign load = lane_valid && lane_line[0] == GROUP;
  assign write_now = held && phase == GROUP;
  assign read_now = read_valid && read_group == GROUP;
  assign write_strobe = write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (write_now) begin
      held <= 1'b0;
    end
  end

  // held row and word
  always_ff @(posedge clk) begin
    if (load) begin
      held_row <= lane_line[LINE_W-1:1];
      held_data <= lane_data;
    end
  end

  // MACRO ACCESS
  // Chip enables stay low during scan shift so that shifting never writes.
  assign chip_enable = (write_now || read_now) && !scan_en;
  assign address = write_now ? held_row : read_row;

  trb_sram u_sram_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_now),
    .addr         (address),
    .write_data   (held_data[SRAM_DATA_W-1:0]),
    .read_data    (read_data[SRAM_DATA_W-1:0])
  );

  trb_sram u_sram_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_now),
    .addr         (address),
    .write_data   (held_data[BUF_WORD_W-1:SRAM_DATA_W]),
    .read_data    (read_data[BUF_WORD_W-1:SRAM_DATA_W])
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_now && read_now));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(held && !write_now && load));

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(held && !write_now) || write_now);

endmodule
