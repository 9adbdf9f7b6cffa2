// =============================================================================
// req_ready_unreset.sv : router stand-in whose host0_req_ready never resets
// =============================================================================

module cube_router (
  input  logic         core_clk,
  input  logic         core_rst_n,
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
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Every output but host0_req_ready is reset. The broken one holds its own
  // value, so it stays X.
  logic reset_done;
  logic ready_hold;

  always_ff @(posedge core_clk) begin
    reset_done <= core_rst_n;
    ready_hold <= ready_hold;
  end

  assign host0_req_ready = ready_hold;
  assign host1_req_ready = reset_done;
  assign host0_rsp_valid = 1'b0 & reset_done;
  assign host1_rsp_valid = 1'b0 & reset_done;
  assign host0_rsp_flit  = '0;
  assign host1_rsp_flit  = '0;
  assign csr_ack         = 1'b0 & cfg_rst_n;
  assign csr_rdata       = '0;
  assign {tx_clk0, tx_clk1, tx_clk2, tx_clk3} = {4{reset_done & core_clk}};
  assign {tx_data0, tx_data1, tx_data2, tx_data3} = {128{reset_done & core_clk}};
  assign scan_out        = '0;

endmodule
