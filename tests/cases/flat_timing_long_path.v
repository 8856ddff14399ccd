// Two flops with a chain of buffers between them that misses a 300 ps cycle.
module flat_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire launch_qn;
  wire chain1, chain2, chain3, chain4, chain5, chain6, chain7, chain8, chain9, chain10, chain11, chain12;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_qn));
  BUFx2_ASAP7_75t_R chain_buffer1 (.A(launch_qn), .Y(chain1));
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
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(chain12), .QN(q));
endmodule
