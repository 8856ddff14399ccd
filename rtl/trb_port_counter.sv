// Wrapping 32-bit event counter built from four byte-wide steps.
module trb_port_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  output logic [31:0] value
);

  localparam int PARTS = 4;
  localparam int PART_W = 8;

  logic [PART_W-1:0] part [PARTS];
  logic [PARTS-1:0]  part_full;   // part holds all ones
  logic [PARTS-1:0]  step;
  logic              carry;
  logic              count_last;

  // The count request is registered first, because it arrives late from the
  // source pins and the pipeline enable. Each byte keeps a registered
  // all-ones flag, so a carry never runs through more than one byte.
  always_ff @(posedge clk) begin
    count_last <= count;
  end

  always_comb begin
    carry = count_last;
    for (int k = 0; k < PARTS; k++) begin
      step[k] = carry;
      carry = carry && part_full[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      if (!rst_n) begin
        part[k] <= '0;
        part_full[k] <= 1'b0;
      end else if (step[k]) begin
        part[k] <= part[k] + PART_W'(1);
        part_full[k] <= part[k] == {{(PART_W - 1){1'b1}}, 1'b0};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      value[k*PART_W+:PART_W] = part[k];
    end
  end

endmodule
