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

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic core_clock;
  logic cfg_clock;
  logic core_reset;
  logic cfg_reset;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (cfg_clock)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .test_mode   (scan_mode),
    .reset       (core_reset),
    .reset_early ()
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clock),
    .rst_n       (cfg_rst_n),
    .test_mode   (scan_mode),
    .reset       (cfg_reset),
    .reset_early ()
  );

  // The register port's cfg_clk side sees core resets, so that it never
  // acknowledges an access that a core reset has undone.
  logic cfg_core_reset;
  logic cfg_core_reset_early;

  reset_sync u_cfg_core_reset_sync (
    .clk         (cfg_clock),
    .rst_n       (core_rst_n),
    .test_mode   (scan_mode),
    .reset       (cfg_core_reset),
    .reset_early (cfg_core_reset_early)
  );

  // One reset flop per partition, placed at its pin
  logic [3:0] link_reset;

  always_ff @(posedge core_clock) begin
    link_reset <= {4{core_reset}};
  end

  // ===========================================================================
  // Signals between units
  // ===========================================================================
  logic [3:0]            link_req_valid;
  logic [3:0][127:0]     link_req_flit;
  logic [3:0]            link_req_ready;
  logic [3:0]            link_rsp_valid;
  logic [3:0][127:0]     link_rsp_flit;
  logic [3:0]            link_rsp_ready;

  logic [3:0]            rb_ce;
  logic [3:0]            rb_we;
  logic [3:0][7:0]       rb_addr;
  logic [3:0][127:0]     rb_wdata;
  logic [3:0][127:0]     rb_rdata;

  logic [3:0]            reg_req;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [3:0]            reg_ack;
  logic [3:0][31:0]      reg_rdata;

  logic [31:0]           route_valid;
  logic [31:0][1:0]      route_link;

  logic [1:0]            tag_request;
  logic [1:0][1:0]       tag_link;
  logic [1:0][21:0]      tag_entry;
  logic [1:0]            tag_grant;
  logic [1:0][6:0]       tag_index;
  logic [3:0]            table_write;
  logic [3:0][6:0]       table_index;
  logic [3:0][22:0]      table_entry;
  logic [3:0]            table_read;
  logic [1:0][3:0]       port_table_read;
  logic [3:0][10:0]      table_host_tag;

  logic [1:0]            port_valid;
  logic [1:0][127:0]     port_flit;
  logic [1:0][1:0]       port_link;
  logic [1:0]            port_two_flit;
  logic [1:0]            port_take;

  logic [1:0][3:0]       rsp_grant;
  logic [1:0][3:0]       rsp_lock;
  logic [1:0][1:0]       lookup_link;
  logic [1:0][6:0]       lookup_index;
  logic [1:0]            lookup_in_use;
  logic [1:0]            release_valid;
  logic [1:0][1:0]       release_link;
  logic [1:0][6:0]       release_index;

  logic [1:0]            request_error;
  logic [1:0]            response_error;

  // ===========================================================================
  // Requests
  // ===========================================================================
  host_request #(
    .HOST_PORT (1'b0)
  ) u_host_request0 (
    .clk           (core_clock),
    .reset         (core_reset),
    .req_valid     (host0_req_valid),
    .req_flit      (host0_req_flit),
    .req_ready     (host0_req_ready),
    .route_valid   (route_valid),
    .route_link    (route_link),
    .tag_request   (tag_request[0]),
    .tag_link      (tag_link[0]),
    .tag_entry     (tag_entry[0]),
    .tag_grant     (tag_grant[0]),
    .tag_index     (tag_index[0]),
    .out_valid     (port_valid[0]),
    .out_flit      (port_flit[0]),
    .out_link      (port_link[0]),
    .out_two_flit  (port_two_flit[0]),
    .out_take      (port_take[0]),
    .request_error (request_error[0])
  );

  host_request #(
    .HOST_PORT (1'b1)
  ) u_host_request1 (
    .clk           (core_clock),
    .reset         (core_reset),
    .req_valid     (host1_req_valid),
    .req_flit      (host1_req_flit),
    .req_ready     (host1_req_ready),
    .route_valid   (route_valid),
    .route_link    (route_link),
    .tag_request   (tag_request[1]),
    .tag_link      (tag_link[1]),
    .tag_entry     (tag_entry[1]),
    .tag_grant     (tag_grant[1]),
    .tag_index     (tag_index[1]),
    .out_valid     (port_valid[1]),
    .out_flit      (port_flit[1]),
    .out_link      (port_link[1]),
    .out_two_flit  (port_two_flit[1]),
    .out_take      (port_take[1]),
    .request_error (request_error[1])
  );

  tag_allocator u_tag_allocator (
    .clk           (core_clock),
    .reset         (core_reset),
    .request_valid (tag_request),
    .request_link  (tag_link),
    .request_entry (tag_entry),
    .request_grant (tag_grant),
    .request_index (tag_index),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_entry   (table_entry),
    .release_valid (release_valid),
    .release_link  (release_link),
    .release_index (release_index),
    .lookup_link   (lookup_link),
    .lookup_index  (lookup_index),
    .lookup_in_use (lookup_in_use)
  );

  request_xbar u_request_xbar (
    .clk           (core_clock),
    .reset         (core_reset),
    .port_valid    (port_valid),
    .port_flit     (port_flit),
    .port_link     (port_link),
    .port_two_flit (port_two_flit),
    .port_take     (port_take),
    .link_valid    (link_req_valid),
    .link_flit     (link_req_flit),
    .link_ready    (link_req_ready)
  );

  // ===========================================================================
  // Links
  // ===========================================================================
  cube_link u_link0 (
    .rx_clk     (rx_clk0),
    .rx_data    (rx_data0),
    .rx_rst_n   (rx_rst_n0),
    .tx_clk     (tx_clk0),
    .tx_data    (tx_data0),
    .req_valid  (link_req_valid[0]),
    .req_flit   (link_req_flit[0]),
    .req_ready  (link_req_ready[0]),
    .rsp_valid  (link_rsp_valid[0]),
    .rsp_flit   (link_rsp_flit[0]),
    .rsp_ready  (link_rsp_ready[0]),
    .rb_ce      (rb_ce[0]),
    .rb_we      (rb_we[0]),
    .rb_addr    (rb_addr[0]),
    .rb_wdata   (rb_wdata[0]),
    .rb_rdata   (rb_rdata[0]),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_rdata  (reg_rdata[0]),
    .core_clk   (core_clk),
    .core_reset (link_reset[0]),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  cube_link u_link1 (
    .rx_clk     (rx_clk1),
    .rx_data    (rx_data1),
    .rx_rst_n   (rx_rst_n1),
    .tx_clk     (tx_clk1),
    .tx_data    (tx_data1),
    .req_valid  (link_req_valid[1]),
    .req_flit   (link_req_flit[1]),
    .req_ready  (link_req_ready[1]),
    .rsp_valid  (link_rsp_valid[1]),
    .rsp_flit   (link_rsp_flit[1]),
    .rsp_ready  (link_rsp_ready[1]),
    .rb_ce      (rb_ce[1]),
    .rb_we      (rb_we[1]),
    .rb_addr    (rb_addr[1]),
    .rb_wdata   (rb_wdata[1]),
    .rb_rdata   (rb_rdata[1]),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_rdata  (reg_rdata[1]),
    .core_clk   (core_clk),
    .core_reset (link_reset[1]),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  cube_link u_link2 (
    .rx_clk     (rx_clk2),
    .rx_data    (rx_data2),
    .rx_rst_n   (rx_rst_n2),
    .tx_clk     (tx_clk2),
    .tx_data    (tx_data2),
    .req_valid  (link_req_valid[2]),
    .req_flit   (link_req_flit[2]),
    .req_ready  (link_req_ready[2]),
    .rsp_valid  (link_rsp_valid[2]),
    .rsp_flit   (link_rsp_flit[2]),
    .rsp_ready  (link_rsp_ready[2]),
    .rb_ce      (rb_ce[2]),
    .rb_we      (rb_we[2]),
    .rb_addr    (rb_addr[2]),
    .rb_wdata   (rb_wdata[2]),
    .rb_rdata   (rb_rdata[2]),
    .reg_req    (reg_req[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_rdata  (reg_rdata[2]),
    .core_clk   (core_clk),
    .core_reset (link_reset[2]),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  cube_link u_link3 (
    .rx_clk     (rx_clk3),
    .rx_data    (rx_data3),
    .rx_rst_n   (rx_rst_n3),
    .tx_clk     (tx_clk3),
    .tx_data    (tx_data3),
    .req_valid  (link_req_valid[3]),
    .req_flit   (link_req_flit[3]),
    .req_ready  (link_req_ready[3]),
    .rsp_valid  (link_rsp_valid[3]),
    .rsp_flit   (link_rsp_flit[3]),
    .rsp_ready  (link_rsp_ready[3]),
    .rb_ce      (rb_ce[3]),
    .rb_we      (rb_we[3]),
    .rb_addr    (rb_addr[3]),
    .rb_wdata   (rb_wdata[3]),
    .rb_rdata   (rb_rdata[3]),
    .reg_req    (reg_req[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_rdata  (reg_rdata[3]),
    .core_clk   (core_clk),
    .core_reset (link_reset[3]),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // ===========================================================================
  // Retry buffers
  // ===========================================================================
  retry_buffer u_retry_buffer0 (
    .clk         (core_clock),
    .test_enable (scan_en),
    .enable      (rb_ce[0]),
    .write       (rb_we[0]),
    .address     (rb_addr[0]),
    .write_data  (rb_wdata[0]),
    .read_data   (rb_rdata[0])
  );

  retry_buffer u_retry_buffer1 (
    .clk         (core_clock),
    .test_enable (scan_en),
    .enable      (rb_ce[1]),
    .write       (rb_we[1]),
    .address     (rb_addr[1]),
    .write_data  (rb_wdata[1]),
    .read_data   (rb_rdata[1])
  );

  retry_buffer u_retry_buffer2 (
    .clk         (core_clock),
    .test_enable (scan_en),
    .enable      (rb_ce[2]),
    .write       (rb_we[2]),
    .address     (rb_addr[2]),
    .write_data  (rb_wdata[2]),
    .read_data   (rb_rdata[2])
  );

  retry_buffer u_retry_buffer3 (
    .clk         (core_clock),
    .test_enable (scan_en),
    .enable      (rb_ce[3]),
    .write       (rb_we[3]),
    .address     (rb_addr[3]),
    .write_data  (rb_wdata[3]),
    .read_data   (rb_rdata[3])
  );

  // ===========================================================================
  // Response queues
  // ===========================================================================
  // Two slots at each partition's south edge, so that rsp_ready leaves a flop
  // and rsp_valid and rsp_flit end on flops. Arbitrating straight on the
  // partition's pins made one combinational loop through all four links and
  // both arbiters, which the partition's port budget cannot hold. The queue
  // adds one cycle to the response latency and still takes a flit a cycle.
  logic [3:0]            queue_rsp_valid;
  logic [3:0][127:0]     queue_rsp_flit;
  logic [3:0]            queue_rsp_ready;

  flit_queue #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_response_queue0 (
    .clk        (core_clock),
    .reset      (core_reset),
    .push_valid (link_rsp_valid[0]),
    .push_data  (link_rsp_flit[0]),
    .push_ready (link_rsp_ready[0]),
    .pop_valid  (queue_rsp_valid[0]),
    .pop_data   (queue_rsp_flit[0]),
    .pop_ready  (queue_rsp_ready[0]),
    .occupied   ()
  );

  flit_queue #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_response_queue1 (
    .clk        (core_clock),
    .reset      (core_reset),
    .push_valid (link_rsp_valid[1]),
    .push_data  (link_rsp_flit[1]),
    .push_ready (link_rsp_ready[1]),
    .pop_valid  (queue_rsp_valid[1]),
    .pop_data   (queue_rsp_flit[1]),
    .pop_ready  (queue_rsp_ready[1]),
    .occupied   ()
  );

  flit_queue #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_response_queue2 (
    .clk        (core_clock),
    .reset      (core_reset),
    .push_valid (link_rsp_valid[2]),
    .push_data  (link_rsp_flit[2]),
    .push_ready (link_rsp_ready[2]),
    .pop_valid  (queue_rsp_valid[2]),
    .pop_data   (queue_rsp_flit[2]),
    .pop_ready  (queue_rsp_ready[2]),
    .occupied   ()
  );

  flit_queue #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_response_queue3 (
    .clk        (core_clock),
    .reset      (core_reset),
    .push_valid (link_rsp_valid[3]),
    .push_data  (link_rsp_flit[3]),
    .push_ready (link_rsp_ready[3]),
    .pop_valid  (queue_rsp_valid[3]),
    .pop_data   (queue_rsp_flit[3]),
    .pop_ready  (queue_rsp_ready[3]),
    .occupied   ()
  );

  // ===========================================================================
  // Tag tables
  // ===========================================================================
  assign table_read = port_table_read[0] | port_table_read[1];

  tag_table u_tag_table0 (
    .clk           (core_clock),
    .test_enable   (scan_en),
    .write_enable  (table_write[0]),
    .write_index   (table_index[0]),
    .write_entry   (table_entry[0]),
    .read_enable   (table_read[0]),
    .read_index    (queue_rsp_flit[0][HDR_TAG_LSB +: TAG_INDEX_BITS]),
    .read_host_tag (table_host_tag[0])
  );

  tag_table u_tag_table1 (
    .clk           (core_clock),
    .test_enable   (scan_en),
    .write_enable  (table_write[1]),
    .write_index   (table_index[1]),
    .write_entry   (table_entry[1]),
    .read_enable   (table_read[1]),
    .read_index    (queue_rsp_flit[1][HDR_TAG_LSB +: TAG_INDEX_BITS]),
    .read_host_tag (table_host_tag[1])
  );

  tag_table u_tag_table2 (
    .clk           (core_clock),
    .test_enable   (scan_en),
    .write_enable  (table_write[2]),
    .write_index   (table_index[2]),
    .write_entry   (table_entry[2]),
    .read_enable   (table_read[2]),
    .read_index    (queue_rsp_flit[2][HDR_TAG_LSB +: TAG_INDEX_BITS]),
    .read_host_tag (table_host_tag[2])
  );

  tag_table u_tag_table3 (
    .clk           (core_clock),
    .test_enable   (scan_en),
    .write_enable  (table_write[3]),
    .write_index   (table_index[3]),
    .write_entry   (table_entry[3]),
    .read_enable   (table_read[3]),
    .read_index    (queue_rsp_flit[3][HDR_TAG_LSB +: TAG_INDEX_BITS]),
    .read_host_tag (table_host_tag[3])
  );

  // ===========================================================================
  // Responses
  // ===========================================================================
  // A link's flit goes to one port at most, so the two grants never overlap.
  assign queue_rsp_ready = rsp_grant[0] | rsp_grant[1];

  response_path #(
    .HOST_PORT (1'b0)
  ) u_response_path0 (
    .clk            (core_clock),
    .reset          (core_reset),
    .rsp_valid      (queue_rsp_valid),
    .rsp_flit       (queue_rsp_flit),
    .rsp_grant      (rsp_grant[0]),
    .lock           (rsp_lock[0]),
    .other_lock     (rsp_lock[1]),
    .table_read     (port_table_read[0]),
    .table_host_tag (table_host_tag),
    .lookup_link    (lookup_link[0]),
    .lookup_index   (lookup_index[0]),
    .lookup_in_use  (lookup_in_use[0]),
    .release_valid  (release_valid[0]),
    .release_link   (release_link[0]),
    .release_index  (release_index[0]),
    .host_valid     (host0_rsp_valid),
    .host_flit      (host0_rsp_flit),
    .host_ready     (host0_rsp_ready),
    .response_error (response_error[0])
  );

  response_path #(
    .HOST_PORT (1'b1)
  ) u_response_path1 (
    .clk            (core_clock),
    .reset          (core_reset),
    .rsp_valid      (queue_rsp_valid),
    .rsp_flit       (queue_rsp_flit),
    .rsp_grant      (rsp_grant[1]),
    .lock           (rsp_lock[1]),
    .other_lock     (rsp_lock[0]),
    .table_read     (port_table_read[1]),
    .table_host_tag (table_host_tag),
    .lookup_link    (lookup_link[1]),
    .lookup_index   (lookup_index[1]),
    .lookup_in_use  (lookup_in_use[1]),
    .release_valid  (release_valid[1]),
    .release_link   (release_link[1]),
    .release_index  (release_index[1]),
    .host_valid     (host1_rsp_valid),
    .host_flit      (host1_rsp_flit),
    .host_ready     (host1_rsp_ready),
    .response_error (response_error[1])
  );

  // ===========================================================================
  // Registers
  // ===========================================================================
  register_port u_register_port (
    .cfg_clk          (cfg_clock),
    .cfg_reset        (cfg_reset),
    .cfg_core_reset   (cfg_core_reset),
    .cfg_core_early   (cfg_core_reset_early),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .clk              (core_clock),
    .reset            (core_reset),
    .route_valid      (route_valid),
    .route_link       (route_link),
    .request_error    (request_error),
    .response_error   (response_error),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains 16 to 19 are stitched through the top's flops after synthesis.
  assign scan_out[19:16] = 4'b0000;

endmodule
