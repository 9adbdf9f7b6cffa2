// =============================================================================
// lane_late_tx_top.v : two late-lane links under one top
// =============================================================================

// Each link is lane_late_tx.v, whose tx_data[1] leaves late.
module lane_late_tx_top (core_clk, rx_clk0, rx_clk1, rx_data0, rx_data1,
                         tx_clk0, tx_clk1, tx_data0, tx_data1);
  input        core_clk;
  input        rx_clk0;
  input        rx_clk1;
  input  [1:0] rx_data0;
  input  [1:0] rx_data1;
  output       tx_clk0;
  output       tx_clk1;
  output [1:0] tx_data0;
  output [1:0] tx_data1;

  wire core_trunk;

  // Trunk
  BUFx12f_ASAP7_75t_SL u_core_trunk (.A(core_clk), .Y(core_trunk));

  // Links
  lane_late_tx u_link0 (.core_clk(core_trunk), .rx_clk(rx_clk0), .rx_data(rx_data0),
                        .tx_clk(tx_clk0), .tx_data(tx_data0));
  lane_late_tx u_link1 (.core_clk(core_trunk), .rx_clk(rx_clk1), .rx_data(rx_data1),
                        .tx_clk(tx_clk1), .tx_data(tx_data1));
endmodule
