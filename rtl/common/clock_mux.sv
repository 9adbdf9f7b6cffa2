// =============================================================================
// clock_mux.sv : scan clock select at a clock root
// =============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // The kit has no 2:1 mux, so each clock enters its own AND term. The
  // select is static, so its inverter stays off the clock path.
  assign func_select = ~scan_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk)
  );

endmodule
