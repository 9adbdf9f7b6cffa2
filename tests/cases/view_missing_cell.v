// =============================================================================
// view_missing_cell.v : netlist naming a cell that no library holds
// =============================================================================
module view_missing_cell (a, y);
  input a;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_R u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_Q u_second (.A(n1), .Y(y));
endmodule
