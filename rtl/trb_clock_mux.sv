// Static clock select between the functional clock and scan_clk.
module trb_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The kit has no mux cell, so the select is built from an inverter and an
  // AO22 that the flow keeps as placed.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (select_func),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
