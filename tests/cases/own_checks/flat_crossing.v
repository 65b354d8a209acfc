// A partition register on one clock feeds a partition register on another
module crossing_part (core_clk, port_clk, d, q);
  input core_clk;
  input port_clk;
  input d;
  output q;
  wire launch_q, d1, capture_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(d), .QN(launch_q));
  BUFx2_ASAP7_75t_R stage1 (.A(launch_q), .Y(d1));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(port_clk), .D(d1), .QN(capture_q));
  DFFHQNx1_ASAP7_75t_R retime (.CLK(port_clk), .D(capture_q), .QN(q));
endmodule

module crossing_block (clk, rail_clk, d, q);
  input clk;
  input rail_clk;
  input d;
  output q;

  crossing_part u_port0 (.core_clk(clk), .port_clk(rail_clk), .d(d), .q(q));
endmodule
