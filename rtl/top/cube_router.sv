// =============================================================================
// cube_router.sv : four-link chained-cube host router, top level
// =============================================================================

module cube_router
  import cube_pkg::*;
(
  // ---------------------------------------------------------------------------
  // Core clock and reset
  // ---------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ---------------------------------------------------------------------------
  // Links, north edge
  // ---------------------------------------------------------------------------
  input  logic         rx_clk0,
  input  logic [31:0]  rx_data0,
  input  logic         rx_rst_n0,
  output logic         tx_clk0,
  output logic [31:0]  tx_data0,

  input  logic         rx_clk1,
  input  logic [31:0]  rx_data1,
  input  logic         rx_rst_n1,
  output logic         tx_clk1,
  output logic [31:0]  tx_data1,

  input  logic         rx_clk2,
  input  logic [31:0]  rx_data2,
  input  logic         rx_rst_n2,
  output logic         tx_clk2,
  output logic [31:0]  tx_data2,

  input  logic         rx_clk3,
  input  logic [31:0]  rx_data3,
  input  logic         rx_rst_n3,
  output logic         tx_clk3,
  output logic [31:0]  tx_data3,

  // ---------------------------------------------------------------------------
  // Host ports, south edge
  // ---------------------------------------------------------------------------
  input  logic         host0_req_valid,
  input  logic [127:0] host0_req_flit,
  output logic         host0_req_ready,
  output logic         host0_rsp_valid,
  output logic [127:0] host0_rsp_flit,
  input  logic         host0_rsp_ready,

  input  logic         host1_req_valid,
  input  logic [127:0] host1_req_flit,
  output logic         host1_req_ready,
  output logic         host1_rsp_valid,
  output logic [127:0] host1_rsp_flit,
  input  logic         host1_rsp_ready,

  // ---------------------------------------------------------------------------
  // Register port, west edge
  // ---------------------------------------------------------------------------
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // ---------------------------------------------------------------------------
  // Test, west edge
  // ---------------------------------------------------------------------------
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
