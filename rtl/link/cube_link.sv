// =============================================================================
// cube_link.sv : one link partition
// =============================================================================

module cube_link
  import cube_pkg::*;
#(
  parameter int RX_BUFFER_DEPTH = 12
) (
  // ---------------------------------------------------------------------------
  // Link, north edge
  // ---------------------------------------------------------------------------
  input  logic         rx_clk,
  input  logic [31:0]  rx_data,
  input  logic         rx_rst_n,
  output logic         tx_clk,
  output logic [31:0]  tx_data,

  // ---------------------------------------------------------------------------
  // Requests in, responses out
  // ---------------------------------------------------------------------------
  input  logic         req_valid,
  input  logic [127:0] req_flit,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [127:0] rsp_flit,
  input  logic         rsp_ready,

  // ---------------------------------------------------------------------------
  // Retry buffer macro, at the top
  // ---------------------------------------------------------------------------
  output logic         rb_ce,
  output logic         rb_we,
  output logic [7:0]   rb_addr,
  output logic [127:0] rb_wdata,
  input  logic [127:0] rb_rdata,

  // ---------------------------------------------------------------------------
  // Register bus, core_clk
  // ---------------------------------------------------------------------------
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---------------------------------------------------------------------------
  // Clock, reset and test
  // ---------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
