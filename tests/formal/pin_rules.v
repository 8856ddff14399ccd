// Power-on, reset lengths and clock rates at the partition pins, as the proofs take them.
`ifndef MINIMUM_ROUNDS
`define MINIMUM_ROUNDS 0
`endif
`ifndef CLOCK_RATES
`define CLOCK_RATES 0
`endif
`ifndef POWER_ON_ROUNDS
`define POWER_ON_ROUNDS 8
`endif

module pin_rules #(
  parameter POWER_ON = `POWER_ON_ROUNDS, // rounds with both pins low from the first step
  parameter MINIMUM = `MINIMUM_ROUNDS,   // rounds that every later reset lasts at least, 0 for no limit
  parameter RATES = `CLOCK_RATES         // 1 to hold the clocks to their frequency ratio
) (
  input  trc_clk,
  input  src_clk,
  input  trc_rst_n,
  input  src_rst_n,
  output       first,
  output       starting,
  output [1:0] trc_edges   // trc_clk edges up to this step, up to 3
);

  // CLOCK EDGES
  // The last values start high, as Yosys's clk2fflogic samples them, so
  // that neither the rules nor the design see an edge in the first step.
  reg  trc_last = 1'b1;
  reg  src_last = 1'b1;
  wire trc_edge = trc_clk && !trc_last;
  wire src_edge = src_clk && !src_last;

  always @($global_clock) begin
    trc_last <= trc_clk;
    src_last <= src_clk;
  end

  assign first = $initstate;

  reg [1:0] trc_count = 2'd0;

  always @($global_clock) begin
    if (trc_edge && trc_count != 2'd3) begin
      trc_count <= trc_count + 2'd1;
    end
  end

  // The design's flops take an edge in the step in which it occurs, so
  // the count includes the edge of this step.
  assign trc_edges = trc_edge && trc_count != 2'd3 ? trc_count + 2'd1 : trc_count;

  // CLOCK RATES
  // The src_clk period (0.833 ns) is shorter than the trc_clk period
  // (0.889 ns) and longer than half of it, so one or two src_clk edges fall
  // after a trc_clk edge up to the next one, and at most one trc_clk edge
  // after a src_clk edge up to the next one. Edges in one step count in the
  // interval that the step closes.
  generate
    if (RATES) begin : g_rates
      reg       trc_seen = 1'b0;
      reg [1:0] src_since_trc = 2'd0;
      reg [1:0] trc_since_src = 2'd0;

      always @($global_clock) begin
        if (trc_edge) begin
          trc_seen <= 1'b1;
          src_since_trc <= 2'd0;
        end else if (src_edge) begin
          src_since_trc <= src_since_trc + 2'd1;
        end
        if (src_edge) begin
          trc_since_src <= 2'd0;
        end else if (trc_edge) begin
          trc_since_src <= trc_since_src + 2'd1;
        end
      end

      always @* begin
        if (src_edge) begin
          assume (src_since_trc <= 2'd1);
        end
        if (trc_edge && trc_seen) begin
          assume (src_since_trc != 2'd0 || src_edge);
        end
        if (trc_edge) begin
          assume (trc_since_src == 2'd0);
        end
      end
    end
  endgenerate

  // POWER-ON
  // Both pins are low together from the first step, as at power-on.
  wire       power_on_done;
  wire [6:0] power_on_progress;

  reset_rounds #(.ROUNDS(POWER_ON)) u_power_on (
    .trc_edge (trc_edge),
    .src_edge (src_edge),
    .run      (1'b1),
    .done     (power_on_done),
    .progress (power_on_progress)
  );

  assign starting = !power_on_done;

  // Every counted round holds a trc_clk edge, so the power-on ends after
  // the third. Induction needs this stated.
  always @* begin
    assert (trc_count == 2'd3 || trc_count >= power_on_progress);
  end

  always @* begin
    if (starting) begin
      assume (!trc_rst_n && !src_rst_n);
    end
  end

  // MINIMUM LENGTHS
  // A pin that falls stays low until MINIMUM rounds have passed, counted
  // from the step after the fall. With the clocks at their rates, round k
  // ends within k trc_clk periods and one src_clk period of the fall, so the
  // specification's 11 ns for src_rst_n covers 11 rounds and its 17 ns for
  // trc_rst_n covers 18.
  generate
    if (MINIMUM > 0) begin : g_minimum
      reg  trc_active = 1'b0;
      reg  src_active = 1'b0;
      wire trc_long;
      wire src_long;

      always @($global_clock) begin
        trc_active <= !trc_rst_n || (trc_active && !trc_long);
        src_active <= !src_rst_n || (src_active && !src_long);
      end

      reset_rounds #(.ROUNDS(MINIMUM)) u_trc_length (
        .trc_edge (trc_edge),
        .src_edge (src_edge),
        .run      (trc_active),
        .done     (trc_long),
        .progress ()
      );

      reset_rounds #(.ROUNDS(MINIMUM)) u_src_length (
        .trc_edge (trc_edge),
        .src_edge (src_edge),
        .run      (src_active),
        .done     (src_long),
        .progress ()
      );

      always @* begin
        if (trc_active && !trc_long) begin
          assume (!trc_rst_n);
        end
        if (src_active && !src_long) begin
          assume (!src_rst_n);
        end
      end
    end
  endgenerate

endmodule

// Rounds counted while run is high. A round ends at a src_clk edge after a
// trc_clk edge of an earlier step.
module reset_rounds #(
  parameter ROUNDS = 1
) (
  input  trc_edge,
  input  src_edge,
  input  run,
  output done,
  output [6:0] progress   // rounds counted plus one for a pending trc_clk edge
);

  reg       seen = 1'b0;
  reg [5:0] count = 6'd0;

  assign progress = count + seen;

  always @($global_clock) begin
    if (!run) begin
      seen <= 1'b0;
      count <= 6'd0;
    end else if (!done) begin
      if (src_edge && seen) begin
        count <= count + 6'd1;
        seen <= trc_edge;
      end else if (trc_edge) begin
        seen <= 1'b1;
      end
    end
  end

  assign done = count == ROUNDS;

endmodule

// High from the step after set is first high, and held there. Only the
// proofs that use it read it, so that the others elaborate as before.
`ifdef FROM_RESTART
module held_flag (
  input  set,
  output seen
);

  reg held = 1'b0;

  always @($global_clock) begin
    if (set) begin
      held <= 1'b1;
    end
  end

  assign seen = held;

endmodule
`endif
