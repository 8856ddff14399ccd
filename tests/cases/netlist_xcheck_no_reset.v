// Reset synchronizer and two control flops, of which the one driving cfg_ack has no reset.
module xcheck_case (trc_clk, trc_rst_n, word_pop, cfg_req, scan_en, test_mode, scan_in, word_valid, cfg_ack, scan_out);
 input trc_clk;
 input trc_rst_n;
 input word_pop;
 input cfg_req;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output word_valid;
 output cfg_ack;
 output [1:0] scan_out;

 wire high;
 wire stage1;
 wire stage1_qn;
 wire rst_async_qn;
 wire rst_async_n;
 wire retime_qn;
 wire retime;
 wire rst_n_qn;
 wire rst_n;
 wire valid_next;
 wire valid_qn;
 wire ack_q;
 wire ack_next;
 wire ack_qn;

 TIEHIx1_ASAP7_75t_R u_high (.H(high));

 DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(trc_clk), .D(high), .RESETN(trc_rst_n), .SETN(high), .QN(stage1_qn));
 INVx1_ASAP7_75t_R u_stage1_inv (.A(stage1_qn), .Y(stage1));
 DFFASRHQNx1_ASAP7_75t_R u_rst_async (.CLK(trc_clk), .D(stage1), .RESETN(trc_rst_n), .SETN(high), .QN(rst_async_qn));
 INVx1_ASAP7_75t_R u_rst_async_inv (.A(rst_async_qn), .Y(rst_async_n));
 SDFHx1_ASAP7_75t_R u_retime (.CLK(trc_clk), .D(rst_async_n), .SE(scan_en), .SI(scan_in[0]), .QN(retime_qn));
 INVx1_ASAP7_75t_R u_retime_inv (.A(retime_qn), .Y(retime));
 SDFHx1_ASAP7_75t_R u_rst_n (.CLK(trc_clk), .D(retime), .SE(scan_en), .SI(retime_qn), .QN(rst_n_qn));
 INVx1_ASAP7_75t_R u_rst_n_inv (.A(rst_n_qn), .Y(rst_n));

 AND2x2_ASAP7_75t_R u_valid_next (.A(rst_n), .B(word_pop), .Y(valid_next));
 SDFHx1_ASAP7_75t_R u_valid (.CLK(trc_clk), .D(valid_next), .SE(scan_en), .SI(rst_n_qn), .QN(valid_qn));
 INVx1_ASAP7_75t_R u_valid_inv (.A(valid_qn), .Y(word_valid));
 BUFx2_ASAP7_75t_R u_scan_out0 (.A(valid_qn), .Y(scan_out[0]));

 XOR2x2_ASAP7_75t_R u_ack_next (.A(ack_q), .B(cfg_req), .Y(ack_next));
 SDFHx1_ASAP7_75t_R u_ack (.CLK(trc_clk), .D(ack_next), .SE(scan_en), .SI(scan_in[1]), .QN(ack_qn));
 INVx1_ASAP7_75t_R u_ack_inv (.A(ack_qn), .Y(ack_q));
 BUFx2_ASAP7_75t_R u_cfg_ack (.A(ack_q), .Y(cfg_ack));
 BUFx2_ASAP7_75t_R u_scan_out1 (.A(ack_qn), .Y(scan_out[1]));
endmodule
