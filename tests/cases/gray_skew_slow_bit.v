// A two-bit Gray write pointer in which bit 1 reaches its synchronizer through a slow detour.
module gray_case (src_clk, trc_clk, d);
  input src_clk;
  input trc_clk;
  input [1:0] d;

  wire [1:0] gray_qn;
  wire [1:0] sync_qn;
  wire detour1, detour2, detour3, detour4, detour5, detour6;

  DFFHQNx1_ASAP7_75t_R \u_fifo.write_gray[0][0]$_DFF_P_  (.CLK(src_clk), .D(d[0]), .QN(gray_qn[0]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.write_gray[0][1]$_DFF_P_  (.CLK(src_clk), .D(d[1]), .QN(gray_qn[1]));
  BUFx2_ASAP7_75t_R detour_buffer1 (.A(gray_qn[1]), .Y(detour1));
  BUFx2_ASAP7_75t_R detour_buffer2 (.A(detour1), .Y(detour2));
  BUFx2_ASAP7_75t_R detour_buffer3 (.A(detour2), .Y(detour3));
  BUFx2_ASAP7_75t_R detour_buffer4 (.A(detour3), .Y(detour4));
  BUFx2_ASAP7_75t_R detour_buffer5 (.A(detour4), .Y(detour5));
  BUFx2_ASAP7_75t_R detour_buffer6 (.A(detour5), .Y(detour6));
  DFFHQNx1_ASAP7_75t_R \u_fifo.g_read[0].u_write_sync.stage1[0]$_DFF_P_  (.CLK(trc_clk), .D(gray_qn[0]), .QN(sync_qn[0]));
  DFFHQNx1_ASAP7_75t_R \u_fifo.g_read[0].u_write_sync.stage1[1]$_DFF_P_  (.CLK(trc_clk), .D(detour6), .QN(sync_qn[1]));
endmodule
