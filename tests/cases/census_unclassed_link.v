// =============================================================================
// census_unclassed_link.v : synthesized cells of the unclassed partition
// =============================================================================

module cube_link (core_clk, data_in, data_out);
  input  core_clk;
  input  data_in;
  output data_out;
  wire   _00001_;
  wire   _00002_;

  DFFHQNx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_00002_),
    .QN(_00001_)
  );
  NAND2x1_ASAP7_75t_R _00101_ (
    .A(_00001_),
    .B(data_in),
    .Y(_00002_)
  );
  INVx1_ASAP7_75t_L _00102_ (
    .A(_00002_),
    .Y(data_out)
  );
endmodule
