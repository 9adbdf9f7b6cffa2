// Bad case of make report-scan-links: the second flop's scan input is fed
// through one inverter, so the chain would shift inverted data.
module scan_link_inverted (clk, se, si, d0, d1, so);
  input clk, se, si, d0, d1;
  output so;
  wire q0, q0_n;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d0), .SE(se), .SI(si), .QN(q0));
  INVx1_ASAP7_75t_R i0 (.A(q0), .Y(q0_n));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d1), .SE(se), .SI(q0_n), .QN(so));
endmodule
