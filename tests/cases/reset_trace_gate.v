// A port whose src_ready is also gated by the asynchronous output of the trace reset's src_clk synchronizer.
module trb_port(src_clk, src_rst_n, trc_rst_n, ready, src_ready);
  input src_clk;
  input src_rst_n;
  input trc_rst_n;
  input ready;
  output src_ready;
  wire one;
  wire source_stage1_qn;
  wire source_stage1;
  wire source_async_qn;
  wire src_rst_async_n;
  wire source_retime_qn;
  wire source_retime;
  wire source_rst_n_qn;
  wire trace_stage1_qn;
  wire trace_stage1;
  wire trace_async_qn;
  wire src_trc_rst_async_n;
  wire trace_retime_qn;
  wire trace_retime;
  wire trace_rst_n_qn;

  TIEHIx1_ASAP7_75t_R tie (
    .H(one)
  );

  DFFASRHQNx1_ASAP7_75t_R \u_src_reset_sync.stage1$_DFF_PN0_  (
    .CLK(src_clk),
    .D(one),
    .QN(source_stage1_qn),
    .RESETN(src_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R source_stage1_inv (
    .A(source_stage1_qn),
    .Y(source_stage1)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_src_reset_sync.rst_async_n$_DFF_PN0_  (
    .CLK(src_clk),
    .D(source_stage1),
    .QN(source_async_qn),
    .RESETN(src_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R source_async_inv (
    .A(source_async_qn),
    .Y(src_rst_async_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_src_reset_sync.retime$_DFF_P_  (
    .CLK(src_clk),
    .D(src_rst_async_n),
    .QN(source_retime_qn)
  );
  INVx1_ASAP7_75t_R source_retime_inv (
    .A(source_retime_qn),
    .Y(source_retime)
  );
  DFFHQNx1_ASAP7_75t_R \u_src_reset_sync.rst_n$_DFF_P_  (
    .CLK(src_clk),
    .D(source_retime),
    .QN(source_rst_n_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R \u_src_trc_reset_sync.stage1$_DFF_PN0_  (
    .CLK(src_clk),
    .D(one),
    .QN(trace_stage1_qn),
    .RESETN(trc_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R trace_stage1_inv (
    .A(trace_stage1_qn),
    .Y(trace_stage1)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_src_trc_reset_sync.rst_async_n$_DFF_PN0_  (
    .CLK(src_clk),
    .D(trace_stage1),
    .QN(trace_async_qn),
    .RESETN(trc_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R trace_async_inv (
    .A(trace_async_qn),
    .Y(src_trc_rst_async_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_src_trc_reset_sync.retime$_DFF_P_  (
    .CLK(src_clk),
    .D(src_trc_rst_async_n),
    .QN(trace_retime_qn)
  );
  INVx1_ASAP7_75t_R trace_retime_inv (
    .A(trace_retime_qn),
    .Y(trace_retime)
  );
  DFFHQNx1_ASAP7_75t_R \u_src_trc_reset_sync.rst_n$_DFF_P_  (
    .CLK(src_clk),
    .D(trace_retime),
    .QN(trace_rst_n_qn)
  );

  AND3x1_ASAP7_75t_R ready_gate (
    .A(ready),
    .B(src_rst_async_n),
    .C(src_trc_rst_async_n),
    .Y(src_ready)
  );
endmodule
