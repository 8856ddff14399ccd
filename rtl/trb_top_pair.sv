// Read select between the two banks of one lane, placed at the bank pair.
module trb_top_pair
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   read_group,
  input  logic [BUF_WORD_W-1:0]  read_data_a,
  input  logic [BUF_WORD_W-1:0]  read_data_b,
  output logic [BUF_WORD_W-1:0]  line_word
);

  logic select_b;

  // group of the last read
  always_ff @(posedge clk) begin
    select_b <= read_group;
  end

  assign line_word = select_b ? read_data_b : read_data_a;

endmodule
