// Lockup latch whose Q also feeds the D pin of a functional flop, and a
// timestamp bit that reaches a gate ahead of its synchronizer.
module trb_port (src_clk, trc_clk, scan_en, scan_in, scan_out, ts_gray, data_in, data_out);
  input src_clk;
  input trc_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [1:0] ts_gray;
  input data_in;
  output data_out;

  wire first_qn;
  wire lockup_q;
  wire second_qn;
  wire capture_qn;
  wire scan_enable_buffered;
  wire gray_gated;
  wire sync0_qn;
  wire sync1_qn;

  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_enable_buffered));

  // CHAIN
  SDFHx1_ASAP7_75t_R first (.CLK(src_clk), .D(data_in), .SE(scan_enable_buffered), .SI(scan_in[0]), .QN(first_qn));
  DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(src_clk), .D(first_qn), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R second (.CLK(trc_clk), .D(data_in), .SE(scan_enable_buffered), .SI(lockup_q), .QN(second_qn));
  SDFHx1_ASAP7_75t_R capture (.CLK(trc_clk), .D(lockup_q), .SE(scan_enable_buffered), .SI(second_qn), .QN(capture_qn));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(capture_qn), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R data_out_inverter (.A(second_qn), .Y(data_out));

  // TIMESTAMP
  SDFHx1_ASAP7_75t_R sync0 (.CLK(src_clk), .D(ts_gray[0]), .SE(scan_enable_buffered), .SI(capture_qn), .QN(sync0_qn));
  AND2x2_ASAP7_75t_R gray_gate (.A(ts_gray[1]), .B(data_in), .Y(gray_gated));
  SDFHx1_ASAP7_75t_R sync1 (.CLK(src_clk), .D(gray_gated), .SE(scan_enable_buffered), .SI(sync0_qn), .QN(sync1_qn));
endmodule
