// Landing registers that take each granted word from its port.
module trb_top_landing
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_PORTS-1:0]  word_pop,
  input  logic [NUM_PORTS-1:0]  word_valid,
  input  logic [WORD_W-1:0]     word_data [NUM_PORTS],
  output logic [NUM_PORTS-1:0]  landing_valid,
  output logic [WORD_W-1:0]     landing_word [NUM_PORTS]
);

  logic [NUM_PORTS-1:0] pop_delay [POP_TO_LANDING-1];
  logic [NUM_PORTS-1:0] capture;

  // POP TO READ REGISTER ALIGNMENT
  // The partition updates its read register only after a pop, so the word is
  // taken exactly POP_TO_LANDING cycles after the grant register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < POP_TO_LANDING - 1; i++) begin
        pop_delay[i] <= '0;
      end
    end else begin
      pop_delay[0] <= word_pop;
      for (int i = 1; i < POP_TO_LANDING - 1; i++) begin
        pop_delay[i] <= pop_delay[i-1];
      end
    end
  end

  assign capture = pop_delay[POP_TO_LANDING-2];

  // LANDING REGISTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (capture[p]) begin
        landing_valid[p] <= word_valid[p];
        landing_word[p] <= word_data[p];
      end
    end
  end

endmodule
