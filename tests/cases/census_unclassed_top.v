// =============================================================================
// census_unclassed_top.v : synthesized top around four partitions
// =============================================================================

module cube_router (core_clk, data_in, data_out);
  input  core_clk;
  input  data_in;
  output data_out;
  wire   [4:0] chain;

  INVx1_ASAP7_75t_R top_cell_0 (
    .A(data_in),
    .Y(chain[0])
  );
  cube_link u_link0 (.core_clk(core_clk), .data_in(chain[0]), .data_out(chain[1]));
  cube_link u_link1 (.core_clk(core_clk), .data_in(chain[1]), .data_out(chain[2]));
  cube_link u_link2 (.core_clk(core_clk), .data_in(chain[2]), .data_out(chain[3]));
  cube_link u_link3 (.core_clk(core_clk), .data_in(chain[3]), .data_out(chain[4]));
  INVx1_ASAP7_75t_R top_cell_1 (
    .A(chain[4]),
    .Y(data_out)
  );
endmodule
