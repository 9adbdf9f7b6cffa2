// =============================================================================
// lane_late_tx.v : two-lane link whose tx_data[1] leaves late
// =============================================================================

module lane_late_tx (core_clk, rx_clk, rx_data, tx_clk, tx_data);
  input        core_clk;
  input        rx_clk;
  input  [1:0] rx_data;
  output       tx_clk;
  output [1:0] tx_data;

  wire core_root;
  wire core_leaf;
  wire rx_leaf;

  // Clock tree
  BUFx12f_ASAP7_75t_SL u_core_root (.A(core_clk),  .Y(core_root));
  BUFx12f_ASAP7_75t_SL u_core_leaf (.A(core_root), .Y(core_leaf));
  BUFx12f_ASAP7_75t_SL u_rx_leaf   (.A(rx_clk),    .Y(rx_leaf));

  // tx_clk launch flops and merge
  wire clock_rise_true, clock_rise_comp, clock_fall_true, clock_fall_comp, clock_merged;
  DFFHQNx1_ASAP7_75t_SL u_clock_rise_true (.CLK(core_leaf), .D(clock_rise_true), .QN(clock_rise_true));
  DFFHQNx1_ASAP7_75t_SL u_clock_rise_comp (.CLK(core_leaf), .D(clock_rise_comp), .QN(clock_rise_comp));
  DFFLQNx1_ASAP7_75t_SL u_clock_fall_true (.CLK(core_leaf), .D(clock_fall_true), .QN(clock_fall_true));
  DFFLQNx1_ASAP7_75t_SL u_clock_fall_comp (.CLK(core_leaf), .D(clock_fall_comp), .QN(clock_fall_comp));
  AO22x2_ASAP7_75t_SL u_clock_merge (.A1(clock_rise_true), .A2(clock_fall_comp), .B1(clock_rise_comp), .B2(clock_fall_true), .Y(clock_merged));
  // One buffer centers tx_clk in the window
  wire clock_centered;
  BUFx2_ASAP7_75t_SL u_clock_center (.A(clock_merged), .Y(clock_centered));
  BUFx4f_ASAP7_75t_SL u_clock_out (.A(clock_centered), .Y(tx_clk));

  // Lane 0 launch flops and merge
  wire lane0_rise_true, lane0_rise_comp, lane0_fall_true, lane0_fall_comp, lane0_merged;
  DFFHQNx1_ASAP7_75t_SL u_lane0_rise_true (.CLK(core_leaf), .D(lane0_rise_true), .QN(lane0_rise_true));
  DFFHQNx1_ASAP7_75t_SL u_lane0_rise_comp (.CLK(core_leaf), .D(lane0_rise_comp), .QN(lane0_rise_comp));
  DFFLQNx1_ASAP7_75t_SL u_lane0_fall_true (.CLK(core_leaf), .D(lane0_fall_true), .QN(lane0_fall_true));
  DFFLQNx1_ASAP7_75t_SL u_lane0_fall_comp (.CLK(core_leaf), .D(lane0_fall_comp), .QN(lane0_fall_comp));
  AO22x2_ASAP7_75t_SL u_lane0_merge (.A1(lane0_rise_true), .A2(lane0_fall_comp), .B1(lane0_rise_comp), .B2(lane0_fall_true), .Y(lane0_merged));
  BUFx4f_ASAP7_75t_SL u_lane0_out (.A(lane0_merged), .Y(tx_data[0]));

  // Lane 1 launch flops and merge
  wire lane1_rise_true, lane1_rise_comp, lane1_fall_true, lane1_fall_comp, lane1_merged;
  DFFHQNx1_ASAP7_75t_SL u_lane1_rise_true (.CLK(core_leaf), .D(lane1_rise_true), .QN(lane1_rise_true));
  DFFHQNx1_ASAP7_75t_SL u_lane1_rise_comp (.CLK(core_leaf), .D(lane1_rise_comp), .QN(lane1_rise_comp));
  DFFLQNx1_ASAP7_75t_SL u_lane1_fall_true (.CLK(core_leaf), .D(lane1_fall_true), .QN(lane1_fall_true));
  DFFLQNx1_ASAP7_75t_SL u_lane1_fall_comp (.CLK(core_leaf), .D(lane1_fall_comp), .QN(lane1_fall_comp));
  AO22x2_ASAP7_75t_SL u_lane1_merge (.A1(lane1_rise_true), .A2(lane1_fall_comp), .B1(lane1_rise_comp), .B2(lane1_fall_true), .Y(lane1_merged));
  wire [3:0] lane1_late;
  BUFx2_ASAP7_75t_SL u_lane1_late_0 (.A(lane1_merged), .Y(lane1_late[0]));
  BUFx2_ASAP7_75t_SL u_lane1_late_1 (.A(lane1_late[0]), .Y(lane1_late[1]));
  BUFx2_ASAP7_75t_SL u_lane1_late_2 (.A(lane1_late[1]), .Y(lane1_late[2]));
  BUFx2_ASAP7_75t_SL u_lane1_late_3 (.A(lane1_late[2]), .Y(lane1_late[3]));
  BUFx4f_ASAP7_75t_SL u_lane1_out (.A(lane1_late[3]), .Y(tx_data[1]));

  // Receive lane 0
  wire rx0_rise, rx0_fall;
  DFFHQNx1_ASAP7_75t_SL u_rx0_rise (.CLK(rx_leaf), .D(rx_data[0]), .QN(rx0_rise));
  DFFLQNx1_ASAP7_75t_SL u_rx0_fall (.CLK(rx_leaf), .D(rx_data[0]), .QN(rx0_fall));

  // Receive lane 1
  wire rx1_rise, rx1_fall;
  DFFHQNx1_ASAP7_75t_SL u_rx1_rise (.CLK(rx_leaf), .D(rx_data[1]), .QN(rx1_rise));
  DFFLQNx1_ASAP7_75t_SL u_rx1_fall (.CLK(rx_leaf), .D(rx_data[1]), .QN(rx1_fall));
endmodule
