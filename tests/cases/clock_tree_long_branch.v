// A partition-shaped block in which one src_clk flop sits behind a long clock branch.
module clock_case (src_clk, trc_clk, d, q_near, q_far, q_trace);
  input src_clk;
  input trc_clk;
  input d;
  output q_near;
  output q_far;
  output q_trace;

  wire branch1, branch2, branch3, branch4, branch5, branch6, branch7, branch8, branch9, branch10;

  BUFx2_ASAP7_75t_R branch_buffer1 (.A(src_clk), .Y(branch1));
  BUFx2_ASAP7_75t_R branch_buffer2 (.A(branch1), .Y(branch2));
  BUFx2_ASAP7_75t_R branch_buffer3 (.A(branch2), .Y(branch3));
  BUFx2_ASAP7_75t_R branch_buffer4 (.A(branch3), .Y(branch4));
  BUFx2_ASAP7_75t_R branch_buffer5 (.A(branch4), .Y(branch5));
  BUFx2_ASAP7_75t_R branch_buffer6 (.A(branch5), .Y(branch6));
  BUFx2_ASAP7_75t_R branch_buffer7 (.A(branch6), .Y(branch7));
  BUFx2_ASAP7_75t_R branch_buffer8 (.A(branch7), .Y(branch8));
  BUFx2_ASAP7_75t_R branch_buffer9 (.A(branch8), .Y(branch9));
  BUFx2_ASAP7_75t_R branch_buffer10 (.A(branch9), .Y(branch10));
  DFFHQNx1_ASAP7_75t_R near (.CLK(src_clk), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_R far (.CLK(branch10), .D(d), .QN(q_far));
  DFFHQNx1_ASAP7_75t_R trace (.CLK(trc_clk), .D(d), .QN(q_trace));
endmodule
