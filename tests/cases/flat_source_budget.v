// A source port whose src_data0[1] crosses a slow buffer chain in the top and whose src_data[0] reaches no register.
module source_port (src_clk, src_rst_n, trc_rst_n, ts_gray, src_valid, src_data, src_ready);
  input src_clk;
  input src_rst_n;
  input trc_rst_n;
  input ts_gray;
  input src_valid;
  input [1:0] src_data;
  output src_ready;

  wire valid_delay1, valid_delay2, valid_qn, data_qn, ready_qn;

  BUFx2_ASAP7_75t_R valid_buffer1 (.A(src_valid), .Y(valid_delay1));
  BUFx2_ASAP7_75t_R valid_buffer2 (.A(valid_delay1), .Y(valid_delay2));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(src_clk), .D(valid_delay2), .QN(valid_qn));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(src_clk), .D(src_data[1]), .QN(data_qn));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(src_clk), .D(valid_qn), .QN(ready_qn));
  BUFx2_ASAP7_75t_R ready_buffer (.A(ready_qn), .Y(src_ready));
endmodule

module source_case (src_clk0, src_rst_n0, trc_rst_n, ts_gray, src_valid0, src_data0, src_ready0);
  input src_clk0;
  input src_rst_n0;
  input trc_rst_n;
  input ts_gray;
  input src_valid0;
  input [1:0] src_data0;
  output src_ready0;

  wire chain1, chain2, chain3, chain4, chain5, chain6, chain7, chain8;
  wire chain9, chain10, chain11, chain12, chain13, chain14, chain15, chain16;

  BUFx2_ASAP7_75t_R chain_buffer1 (.A(src_data0[1]), .Y(chain1));
  BUFx2_ASAP7_75t_R chain_buffer2 (.A(chain1), .Y(chain2));
  BUFx2_ASAP7_75t_R chain_buffer3 (.A(chain2), .Y(chain3));
  BUFx2_ASAP7_75t_R chain_buffer4 (.A(chain3), .Y(chain4));
  BUFx2_ASAP7_75t_R chain_buffer5 (.A(chain4), .Y(chain5));
  BUFx2_ASAP7_75t_R chain_buffer6 (.A(chain5), .Y(chain6));
  BUFx2_ASAP7_75t_R chain_buffer7 (.A(chain6), .Y(chain7));
  BUFx2_ASAP7_75t_R chain_buffer8 (.A(chain7), .Y(chain8));
  BUFx2_ASAP7_75t_R chain_buffer9 (.A(chain8), .Y(chain9));
  BUFx2_ASAP7_75t_R chain_buffer10 (.A(chain9), .Y(chain10));
  BUFx2_ASAP7_75t_R chain_buffer11 (.A(chain10), .Y(chain11));
  BUFx2_ASAP7_75t_R chain_buffer12 (.A(chain11), .Y(chain12));
  BUFx2_ASAP7_75t_R chain_buffer13 (.A(chain12), .Y(chain13));
  BUFx2_ASAP7_75t_R chain_buffer14 (.A(chain13), .Y(chain14));
  BUFx2_ASAP7_75t_R chain_buffer15 (.A(chain14), .Y(chain15));
  BUFx2_ASAP7_75t_R chain_buffer16 (.A(chain15), .Y(chain16));

  source_port u_port0 (.src_clk(src_clk0), .src_rst_n(src_rst_n0), .trc_rst_n(trc_rst_n), .ts_gray(ts_gray),
    .src_valid(src_valid0), .src_data({chain16, src_data0[0]}), .src_ready(src_ready0));
endmodule
