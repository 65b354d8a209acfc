// Two levels: a top register feeds a partition register through the partition's buffers
module flat_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire d1, d2, d3, d4;

  BUFx2_ASAP7_75t_R stage1 (.A(d), .Y(d1));
  BUFx2_ASAP7_75t_R stage2 (.A(d1), .Y(d2));
  BUFx2_ASAP7_75t_R stage3 (.A(d2), .Y(d3));
  BUFx2_ASAP7_75t_R stage4 (.A(d3), .Y(d4));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(d4), .QN(q));
endmodule

module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  flat_part u_port0 (.clk(clk), .d(launch_q), .q(q));
endmodule
