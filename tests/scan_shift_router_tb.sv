// =============================================================================
// scan_shift_router_tb.sv : shift bench around the cube_router netlists
// =============================================================================

`timescale 1ps/1fs

module scan_shift_router_tb;

  logic        scan_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shift_driver #(.CHAINS(20)) driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional clocks rest low and resets stay released.
  cube_router dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .rx_clk0    (1'b0),
    .rx_rst_n0  (1'b1),
    .rx_clk1    (1'b0),
    .rx_rst_n1  (1'b1),
    .rx_clk2    (1'b0),
    .rx_rst_n2  (1'b1),
    .rx_clk3    (1'b0),
    .rx_rst_n3  (1'b1),
    .cfg_clk    (1'b0),
    .cfg_rst_n  (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
