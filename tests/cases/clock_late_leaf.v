// =============================================================================
// clock_late_leaf.v : partition flop behind a long clock branch
// =============================================================================

// The top and the partition each clock a flop through one buffer, and a
// second partition flop hangs behind twelve more, well over 100 ps of skew.
module clock_late_leaf (core_clk, rx_clk0, data_in, data_out);
  input  core_clk;
  input  rx_clk0;
  input  data_in;
  output data_out;

  wire core_leaf;
  wire top_q;

  // Top
  BUFx12f_ASAP7_75t_R u_core_leaf (.A(core_clk), .Y(core_leaf));
  DFFHQNx1_ASAP7_75t_R u_top_flop (.CLK(core_leaf), .D(data_in), .QN(top_q));

  // Partition
  clock_late_leaf_link u_link0 (.core_clk(core_clk), .rx_clk(rx_clk0), .data_in(top_q),
                                .data_out(data_out));
endmodule

module clock_late_leaf_link (core_clk, rx_clk, data_in, data_out);
  input  core_clk;
  input  rx_clk;
  input  data_in;
  output data_out;

  wire        core_leaf;
  wire [11:0] late;
  wire        rx_leaf;
  wire        early_q;
  wire        late_q;

  // Balanced leaf
  BUFx12f_ASAP7_75t_R u_core_leaf (.A(core_clk), .Y(core_leaf));
  DFFHQNx1_ASAP7_75t_R u_early_flop (.CLK(core_leaf), .D(data_in), .QN(early_q));

  // Late branch
  BUFx2_ASAP7_75t_R u_late_0  (.A(core_leaf), .Y(late[0]));
  BUFx2_ASAP7_75t_R u_late_1  (.A(late[0]),   .Y(late[1]));
  BUFx2_ASAP7_75t_R u_late_2  (.A(late[1]),   .Y(late[2]));
  BUFx2_ASAP7_75t_R u_late_3  (.A(late[2]),   .Y(late[3]));
  BUFx2_ASAP7_75t_R u_late_4  (.A(late[3]),   .Y(late[4]));
  BUFx2_ASAP7_75t_R u_late_5  (.A(late[4]),   .Y(late[5]));
  BUFx2_ASAP7_75t_R u_late_6  (.A(late[5]),   .Y(late[6]));
  BUFx2_ASAP7_75t_R u_late_7  (.A(late[6]),   .Y(late[7]));
  BUFx2_ASAP7_75t_R u_late_8  (.A(late[7]),   .Y(late[8]));
  BUFx2_ASAP7_75t_R u_late_9  (.A(late[8]),   .Y(late[9]));
  BUFx2_ASAP7_75t_R u_late_10 (.A(late[9]),   .Y(late[10]));
  BUFx2_ASAP7_75t_R u_late_11 (.A(late[10]),  .Y(late[11]));
  DFFHQNx1_ASAP7_75t_R u_late_flop (.CLK(late[11]), .D(early_q), .QN(late_q));

  // Receive flop
  BUFx12f_ASAP7_75t_R u_rx_leaf (.A(rx_clk), .Y(rx_leaf));
  DFFHQNx1_ASAP7_75t_R u_rx_flop (.CLK(rx_leaf), .D(late_q), .QN(data_out));
endmodule
