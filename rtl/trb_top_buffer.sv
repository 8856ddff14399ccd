// Buffer of eight banks with the read select at each bank pair.
module trb_top_buffer
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   phase,
  input  logic [NUM_LANES-1:0]   lane_valid,
  input  logic [BUF_ADDR_W-1:0]  lane_address [NUM_LANES],
  input  logic [BUF_WORD_W-1:0]  lane_data [NUM_LANES],
  input  logic                   read_valid,
  input  logic                   read_group,
  input  logic [BANK_ROW_W-1:0]  read_row,
  output logic [LINE_BITS-1:0]   read_line,
  output logic [NUM_BANKS-1:0]   bank_write
);

  logic [BUF_WORD_W-1:0] bank_data [NUM_BANKS];

  // BANKS
  // Bank b = {group, lane}: lane l writes only banks l and l + 4, which sit
  // side by side around their pair.
  trb_top_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[0]),
    .lane_line    (lane_address[0][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[0]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[0]),
    .write_strobe (bank_write[0])
  );

  trb_top_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[1]),
    .lane_line    (lane_address[1][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[1]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[1]),
    .write_strobe (bank_write[1])
  );

  trb_top_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[2]),
    .lane_line    (lane_address[2][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[2]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[2]),
    .write_strobe (bank_write[2])
  );

  trb_top_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[3]),
    .lane_line    (lane_address[3][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[3]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[3]),
    .write_strobe (bank_write[3])
  );

  trb_top_bank #(
    .BANK (4)
  ) u_bank4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[0]),
    .lane_line    (lane_address[0][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[0]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[4]),
    .write_strobe (bank_write[4])
  );

  trb_top_bank #(
    .BANK (5)
  ) u_bank5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[1]),
    .lane_line    (lane_address[1][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[1]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[5]),
    .write_strobe (bank_write[5])
  );

  trb_top_bank #(
    .BANK (6)
  ) u_bank6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[2]),
    .lane_line    (lane_address[2][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[2]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[6]),
    .write_strobe (bank_write[6])
  );

  trb_top_bank #(
    .BANK (7)
  ) u_bank7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid[3]),
    .lane_line    (lane_address[3][BUF_ADDR_W-1:2]),
    .lane_data    (lane_data[3]),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_data    (bank_data[7]),
    .write_strobe (bank_write[7])
  );

  // READ SELECT PER PAIR
  trb_top_pair u_pair0 (
    .clk         (clk),
    .read_group  (read_group),
    .read_data_a (bank_data[0]),
    .read_data_b (bank_data[4]),
    .line_word   (read_line[0*BUF_WORD_W +: BUF_WORD_W])
  );

  trb_top_pair u_pair1 (
    .clk         (clk),
    .read_group  (read_group),
    .read_data_a (bank_data[1]),
    .read_data_b (bank_data[5]),
    .line_word   (read_line[1*BUF_WORD_W +: BUF_WORD_W])
  );

  trb_top_pair u_pair2 (
    .clk         (clk),
    .read_group  (read_group),
    .read_data_a (bank_data[2]),
    .read_data_b (bank_data[6]),
    .line_word   (read_line[2*BUF_WORD_W +: BUF_WORD_W])
  );

  trb_top_pair u_pair3 (
    .clk         (clk),
    .read_group  (read_group),
    .read_data_a (bank_data[3]),
    .read_data_b (bank_data[7]),
    .line_word   (read_line[3*BUF_WORD_W +: BUF_WORD_W])
  );

endmodule
