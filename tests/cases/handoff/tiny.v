module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buf;
  wire q_n;
  BUFx2_ASAP7_75t_R u_buf (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d_buf), .QN(q_n));
  INVx1_ASAP7_75t_R u_inv (.A(q_n), .Y(q));
endmodule
