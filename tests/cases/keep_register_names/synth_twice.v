module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \u_a.flag$_DFF_P_  (.CLK(clk), .QN(n1), .D(d));
  // a second instance line under the same name is not a netlist that this step can rename
  DFFHQNx1_ASAP7_75t_R \u_a.flag$_DFF_P_  (.CLK(clk), .QN(q), .D(n1));
endmodule
