// An input buffer that drives four cells and a heavy wire, so its edge misses the slew and capacitance limits.
module electrical_case (clk, d, q0, q1, q2, q3);
  input clk;
  input d;
  output q0;
  output q1;
  output q2;
  output q3;

  wire slow;

  BUFx2_ASAP7_75t_R input1 (.A(d), .Y(slow));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(clk), .D(slow), .QN(q0));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(clk), .D(slow), .QN(q1));
  DFFHQNx1_ASAP7_75t_R capture2 (.CLK(clk), .D(slow), .QN(q2));
  INVx1_ASAP7_75t_R output1 (.A(slow), .Y(q3));
endmodule
