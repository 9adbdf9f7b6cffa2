// =============================================================================
// reset_xcheck_tb.sv : control outputs known after every reset
// =============================================================================

`timescale 1ps/1fs

module reset_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Periods and lengths
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD  = 937.5;
  localparam real RX_PERIOD    = 937.4;
  localparam real CFG_PERIOD   = 10000.0;

  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RX_RESET_CYCLES   = 16;
  localparam int  CFG_RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES     = 300;
  localparam int  WATCH_CYCLES      = 100;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk   = 4'b0;
  logic       cfg_clk  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2.0)  cfg_clk  = ~cfg_clk;

  // Each rx_clk starts a little later than the last, so no two edges meet.
  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      #(37.0 * (k + 1));
      forever #(RX_PERIOD / 2.0) rx_clk[k] = ~rx_clk[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------
  logic       core_rst_n = 1'b0;
  logic [3:0] rx_rst_n   = 4'b0;
  logic       cfg_rst_n  = 1'b0;

  logic [3:0][31:0] rx_data = '0;
  logic [3:0]       tx_clk;
  logic [3:0][31:0] tx_data;

  logic [1:0]        req_ready;
  logic [1:0]        rsp_valid;
  logic [1:0][127:0] rsp_flit;
  logic              csr_ack;
  logic [31:0]       csr_rdata;
  logic [19:0]       scan_out;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  cube_router dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_data0        (rx_data[0]),
    .rx_rst_n0       (rx_rst_n[0]),
    .tx_clk0         (tx_clk[0]),
    .tx_data0        (tx_data[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_data1        (rx_data[1]),
    .rx_rst_n1       (rx_rst_n[1]),
    .tx_clk1         (tx_clk[1]),
    .tx_data1        (tx_data[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_data2        (rx_data[2]),
    .rx_rst_n2       (rx_rst_n[2]),
    .tx_clk2         (tx_clk[2]),
    .tx_data2        (tx_data[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_data3        (rx_data[3]),
    .rx_rst_n3       (rx_rst_n[3]),
    .tx_clk3         (tx_clk[3]),
    .tx_data3        (tx_data[3]),
    .host0_req_valid (1'b0),
    .host0_req_flit  ('0),
    .host0_req_ready (req_ready[0]),
    .host0_rsp_valid (rsp_valid[0]),
    .host0_rsp_flit  (rsp_flit[0]),
    .host0_rsp_ready (1'b1),
    .host1_req_valid (1'b0),
    .host1_req_flit  ('0),
    .host1_req_ready (req_ready[1]),
    .host1_rsp_valid (rsp_valid[1]),
    .host1_rsp_flit  (rsp_flit[1]),
    .host1_rsp_ready (1'b1),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        ('0),
    .csr_wdata       ('0),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // Control here means every output whose value matters in every cycle:
  // host*_req_ready, host*_rsp_valid, csr_ack, tx_clk* and tx_data*. The
  // links train after reset, so their lanes are always driven. The flits,
  // csr_rdata and scan_out are data, only read when qualified.
  function automatic string unknown_controls();
    string names = "";
    for (int h = 0; h < 2; h++) begin
      if ($isunknown(req_ready[h])) names = {names, $sformatf(" host%0d_req_ready", h)};
      if ($isunknown(rsp_valid[h])) names = {names, $sformatf(" host%0d_rsp_valid", h)};
    end
    if ($isunknown(csr_ack)) names = {names, " csr_ack"};
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(tx_clk[k])) names = {names, $sformatf(" tx_clk%0d", k)};
      if ($isunknown(tx_data[k])) begin
        names = {names, $sformatf(" tx_data%0d=%b", k, tx_data[k])};
      end
    end
    return names;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset release
  // ---------------------------------------------------------------------------
  // Each reset is held for exactly its minimum length from the first rising
  // edge of its own clock.
  initial begin
    @(posedge core_clk);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0) core_rst_n = 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_rx_reset
    initial begin
      @(posedge rx_clk[k]);
      repeat (RX_RESET_CYCLES) @(posedge rx_clk[k]);
      #(RX_PERIOD / 4.0) rx_rst_n[k] = 1'b1;
    end
  end

  initial begin
    @(posedge cfg_clk);
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #(CFG_PERIOD / 4.0) cfg_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Watch
  // ---------------------------------------------------------------------------
  // Outputs are sampled a quarter period after both core_clk edges, because
  // the tx lanes change on both.
  int    failures = 0;
  string first_seen;

  initial begin
    string at_start;

    $timeformat(-12, 1, " ps", 0);
    #(CORE_PERIOD / 4.0);
    at_start = unknown_controls();
    $display("reset_xcheck: unknown at start:%s", at_start == "" ? " none" : at_start);

    wait (core_rst_n && cfg_rst_n && &rx_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    repeat (WATCH_CYCLES) begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      check_now();
      @(negedge core_clk);
      #(CORE_PERIOD / 4.0);
      check_now();
    end

    // Without X at the start the run is not four-state and proves nothing.
    if (at_start == "") begin
      $display("reset_xcheck: FAIL no control output was unknown before reset, the simulation is not four-state");
      $fatal(1);
    end
    if (failures > 0) begin
      $display("reset_xcheck: FAIL %0d samples with unknown control outputs, first at%s", failures, first_seen);
      $fatal(1);
    end
    $display("reset_xcheck: PASS control outputs known for %0d cycles after %0d cycles of settling, at %0t",
             WATCH_CYCLES, SETTLE_CYCLES, $realtime);
    $display("reset_xcheck: last values req_ready %b rsp_valid %b csr_ack %b tx_clk %b tx_data0 %h",
             req_ready, rsp_valid, csr_ack, tx_clk, tx_data[0]);
    $finish;
  end

  task automatic check_now();
    string names = unknown_controls();
    if (names != "") begin
      if (failures == 0) begin
        first_seen = $sformatf(" %0t:%s", $realtime, names);
        $display("reset_xcheck: unknown at %0t:%s", $realtime, names);
      end
      failures++;
    end
  endtask

endmodule
