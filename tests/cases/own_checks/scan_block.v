// Two scan chains: chain 0 through a buffer and an inverter, chain 1 behind a clock gate
module scan_block (clk, scan_en, test_mode, d, scan_in, scan_out, q);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire in0, q0, q0_inverted, q1, gated_clk, q2, q3;

  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(in0), .QN(q0));
  INVx1_ASAP7_75t_R scan_inverter (.A(q0), .Y(q0_inverted));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0_inverted), .QN(q1));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_SL flop3 (.CLK(gated_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  TAPCELL_ASAP7_75t_R tap ();
  assign scan_out[0] = q1;
  assign scan_out[1] = q3;
  assign q = q3;
endmodule
