// A port whose input pair takes its acceptance from the gated src_ready net.
module trb_port(src_clk, src_rst_n, ready, src_valid, src_ready, head_valid);
  input src_clk;
  input src_rst_n;
  input ready;
  input src_valid;
  output src_ready;
  output head_valid;
  wire one;
  wire stage1_qn;
  wire stage1;
  wire async_qn;
  wire src_rst_async_n;
  wire retime_qn;
  wire retime;
  wire rst_n_qn;
  wire accepted;
  wire head_valid_qn;

  TIEHIx1_ASAP7_75t_R tie (
    .H(one)
  );

  DFFASRHQNx1_ASAP7_75t_R \u_src_reset_sync.stage1$_DFF_PN0_  (
    .CLK(src_clk),
    .D(one),
    .QN(stage1_qn),
    .RESETN(src_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R stage1_inv (
    .A(stage1_qn),
    .Y(stage1)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_src_reset_sync.rst_async_n$_DFF_PN0_  (
    .CLK(src_clk),
    .D(stage1),
    .QN(async_qn),
    .RESETN(src_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R async_inv (
    .A(async_qn),
    .Y(src_rst_async_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_src_reset_sync.retime$_DFF_P_  (
    .CLK(src_clk),
    .D(src_rst_async_n),
    .QN(retime_qn)
  );
  INVx1_ASAP7_75t_R retime_inv (
    .A(retime_qn),
    .Y(retime)
  );
  DFFHQNx1_ASAP7_75t_R \u_src_reset_sync.rst_n$_DFF_P_  (
    .CLK(src_clk),
    .D(retime),
    .QN(rst_n_qn)
  );

  AND2x2_ASAP7_75t_R ready_gate (
    .A(ready),
    .B(src_rst_async_n),
    .Y(src_ready)
  );
  AND2x2_ASAP7_75t_R accept_gate (
    .A(src_ready),
    .B(src_valid),
    .Y(accepted)
  );
  DFFHQNx1_ASAP7_75t_R \u_input.head_valid$_DFF_P_  (
    .CLK(src_clk),
    .D(accepted),
    .QN(head_valid_qn)
  );
  INVx1_ASAP7_75t_R head_valid_inv (
    .A(head_valid_qn),
    .Y(head_valid)
  );
endmodule
