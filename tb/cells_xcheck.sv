// Behavioural models of the kit cells that the RTL wrappers instantiate.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

// The enable latch is transparent while CLK is low, as in the kit cell.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) enable = ENA || SE;
  end

  assign GCLK = CLK && enable;
endmodule
