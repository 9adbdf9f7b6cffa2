// =============================================================================
// scan_shift_link_tb.sv : shift bench around one cube_link netlist
// =============================================================================

`timescale 1ps/1fs

module scan_shift_link_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional clocks rest low, so only scan_clk reaches the flops.
  cube_link dut (
    .rx_clk     (1'b0),
    .rx_rst_n   (1'b1),
    .core_clk   (1'b0),
    .core_reset (1'b0),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
