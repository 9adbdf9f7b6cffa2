// =============================================================================
// rx_capture.sv : lane capture flops on both rx_clk edges
// =============================================================================

module rx_capture (
  input  logic        rx_clk,
  input  logic [31:0] rx_data,
  output logic [31:0] rise_data,
  output logic [31:0] fall_data
);

  // No reset and no logic in front of these flops, so each lane's
  // pin-to-flop delay can be matched to the rx_clk tree.
  always_ff @(posedge rx_clk) begin
    rise_data <= rx_data;
  end

  always_ff @(negedge rx_clk) begin
    fall_data <= rx_data;
  end

endmodule
