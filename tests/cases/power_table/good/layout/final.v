module meerane_bse (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire gclk;
  ICGx2_ASAP7_75t_R \u_fft.u_gate.u_icg  (.CLK(core_clk), .ENA(n1), .SE(1'b0), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_fft.beam_q[0]$_DFF_P_  (.CLK(gclk), .D(n2), .QN(q), .SE(1'b0), .SI(1'b0));
  INVx1_ASAP7_75t_R _001_ (.A(d), .Y(n2));
  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(n1));
endmodule
