// Small clocked block: two flops on one clock buffer and a third behind a chain of buffers
module clock_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire root, late1, late2, late3, late4, late5, late6, late7, late8, q0, q1;

  BUFx4_ASAP7_75t_R root_buffer (.A(clk), .Y(root));
  BUFx2_ASAP7_75t_R delay1 (.A(root), .Y(late1));
  BUFx2_ASAP7_75t_R delay2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R delay3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R delay4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R delay5 (.A(late4), .Y(late5));
  BUFx2_ASAP7_75t_R delay6 (.A(late5), .Y(late6));
  BUFx2_ASAP7_75t_R delay7 (.A(late6), .Y(late7));
  BUFx2_ASAP7_75t_R delay8 (.A(late7), .Y(late8));
  DFFHQNx1_ASAP7_75t_R first (.CLK(root), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R second (.CLK(root), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R third (.CLK(late8), .D(q1), .QN(q));
endmodule
