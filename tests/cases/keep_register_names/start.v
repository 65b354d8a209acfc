module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  SDFHx1_ASAP7_75t_R \u_a.flag$_DFFE_PP_  (.CLK(clk), .QN(n1), .D(d), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R \u_a.count[0]$_SDFF_PP0_  (.CLK(clk), .QN(q), .D(n1), .SE(1'b0), .SI(1'b0));
endmodule
