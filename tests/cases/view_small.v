// =============================================================================
// view_small.v : two buffers for the parasitics and constraints cases
// =============================================================================
module view_small (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_R u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_second (.A(n1), .Y(y));
endmodule
