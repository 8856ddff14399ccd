// Chain 0 is sound, chain 1 has a flop with SE tied low, chain 2 has an open SI, and flop h0 is on no chain.
module scan_case (trc_clk, scan_clk, scan_en, test_mode, scan_in, scan_out);
 input trc_clk;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clock;
 wire gated_clock;
 wire select_func;
 wire low;
 wire f0_qn;
 wire f0_inverted;
 wire f1_qn;
 wire lockup_q;
 wire f2_qn;
 wire g0_qn;
 wire g1_qn;
 wire g2_qn;
 wire h0_qn;
 wire k0_qn;
 wire k1_qn;

 INVx1_ASAP7_75t_R u_select_inv (.A(test_mode), .Y(select_func));
 AO22x1_ASAP7_75t_R u_mux (.A1(trc_clk), .A2(select_func), .B1(scan_clk), .B2(test_mode), .Y(clock));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clock), .ENA(low), .SE(scan_en), .GCLK(gated_clock));
 TIELOx1_ASAP7_75t_R u_low (.L(low));

 SDFHx1_ASAP7_75t_R f0 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
 INVx1_ASAP7_75t_R f0_inv (.A(f0_qn), .Y(f0_inverted));
 SDFHx1_ASAP7_75t_R f1 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(f0_inverted), .QN(f1_qn));
 DLLx1_ASAP7_75t_R lockup (.CLK(gated_clock), .D(f1_qn), .Q(lockup_q));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clock), .D(low), .SE(scan_en), .SI(lockup_q), .QN(f2_qn));
 BUFx2_ASAP7_75t_R out0 (.A(f2_qn), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R g0 (.CLK(clock), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clock), .D(low), .SE(low), .SI(g0_qn), .QN(g1_qn));
 SDFHx1_ASAP7_75t_R g2 (.CLK(clock), .D(low), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));
 BUFx2_ASAP7_75t_R out1 (.A(g2_qn), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R k0 (.CLK(clock), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(k0_qn));
 SDFHx1_ASAP7_75t_R k1 (.CLK(clock), .D(low), .SE(scan_en), .SI(), .QN(k1_qn));
 BUFx2_ASAP7_75t_R out2 (.A(k1_qn), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R h0 (.CLK(clock), .D(low), .SE(scan_en), .SI(low), .QN(h0_qn));
endmodule
