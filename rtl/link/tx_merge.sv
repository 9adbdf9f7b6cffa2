// =============================================================================
// tx_merge.sv : one lane's launch flops and merge cell
// =============================================================================

module tx_merge (
  input  logic clk,
  input  logic reset,
  input  logic rise_bit,
  input  logic fall_bit,
  output logic pin
);

  // The pin is rise ^ fall, made by an AO22 from four flops that hold each
  // value and its complement. Every output edge then passes one AO22 input
  // whose partner is high, unlike an XOR2 whose arc follows the other input.
  // The layout swaps these five cells to SLVT by instance name.
  logic rise_true;
  logic rise_comp;
  logic fall_true;
  logic fall_comp;
  logic rise_true_d;
  logic rise_comp_d;
  logic fall_true_d;
  logic fall_comp_d;

  // ---------------------------------------------------------------------------
  // Next state, each flop from its own partner
  // ---------------------------------------------------------------------------
  // QN outputs, so each D takes the complement. True and complement flops
  // each drive one AO22 input and one XNOR, to keep their loads equal.
  assign rise_true_d = reset | ~(rise_bit ^ fall_true);
  assign rise_comp_d = ~reset & ~(rise_bit ^ fall_comp);
  assign fall_true_d = reset | ~(fall_bit ^ rise_true);
  assign fall_comp_d = ~reset & ~(fall_bit ^ rise_comp);

  // ---------------------------------------------------------------------------
  // Launch flops
  // ---------------------------------------------------------------------------
  DFFHQNx1_ASAP7_75t_R u_rise_true (
    .CLK (clk),
    .D   (rise_true_d),
    .QN  (rise_true)
  );

  DFFHQNx1_ASAP7_75t_R u_rise_comp (
    .CLK (clk),
    .D   (rise_comp_d),
    .QN  (rise_comp)
  );

  DFFLQNx1_ASAP7_75t_R u_fall_true (
    .CLK (clk),
    .D   (fall_true_d),
    .QN  (fall_true)
  );

  DFFLQNx1_ASAP7_75t_R u_fall_comp (
    .CLK (clk),
    .D   (fall_comp_d),
    .QN  (fall_comp)
  );

  // ---------------------------------------------------------------------------
  // Merge cell at the pin
  // ---------------------------------------------------------------------------
  AO22x2_ASAP7_75t_R u_merge_cell (
    .A1 (rise_true),
    .A2 (fall_comp),
    .B1 (rise_comp),
    .B2 (fall_true),
    .Y  (pin)
  );

endmodule
