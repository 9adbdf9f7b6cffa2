// =============================================================================
// cube_router_tb.sv : self-checking testbench of cube_router
// =============================================================================
`timescale 1ns/1ps

module cube_router_tb;
  import cube_ref_pkg::*;

  // ===========================================================================
  // Design and agents
  // ===========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         scan_clk;
  logic         scan_mode;
  logic [3:0]   rx_rst_n;
  wire  [3:0]   rx_clk;
  wire  [31:0]  rx_data [4];
  wire  [3:0]   tx_clk;
  wire  [31:0]  tx_data [4];

  wire          host0_req_valid;
  wire  [127:0] host0_req_flit;
  wire          host0_req_ready;
  wire          host0_rsp_valid;
  wire  [127:0] host0_rsp_flit;
  wire          host0_rsp_ready;
  wire          host1_req_valid;
  wire  [127:0] host1_req_flit;
  wire          host1_req_ready;
  wire          host1_rsp_valid;
  wire  [127:0] host1_rsp_flit;
  wire          host1_rsp_ready;

  logic         csr_req;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [19:0]  scan_out;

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
    .host0_req_valid (host0_req_valid),
    .host0_req_flit  (host0_req_flit),
    .host0_req_ready (host0_req_ready),
    .host0_rsp_valid (host0_rsp_valid),
    .host0_rsp_flit  (host0_rsp_flit),
    .host0_rsp_ready (host0_rsp_ready),
    .host1_req_valid (host1_req_valid),
    .host1_req_flit  (host1_req_flit),
    .host1_req_ready (host1_req_ready),
    .host1_rsp_valid (host1_rsp_valid),
    .host1_rsp_flit  (host1_rsp_flit),
    .host1_rsp_ready (host1_rsp_ready),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (1'b0),
    .scan_in         (20'b0),
    .scan_out        (scan_out)
  );

  cube_model #(.LINK(0)) u_cube0 (.rx_clk(rx_clk[0]), .rx_data(rx_data[0]), .tx_clk(tx_clk[0]),
                                  .tx_data(tx_data[0]), .rx_rst_n(rx_rst_n[0]));
  cube_model #(.LINK(1)) u_cube1 (.rx_clk(rx_clk[1]), .rx_data(rx_data[1]), .tx_clk(tx_clk[1]),
                                  .tx_data(tx_data[1]), .rx_rst_n(rx_rst_n[1]));
  cube_model #(.LINK(2)) u_cube2 (.rx_clk(rx_clk[2]), .rx_data(rx_data[2]), .tx_clk(tx_clk[2]),
                                  .tx_data(tx_data[2]), .rx_rst_n(rx_rst_n[2]));
  cube_model #(.LINK(3)) u_cube3 (.rx_clk(rx_clk[3]), .rx_data(rx_data[3]), .tx_clk(tx_clk[3]),
                                  .tx_data(tx_data[3]), .rx_rst_n(rx_rst_n[3]));

  host_agent #(.HOST(0)) u_host0 (
    .core_clk  (core_clk),
    .req_valid (host0_req_valid),
    .req_flit  (host0_req_flit),
    .req_ready (host0_req_ready),
    .rsp_valid (host0_rsp_valid),
    .rsp_flit  (host0_rsp_flit),
    .rsp_ready (host0_rsp_ready)
  );

  host_agent #(.HOST(1)) u_host1 (
    .core_clk  (core_clk),
    .req_valid (host1_req_valid),
    .req_flit  (host1_req_flit),
    .req_ready (host1_req_ready),
    .rsp_valid (host1_rsp_valid),
    .rsp_flit  (host1_rsp_flit),
    .rsp_ready (host1_rsp_ready)
  );

  // ===========================================================================
  // Register addresses
  // ===========================================================================
  localparam bit [11:0] ID              = 12'h000;
  localparam bit [11:0] STATUS          = 12'h004;
  localparam bit [11:0] REQUEST_ERRORS  = 12'h008;
  localparam bit [11:0] RESPONSE_ERRORS = 12'h00c;
  localparam bit [11:0] ROUTE           = 12'h100;

  localparam bit [7:0] LINK_CTRL        = 8'h00;
  localparam bit [7:0] LINK_STATUS      = 8'h04;
  localparam bit [7:0] LINK_TOKEN_POOL  = 8'h08;
  localparam bit [7:0] LINK_TOKENS      = 8'h0c;
  localparam bit [7:0] LINK_CRC_ERRORS  = 8'h10;
  localparam bit [7:0] LINK_SEQ_ERRORS  = 8'h14;
  localparam bit [7:0] LINK_REPLAYS     = 8'h18;
  localparam bit [7:0] LINK_SLIP0       = 8'h20;
  localparam bit [7:0] LINK_SLIP1       = 8'h24;

  function automatic bit [11:0] link_register(int k, bit [7:0] offset);
    return 12'h800 + 12'(k * 256) + 12'(offset);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam realtime CFG_PERIOD  = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  bit      clocks_go;
  bit      power_on;
  realtime cfg_origin;

  initial begin
    core_clk = 1'b0;
    core_cycle = 0;
    wait (clocks_go);
    forever begin
      #((core_cycle + 1) * core_period - $realtime);
      core_cycle++;
      core_clk = 1'b1;
      #(core_cycle * core_period + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin
    longint n;
    cfg_clk = 1'b0;
    n = 0;
    wait (clocks_go);
    forever begin
      #(cfg_origin + n * CFG_PERIOD - $realtime);
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      n++;
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_go);
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = !scan_clk;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Register port, four-phase on cfg_clk
  // ===========================================================================
  bit cfg_in_reset;
  bit cfg_reset_acted;
  bit csr_timed_out;

  initial begin
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
  end

  always @(posedge cfg_clk)
    if (cfg_in_reset && csr_ack === 1'b1)
      fail("csr_ack high while the register port is in reset");

  task automatic csr_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    rdata = '0;
    csr_timed_out = 0;
    @(posedge cfg_clk);
    csr_req   <= #1 1'b1;
    csr_write <= #1 write;
    csr_addr  <= #1 addr;
    csr_wdata <= #1 wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 200);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no csr_ack for %s of %h", write ? "write" : "read", addr));
      csr_timed_out = 1;
    end
    rdata = csr_rdata;
    csr_req <= #1 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 200);
    if (csr_ack !== 1'b0)
      fail($sformatf("csr_ack stays high after %h", addr));
  endtask

  task automatic csr_read(bit [11:0] addr, output bit [31:0] data);
    csr_access(1'b0, addr, '0, data);
  endtask

  task automatic csr_write_word(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    csr_access(1'b1, addr, data, unused);
  endtask

  task automatic csr_expect(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string name);
    bit [31:0] data;
    csr_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  task automatic route_write(int cube, bit valid, int link);
    route_change_starts(cube, valid, link);
    csr_write_word(ROUTE + 12'(4 * cube), {valid, 29'b0, 2'(link)});
    route_change_ends(cube, valid, link);
  endtask

  // ===========================================================================
  // Traffic helpers
  // ===========================================================================
  int token_pool_register [4];
  int token_pool_live     [4];
  int bogus_responses;

  // Model counts at the last clear of the link counters
  longint corrupted_at_clear [4];
  longint lost_at_clear      [4];
  longint irtry_at_clear     [4];
  bit     crc_uncounted      [4];

  task automatic push(int host, int id);
    directed_id[host][directed_write[host]] = id;
    directed_write[host] = (directed_write[host] + 1) % DIRECTED;
  endtask

  task automatic traffic(bit on, int reads, int gaps, bit [3:0] links0, bit [3:0] links1);
    for (int h = 0; h < 2; h++) begin
      generate_on[h] = on;
      generate_left[h] = -1;
      generate_alternate[h] = 0;
      generate_reads[h] = reads;
      generate_gaps[h] = gaps;
      for (int k = 0; k < 4; k++)
        generate_links[h][k] = (h == 0) ? links0[k] : links1[k];
    end
  endtask

  task automatic wait_done(int id, int limit);
    int waited;
    waited = 0;
    while (rq_state[id] != RQ_DONE && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (rq_state[id] != RQ_DONE)
      fail($sformatf("request %0d (host %0d cube %0d) not answered after %0d cycles, state %0d",
                     id, rq_host[id], rq_cube[id], limit, rq_state[id]));
  endtask

  task automatic drain(int limit);
    int waited;
    int open;
    generate_on[0] = 0;
    generate_on[1] = 0;
    waited = 0;
    open = requests_open();
    while (open > 0 && waited < limit) begin
      cycles(20);
      waited += 20;
      open = requests_open();
    end
    if (open > 0) begin
      int shown;
      shown = 0;
      fail($sformatf("%0d requests still open after %0d cycles", open, limit));
      for (int id = 0; id < request_count && shown < 6; id++)
        if (rq_state[id] inside {RQ_NEW, RQ_OFFERED, RQ_SENT, RQ_AT_CUBE, RQ_ANSWERED, RQ_DOOMED}) begin
          note($sformatf("  open request %0d: host %0d cube %0d cmd %h state %0d link %0d index %0d",
                         id, rq_host[id], rq_cube[id], rq_cmd[id], rq_state[id], rq_link[id],
                         rq_index[id]));
          shown++;
        end
    end
  endtask

  // Trained slips line every lane up with the latest one
  int slips_checked [4];

  function automatic bit [31:0] expected_slips(int k, int word);
    int        skew_max;
    bit [31:0] slips;
    skew_max = 0;
    for (int l = 0; l < 32; l++)
      if (lane_skew[k][l] > skew_max)
        skew_max = lane_skew[k][l];
    slips = '0;
    for (int l = 0; l < 16; l++)
      slips[2 * l +: 2] = 2'(skew_max - lane_skew[k][16 * word + l]);
    return slips;
  endfunction

  task automatic trained_slips_check();
    for (int k = 0; k < 4; k++)
      if (slips_checked[k] != cube_starts[k]) begin
        slips_checked[k] = cube_starts[k];
        csr_expect(link_register(k, LINK_SLIP0), '1, expected_slips(k, 0),
                   $sformatf("SLIP0 of link %0d after training", k));
        csr_expect(link_register(k, LINK_SLIP1), '1, expected_slips(k, 1),
                   $sformatf("SLIP1 of link %0d after training", k));
      end
  endtask

  task automatic wait_links_up(int limit);
    int        waited;
    bit        all_up;
    bit [31:0] status;
    waited = 0;
    do begin
      all_up = 1;
      for (int k = 0; k < 4; k++)
        if (cube_state[k] != CUBE_UP)
          all_up = 0;
      if (!all_up) begin
        cycles(10);
        waited += 10;
      end
    end while (!all_up && waited < limit);
    if (!all_up) begin
      fail($sformatf("links not up after %0d cycles (cube states %0d %0d %0d %0d)", limit,
                     cube_state[0], cube_state[1], cube_state[2], cube_state[3]));
      return;
    end
    for (int i = 0; i < 10; i++) begin
      csr_read(STATUS, status);
      if (status[3:0] == 4'hf)
        break;
    end
    if (status[3:0] != 4'hf) begin
      fail($sformatf("STATUS shows links %b up", status[3:0]));
      for (int k = 0; k < 4; k++) begin
        csr_read(link_register(k, LINK_STATUS), status);
        note($sformatf("  link %0d STATUS %h", k, status));
      end
    end
    trained_slips_check();
  endtask

  task automatic settle(int count);
    cycles(count);
    for (int k = 0; k < 4; k++) begin
      cube_errors_allowed[k] = 0;
      cube_restart_allowed[k] = 0;
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES   = 16;
  localparam int CFG_RESET_CYCLES  = 8;

  // Release passes the synchronizer in 2 to 4 cycles, and the held flit goes
  // in the cycle after that
  localparam int HELD_FLIT_CYCLES  = 5;

  // Core reset: requests in the router are lost once the reset has acted
  task automatic core_reset_pulse(int length);
    #(core_period / 4.0);
    core_reset_for(length * core_period);
  endtask

  // core_rst_n falls now and rises after low_time, which may end anywhere in
  // a core_clk cycle
  task automatic core_reset_for(realtime low_time);
    realtime rise;
    rise = $realtime + low_time;
    for (int k = 0; k < 4; k++) begin
      cube_errors_allowed[k] = 1;
      cube_restart_allowed[k] = 1;
    end
    requests_doom();
    core_rst_n = 1'b0;
    cycles(5);
    requests_doom();
    requests_lose_doomed();
    core_in_reset = 1;
    link_counters_cleared();
    #(rise - $realtime - 0.001);
    core_in_reset = 0;
    #0.001;
    core_rst_n = 1'b1;
    expected_discards = 0;
    bogus_responses = 0;
    route_reset();
    for (int k = 0; k < 4; k++) begin
      token_pool_register[k] = 16;
      token_pool_live[k] = 16;
      cube_capacity[k] = 16;
    end
  endtask

  function automatic void link_counters_cleared();
    for (int k = 0; k < 4; k++) begin
      corrupted_at_clear[k] = tx_corrupted[k];
      lost_at_clear[k]      = tx_lost_packets[k];
      irtry_at_clear[k]     = tx_irtry_good[k];
      crc_uncounted[k]      = 0;
    end
  endfunction

  task automatic rx_reset_pulse(int k, int release_position, realtime release_offset);
    rx_rst_n[k] = 1'b0;
    #(RX_RESET_CYCLES * core_period * 1.001);
    while (wire_position[k] != release_position)
      #(core_period / 8.0);
    #(release_offset);
    rx_rst_n[k] = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int length);
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    csr_req <= 1'b0;
    repeat (5) @(posedge cfg_clk);
    cfg_in_reset = 1;
    repeat (length - 5) @(posedge cfg_clk);
    #1;
    cfg_in_reset = 0;
    cfg_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Clock lanes in functional mode
  // ===========================================================================
  // Once a link has started after reset, every rising core_clk edge leaves
  // tx_clk at 1 and every falling edge leaves it at 0. A lane is watched from
  // its first rise after core_rst_n rises until the pin falls or scan mode
  // begins, because tx_clk is held low while the core is in reset.
  bit [3:0] lane_started;

  always @(negedge core_rst_n or posedge scan_mode)
    lane_started = '0;

  for (genvar k = 0; k < 4; k++) begin : clock_lane
    always @(posedge tx_clk[k])
      if (core_reset_acted && core_rst_n === 1'b1 && scan_mode === 1'b0)
        lane_started[k] = 1'b1;
  end

  task automatic clock_lane_check(bit level);
    string edge_name;
    edge_name = "falling";
    if (level)
      edge_name = "rising";
    #(core_period / 4.0);
    for (int k = 0; k < 4; k++)
      if (lane_started[k] && scan_mode === 1'b0 && tx_clk[k] !== level)
        fail($sformatf("tx_clk%0d is %b a quarter period after a %s core_clk edge", k, tx_clk[k],
                       edge_name));
  endtask

  always @(posedge core_clk)
    clock_lane_check(1'b1);

  always @(negedge core_clk)
    clock_lane_check(1'b0);

  // ===========================================================================
  // Checks at the end of a run
  // ===========================================================================
  // Every packet that the cube corrupts fails CRC once, and every packet it
  // loses puts the next one out of sequence outside the drop state. Each
  // replay answers a good IRTRY from the cube.
  task automatic link_counters_check(int k);
    bit [31:0] data;
    longint    corrupted;
    longint    lost;
    longint    irtrys;
    corrupted = tx_corrupted[k] - corrupted_at_clear[k];
    lost      = tx_lost_packets[k] - lost_at_clear[k];
    irtrys    = tx_irtry_good[k] - irtry_at_clear[k];
    csr_read(link_register(k, LINK_CRC_ERRORS), data);
    if (!crc_uncounted[k] && longint'(data) != corrupted)
      fail($sformatf("link %0d: CRC_ERRORS reads %0d, the cube corrupted %0d packets", k, data,
                     corrupted));
    csr_read(link_register(k, LINK_SEQ_ERRORS), data);
    if (longint'(data) != lost)
      fail($sformatf("link %0d: SEQ_ERRORS reads %0d, the cube lost %0d packets", k, data, lost));
    csr_read(link_register(k, LINK_REPLAYS), data);
    if (longint'(data) > irtrys)
      fail($sformatf("link %0d: REPLAYS reads %0d for %0d good IRTRYs from the cube", k, data,
                     irtrys));
  endtask

  task automatic final_checks();
    bit [31:0] data;
    for (int k = 0; k < 4; k++) begin
      if (cube_state[k] != CUBE_UP) begin
        fail($sformatf("link %0d is not up at the end", k));
        continue;
      end
      if (tx_tokens[k] != rx_depth[k])
        fail($sformatf("link %0d: cube holds %0d tokens at rest, router buffer has %0d entries",
                       k, tx_tokens[k], rx_depth[k]));
      if (rx_occupancy[k] != 0)
        fail($sformatf("link %0d: cube buffer holds %0d flits at rest", k, rx_occupancy[k]));
      csr_read(link_register(k, LINK_TOKENS), data);
      if (data[5:0] != 6'(token_pool_live[k]) || data[11:8] != 0)
        fail($sformatf("link %0d: TOKENS reads %h at rest, expected pool %0d and no entry in use",
                       k, data, token_pool_live[k]));
      link_counters_check(k);
    end
    csr_read(REQUEST_ERRORS, data);
    if (data != 32'(expected_discards))
      fail($sformatf("REQUEST_ERRORS reads %0d, expected %0d", data, expected_discards));
    csr_read(RESPONSE_ERRORS, data);
    if (data != 32'(bogus_responses))
      fail($sformatf("RESPONSE_ERRORS reads %0d, expected %0d", data, bogus_responses));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  string test_name;

  // Sustained workload, each host on two links, strict RD and WR alternation
  localparam int WORKLOAD_WARMUP = 600;
  localparam int WORKLOAD_WINDOW = 3000;

  task automatic run_workload();
    longint requests_before;
    longint responses_before;
    real    request_rate;
    real    response_rate;
    traffic(1, 50, 0, 4'b0011, 4'b1100);
    generate_alternate[0] = 1;
    generate_alternate[1] = 1;
    cycles(WORKLOAD_WARMUP);
    requests_before  = host_request_flits[0] + host_request_flits[1];
    responses_before = host_response_count[0] + host_response_count[1];
    note("steady-state window starts");
    cycles(WORKLOAD_WINDOW);
    note("steady-state window ends");
    request_rate  = real'(host_request_flits[0] + host_request_flits[1] - requests_before) /
                    WORKLOAD_WINDOW;
    response_rate = real'(host_response_count[0] + host_response_count[1] - responses_before) /
                    WORKLOAD_WINDOW;
    $display("FIGURE request_flits_per_cycle %0.3f", request_rate);
    $display("FIGURE response_flits_per_cycle %0.3f", response_rate);
    if (request_rate < 2.0 - 4.0 / WORKLOAD_WINDOW)
      fail($sformatf("request throughput %0.3f flits per cycle, 2 required", request_rate));
    if (response_rate < 2.0 - 4.0 / WORKLOAD_WINDOW)
      fail($sformatf("response throughput %0.3f flits per cycle, 2 required", response_rate));
    drain(3000);
  endtask

  // One request at a time over every link and host port
  task automatic run_latency();
    int id;
    latency_enabled = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 4; k++)
          for (int write = 0; write < 2; write++) begin
            id = write ? request_write(h, cube_for_link(k)) : request_read(h, cube_for_link(k));
            push(h, id);
            wait_done(id, 600);
            cycles(30);
          end
    latency_enabled = 0;
    $display("FIGURE response_latency_cycles %0d", latency_worst);
    if (latency_worst > 8)
      fail($sformatf("response latency %0d cycles, at most 8 allowed", latency_worst));
  endtask

  // A router NULL taken as corrupted on an idle link gives an empty replay.
  // The cube stays in its drop state and discards the next new request, which
  // its resent IRTRY brings back as the first replayed packet.
  task automatic empty_replay_read(int k);
    int     id;
    int     waited;
    longint irtrys;
    note($sformatf("router NULL on idle link %0d taken as corrupted, then a read", k));
    irtrys = tx_irtry_good[k];
    inject_rx_null_corrupt[k] = 1;
    waited = 0;
    while (tx_irtry_good[k] == irtrys && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (tx_irtry_good[k] == irtrys)
      fail($sformatf("link %0d: cube sent no IRTRY after the corrupted NULL", k));
    cycles(24);
    id = request_read(k % 2, cube_for_link(k));
    push(k % 2, id);
    wait_done(id, 600);
  endtask

  // Link errors in both directions, with traffic on every link
  task automatic run_errors();
    bit [31:0] data;
    longint    crc_before [4];
    longint    good_irtry_before [4];
    longint    drops_before [4];
    bit [31:0] replays_before [4];
    bit [31:0] seq_before [4];
    longint    flits_before;

    empty_replay_read(1);
    for (int k = 0; k < 4; k++) begin
      csr_read(link_register(k, LINK_CRC_ERRORS), data);
      crc_before[k] = data;
      csr_read(link_register(k, LINK_SEQ_ERRORS), seq_before[k]);
      csr_read(link_register(k, LINK_REPLAYS), replays_before[k]);
      good_irtry_before[k] = tx_irtry_good[k];
      drops_before[k] = rx_drops[k];
    end
    traffic(1, 50, 30, 4'b1111, 4'b1111);
    cycles(300);

    note("CRC error from cube 0");
    inject_tx_corrupt[0] = 1;
    cycles(300);
    note("CRC error from router on link 1");
    inject_rx_corrupt[1] = 1;
    cycles(300);
    note("corrupted IRTRY from cube 2");
    inject_rx_corrupt[2] = 1;
    inject_irtry_corrupt[2] = 1;
    cycles(400);
    note("router IRTRY lost on link 3");
    inject_tx_corrupt[3] = 1;
    inject_rx_irtry_ignore[3] = 1;
    cycles(400);
    note("errors both ways at once on link 0");
    inject_tx_corrupt[0] = 1;
    inject_rx_corrupt[0] = 1;
    cycles(400);
    note("two IRTRYs within one round trip from cube 1");
    cube_errors_allowed[1] = 1;
    inject_rx_corrupt[1] = 1;
    inject_double_irtry[1] = 1;
    cycles(400);
    note("lost packet from cube 2");
    inject_tx_lose[2] = 1;
    cycles(400);

    // Wrap both retry buffers of link 3 before the errors
    note("replays after the retry buffers of link 3 wrap");
    traffic(1, 50, 0, 4'b1000, 4'b1000);
    flits_before = tx_new_flits[3];
    while (tx_new_flits[3] - flits_before < 300 || rx_requests[3] < 200)
      cycles(50);
    inject_rx_corrupt[3] = 1;
    cycles(200);
    inject_tx_corrupt[3] = 1;
    cycles(300);
    drain(4000);
    cube_errors_allowed[1] = 0;
    empty_replay_read(2);

    // Counters against the errors made
    for (int k = 0; k < 4; k++) begin
      csr_read(link_register(k, LINK_CRC_ERRORS), data);
      if (longint'(data) - crc_before[k] != tx_corrupted[k])
        fail($sformatf("link %0d: CRC_ERRORS grew by %0d, %0d packets were corrupted", k,
                       longint'(data) - crc_before[k], tx_corrupted[k]));
      csr_read(link_register(k, LINK_REPLAYS), data);
      if (data - replays_before[k] > tx_irtry_good[k] - good_irtry_before[k] ||
          data - replays_before[k] < rx_drops[k] - drops_before[k])
        fail($sformatf("link %0d: REPLAYS grew by %0d for %0d drop states and %0d good IRTRYs",
                       k, data - replays_before[k], rx_drops[k] - drops_before[k],
                       tx_irtry_good[k] - good_irtry_before[k]));
    end
    csr_read(link_register(2, LINK_SEQ_ERRORS), data);
    if (data - seq_before[2] < 1)
      fail("link 2: SEQ_ERRORS did not count the lost packet");

    // Both token pools empty at once: host 0 takes no response while writes
    // and reads fill the cube's input buffer behind a full response queue.
    // Once the cube has stopped freeing entries and its buffer is nearly
    // full, the next read is dropped and the rest of the pool is spent
    // behind it, so its replay must go without a token.
    note("both token pools empty, with a replay");
    cube_queue_limit[0] = 2;
    ready_mode[0] = READY_LOW;
    for (int i = 0; i < 46; i++)
      push(0, (i % 2 && i < 16) ? request_write(0, cube_for_link(0))
                                : request_read(0, cube_for_link(0)));
    begin
      int     waited;
      longint drops;
      waited = 0;
      while (!(tx_tokens[0] < 2 && out_count[0] >= cube_queue_limit[0] &&
               rx_occupancy[0] >= cube_capacity[0] - 2) && waited < 3000) begin
        cycles(1);
        waited++;
      end
      drops = rx_drops[0];
      inject_rx_corrupt[0] = 1;
      waited = 0;
      while (rx_drops[0] == drops && waited < 500) begin
        cycles(1);
        waited++;
      end
      if (rx_drops[0] == drops)
        fail("link 0: no drop state from the injected request error");
      waited = 0;
      while (!(rx_occupancy[0] >= cube_capacity[0] - 1 && tx_tokens[0] < 2 && !rx_drop[0]) &&
             waited < 3000) begin
        cycles(10);
        waited += 10;
      end
      if (waited >= 3000)
        fail($sformatf("link 0 never reached both pools empty (cube buffer %0d, cube tokens %0d, drop state %0d)",
                       rx_occupancy[0], tx_tokens[0], rx_drop[0]));
    end
    cycles(200);
    ready_mode[0] = READY_ALWAYS;
    drain(3000);
    cube_queue_limit[0] = CUBE_QUEUE - 1;
  endtask

  // Core and register resets alone, in mid-traffic, then all together
  realtime together_delay    [6];
  int      together_length   [2];
  int      together_position [4];
  realtime together_offset   [4];

  task automatic together_reset(int which);
    #(together_delay[which]);
    if (which == 0)
      core_reset_pulse(together_length[0]);
    else if (which == 1)
      cfg_reset_pulse(together_length[1]);
    else
      rx_reset_pulse(which - 2, together_position[which - 2], together_offset[which - 2]);
  endtask

  task automatic run_resets();
    bit [31:0] data;
    int        id;

    traffic(1, 50, 20, 4'b1111, 4'b1111);
    cycles(300);

    // core_rst_n alone, in mid-traffic and in a register read
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("core reset %0d", pass));
      fork
        begin
          bit [31:0] unused;
          csr_read(link_register(pass + 1, LINK_STATUS), unused);
        end
        begin
          cycles(3 + 7 * pass);
          core_reset_pulse(CORE_RESET_CYCLES);
          // a host access in the first cycle after the reset ends
          id = request_read(0, cube_for_link(pass));
          push(0, id);
        end
      join
      wait_links_up(3000);
      wait_done(id, 500);
      settle(100);
      cycles(300);
    end

    // A write's data flit held at one port through a core reset is taken in
    // the first cycle after it and dropped, while a header offered at the
    // other port during the reset is kept. The held flit's high half reads as
    // a read header, so a router that took it as a new packet sends a stray
    // request.
    for (int h = 0; h < 2; h++) begin
      int offered;
      note($sformatf("write data flit held at host port %0d through a core reset", h));
      drain(3000);
      hold_data[h] = 1;
      id = request_write(h, cube_for_link(2));
      rq_data[id][127:64] = make_header(CMD_RD, 2'd1, rq_cube[id], 11'd5, 34'h3_ffff_fff0);
      push(h, id);
      for (int waited = 0; waited < 200 && rq_state[id] != RQ_SENT; waited++)
        cycles(1);
      if (rq_state[id] != RQ_SENT)
        fail("write header not taken before the core reset");
      cycles(3);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          cycles(8);
          hold_data[h] = 0;
          offered = request_read(1 - h, cube_for_link(1));
          push(1 - h, offered);
        end
      join
      begin
        int waited;
        waited = 0;
        @(posedge core_clk);
        while (!(h == 0 ? host0_req_valid === 1'b1 && host0_req_ready === 1'b1
                        : host1_req_valid === 1'b1 && host1_req_ready === 1'b1) && waited < 50) begin
          @(posedge core_clk);
          waited++;
        end
        note($sformatf("held data flit taken %0d cycles after core_rst_n rose", waited));
        if (waited > HELD_FLIT_CYCLES)
          fail($sformatf("held data flit taken %0d cycles after core_rst_n rose, at most %0d allowed",
                         waited, HELD_FLIT_CYCLES));
      end
      id = request_read(h, rq_cube[id]);
      push(h, id);
      wait_links_up(3000);
      wait_done(id, 500);
      wait_done(offered, 500);
      settle(100);
    end
    traffic(1, 50, 20, 4'b1111, 4'b1111);
    cycles(200);

    // cfg_rst_n alone, in different cycles of a register access
    for (int pass = 0; pass < 4; pass++) begin
      note($sformatf("register reset %0d", pass));
      fork
        begin
          @(posedge cfg_clk);
          csr_req   <= #1 1'b1;
          csr_write <= #1 1'b0;
          csr_addr  <= #1 (pass % 2) ? link_register(pass, LINK_TOKEN_POOL) : ROUTE + 12'(4 * pass);
        end
        begin
          repeat (1 + 2 * pass) @(posedge cfg_clk);
          cfg_reset_pulse(CFG_RESET_CYCLES);
        end
      join
      // a register access in the first cycle after the reset ends
      csr_expect(ID, '1, 32'h4352_0001, "ID after a register reset");
      cycles(100);
    end

    // every reset at once, from a random point
    note("all resets together");
    cycles(random_range(10, 200));
    for (int k = 0; k < 4; k++) begin
      cube_errors_allowed[k] = 1;
      cube_restart_allowed[k] = 1;
    end
    for (int i = 0; i < 6; i++)
      together_delay[i] = random_range(0, 5000) * 0.001;
    together_length[0] = CORE_RESET_CYCLES + random_range(0, 8);
    together_length[1] = CFG_RESET_CYCLES + random_range(0, 4);
    for (int k = 0; k < 4; k++) begin
      together_position[k] = random_range(0, 3);
      together_offset[k] = random_range(0, 400) * 0.001;
    end
    fork
      together_reset(0);
      together_reset(1);
      together_reset(2);
      together_reset(3);
      together_reset(4);
      together_reset(5);
    join
    csr_expect(ID, '1, 32'h4352_0001, "ID after all resets");
    wait_links_up(3000);
    settle(100);
    cycles(500);
  endtask

  // The first IRTRY after a receive reset comes within the first phase's
  // 64 cycles, or after all of them and four packets in the other phase
  realtime recovery_start [4];
  longint  recovery_irtry [4];
  bit      recovery_watch [4];

  always @(posedge core_clk)
    for (int k = 0; k < 4; k++)
      if (recovery_watch[k] && rx_irtry_seen[k] != recovery_irtry[k]) begin
        real waited;
        recovery_watch[k] = 0;
        waited = (rx_irtry_time[k] - recovery_start[k]) / core_period;
        note($sformatf("link %0d: first IRTRY %0.1f cycles after the receive reset", k, waited));
        if (waited >= IRTRY_INTERVAL && waited < IRTRY_INTERVAL + 8)
          fail($sformatf("link %0d: IRTRY %0.1f cycles after a receive reset, inside the second phase's first packets",
                         k, waited));
      end

  // Receive resets alone, each link released in every UI of a flit and in
  // both rx_clk phases
  task automatic run_rxresets();
    int id;
    traffic(1, 50, 10, 4'b1111, 4'b1111);
    cycles(300);
    for (int pass = 0; pass < 16; pass++) begin
      int      k;
      int      position;
      realtime offset;
      k = pass % 4;
      position = (k + pass / 4) % 4;
      offset = (pass / 4 % 2) ? core_period * 3.0 / 8.0 : core_period / 8.0;
      note($sformatf("receive reset of link %0d, released in UI %0d", k, position));
      // falling just before a core_clk edge
      @(posedge core_clk);
      #(core_period - 0.010 * (1 + pass % 3));
      rx_reset_pulse(k, position, offset);
      recovery_start[k] = $realtime;
      recovery_irtry[k] = rx_irtry_seen[k];
      recovery_watch[k] = 1;
      // a request to that link in the first cycle after the release
      id = request_read(1, cube_for_link(k));
      push(1, id);
      cycles(250);
      wait_done(id, 1000);
      if (recovery_watch[k])
        fail($sformatf("link %0d: no IRTRY after a receive reset", k));
      recovery_watch[k] = 0;
    end
    cycles(300);
  endtask

  // ---------------------------------------------------------------------------
  // Receive reset as training ends
  // ---------------------------------------------------------------------------
  // While the watch is on, every UI on link 0's tx lanes must be all zeros or
  // all ones, as in the training pattern. A NULL flit has neither in UI 0.
  bit     pattern_watch;
  longint pattern_breaks;

  task automatic pattern_sample();
    bit [31:0] ui;
    #(core_period / 4.0);
    ui = tx_data[0];
    if (pattern_watch && ui !== '0 && ui !== '1) begin
      if (pattern_breaks == 0)
        fail($sformatf("link 0: router leaves its training pattern (tx UI %h) while its receiver is held in receive reset",
                       ui));
      pattern_breaks++;
    end
  endtask

  always @(posedge tx_clk[0])
    pattern_sample();

  always @(negedge tx_clk[0])
    pattern_sample();

  // Link 0 restarts on its stored slips, and rx_rst_n0 falls so that the last
  // UI of the cube's ninth training pair on the latest lane comes at the
  // fourth rising rx_clk edge after the pin. The capture flops take it at that
  // edge, and the deskew logic behind them is held in reset from the fifth, so
  // the receiver cannot train before the release and the router must keep
  // sending its pattern. The second pass starts the cube's flits two UIs
  // later, which moves the pattern by one core_clk cycle.
  task automatic run_rxtrain();
    bit [31:0] slips [2];
    int        skew_max;
    int        edges;
    realtime   unit_interval;
    realtime   pattern_start;
    realtime   last_ui;
    realtime   fourth_edge;

    skew_max = 0;
    for (int l = 0; l < 32; l++)
      if (lane_skew[0][l] > skew_max)
        skew_max = lane_skew[0][l];
    slips[0] = '0;
    slips[1] = '0;
    for (int l = 0; l < 32; l++)
      slips[l / 16][2 * (l % 16) +: 2] = 2'(skew_max - lane_skew[0][l]);
    csr_write_word(link_register(0, LINK_SLIP0), slips[0]);
    csr_write_word(link_register(0, LINK_SLIP1), slips[1]);
    unit_interval = core_period / 2.0;

    for (int pass = 0; pass < 2; pass++) begin
      int restarts;
      restarts = cube_restarts[0];
      flit_phase_next[0] = 2 * pass;
      cube_errors_allowed[0] = 1;
      cube_restart_allowed[0] = 1;
      pattern_breaks = 0;
      note($sformatf("link 0 retrains on stored slips, receive reset at the ninth pair, pass %0d", pass));
      // The cube trains on the router's pattern before the write's csr_ack
      // comes, so the pin is driven beside the access.
      fork
        csr_write_word(link_register(0, LINK_CTRL), 32'h3);
        begin
          wait (cube_state[0] == CUBE_SILENT);
          wait (cube_state[0] == CUBE_TRAINING);
          wait (cube_ts_pairs[0] == 1);
          pattern_start = $realtime;
          pattern_watch = 1;

          // Nine pairs of 8 UIs, the latest lane skew_max UIs behind the others
          last_ui = pattern_start + (72.0 - 1.0 + skew_max + 0.5) * unit_interval;
          #(last_ui - 3.1 * core_period - $realtime);
          rx_rst_n[0] = 1'b0;
          edges = 0;
          while (edges < 4) begin
            @(posedge rx_clk[0]);
            edges++;
          end
          fourth_edge = $realtime;
          // The training time bound does not cover a receive reset in training
          train_watch[0] = 0;
          if (fourth_edge < last_ui - 0.001 || fourth_edge > last_ui + 0.001)
            fail($sformatf("link 0: fourth rx_clk edge after the pin at %0.3f ns, last training UI at %0.3f ns",
                           fourth_edge, last_ui));

          #((RX_RESET_CYCLES + 8) * core_period);
          rx_rst_n[0] = 1'b1;
          pattern_watch = 0;
        end
      join
      if (pattern_breaks > 0)
        note($sformatf("link 0: %0d UIs off the training pattern", pattern_breaks));

      wait_links_up(2000);
      settle(50);
      if (cube_restarts[0] == restarts)
        fail("RETRAIN did not restart link 0");
    end

    csr_write_word(link_register(0, LINK_CTRL), 32'h0);
    for (int i = 0; i < 8; i++)
      push(i % 2, request_read(i % 2, cube_for_link(0)));
    cycles(300);
    run_train_delays();
  endtask

  // ---------------------------------------------------------------------------
  // Training time against the cube's start
  // ---------------------------------------------------------------------------
  // Every link retrains from the pattern while its cube holds its own pattern
  // back by 0 to 19 flits after it has trained. The cube's first TS_A then
  // reaches the router's receiver at every point of its search loop.
  localparam int TRAIN_DELAY_FLITS = 20;

  task automatic run_train_delays();
    int samples;
    samples = train_samples;
    for (int round = 0; round < TRAIN_DELAY_FLITS / 4; round++) begin
      int restarts [4];
      note($sformatf("every link retrains, the cubes wait %0d to %0d flits before their pattern",
                     4 * round, 4 * round + 3));
      for (int k = 0; k < 4; k++) begin
        restarts[k] = cube_restarts[k];
        cube_pattern_delay[k] = 4 * round + k;
        cube_errors_allowed[k] = 1;
        cube_restart_allowed[k] = 1;
        csr_write_word(link_register(k, LINK_CTRL), 32'h1);
      end
      wait_links_up(2000);
      settle(50);
      for (int k = 0; k < 4; k++)
        if (cube_restarts[k] != restarts[k] + 1)
          fail($sformatf("RETRAIN did not restart link %0d", k));
    end
    for (int k = 0; k < 4; k++)
      cube_pattern_delay[k] = 0;
    if (train_samples - samples != TRAIN_DELAY_FLITS)
      fail($sformatf("training time measured on %0d of %0d link starts", train_samples - samples,
                     TRAIN_DELAY_FLITS));
    for (int i = 0; i < 8; i++)
      push(i % 2, request_read(i % 2, cube_for_link(i % 4)));
    cycles(300);
  endtask

  // Registers: routes, an unmapped cube, token pools, slips and counters
  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] slips [4][2];
    int        id;
    int        skew_max;
    longint    irtry_before;
    longint    replays_before;

    csr_expect(ID, '1, 32'h4352_0001, "ID");
    csr_write_word(ID, 32'h0);
    csr_expect(ID, '1, 32'h4352_0001, "ID after a write");
    csr_expect(12'h010, '1, 32'h0, "unmapped address 0x010");
    csr_expect(12'h400, '1, 32'h0, "unmapped address 0x400");
    csr_expect(link_register(1, 8'h1c), '1, 32'h0, "unmapped link offset 0x1c");
    csr_expect(STATUS, 32'h0000_030f, 32'h0000_000f, "STATUS after start");
    for (int c = 0; c < 32; c += 5)
      csr_expect(ROUTE + 12'(4 * c), 32'h8000_0003, {1'b1, 29'b0, 2'(c / 8)}, $sformatf("ROUTE[%0d]", c));
    for (int k = 0; k < 4; k++) begin
      csr_expect(link_register(k, LINK_CTRL), 32'h3, 32'h0, "CTRL");
      csr_expect(link_register(k, LINK_STATUS), 32'h3, 32'h3, "link STATUS");
      csr_expect(link_register(k, LINK_TOKEN_POOL), 32'h1f, 32'd16, "TOKEN_POOL");
    end

    // Trained slips line every lane up with the latest one
    for (int k = 0; k < 4; k++) begin
      skew_max = 0;
      for (int l = 0; l < 32; l++)
        if (lane_skew[k][l] > skew_max)
          skew_max = lane_skew[k][l];
      slips[k][0] = '0;
      slips[k][1] = '0;
      for (int l = 0; l < 32; l++)
        slips[k][l / 16][2 * (l % 16) +: 2] = 2'(skew_max - lane_skew[k][l]);
      csr_expect(link_register(k, LINK_SLIP0), '1, slips[k][0], $sformatf("SLIP0 of link %0d", k));
      csr_expect(link_register(k, LINK_SLIP1), '1, slips[k][1], $sformatf("SLIP1 of link %0d", k));
    end

    // Route changes during traffic
    traffic(1, 50, 20, 4'b1111, 4'b1111);
    cycles(200);
    note("cubes 3 and 20 move to links 2 and 1");
    route_write(3, 1, 2);
    route_write(20, 1, 1);
    cycles(400);
    csr_expect(ROUTE + 12'(4 * 3), '1, 32'h8000_0002, "ROUTE[3]");
    // TOKEN_POOL written during traffic waits for the next link start
    csr_write_word(link_register(1, LINK_TOKEN_POOL), 24);
    token_pool_register[1] = 24;
    csr_expect(link_register(1, LINK_TOKEN_POOL), 32'h1f, 32'd24, "TOKEN_POOL after a write");
    cycles(400);
    route_write(3, 1, 0);
    route_write(20, 1, 2);
    drain(3000);

    // Unmapped cube and malformed requests are discarded and counted
    note("unmapped cube and malformed requests");
    route_write(5, 0, 0);
    id = request_read(0, 5);
    push(0, id);
    push(1, request_new(1, 6'h3f, 9, 2'd1, 1));
    push(1, request_new(1, CMD_RD, 17, 2'd2, 2));
    push(0, request_new(0, CMD_WR, 25, 2'd1, 1));
    cycles(200);
    for (int i = 0; i < 4; i++)
      if (rq_state[id + i] != RQ_DISCARDED)
        fail($sformatf("request %0d should be discarded, state %0d", id + i, rq_state[id + i]));
    csr_expect(REQUEST_ERRORS, '1, 32'd4, "REQUEST_ERRORS");
    csr_expect(STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.REQUEST_ERROR");
    csr_write_word(STATUS, 32'h0000_0100);
    csr_expect(STATUS, 32'h0000_0100, 32'h0, "STATUS.REQUEST_ERROR after clearing");
    route_write(5, 1, 0);
    csr_expect(ROUTE + 12'(4 * 5), '1, 32'h8000_0000, "ROUTE[5] restored");

    // A response whose tag index is not in use
    note("response with an unused tag");
    inject_bogus_response[2] = 1;
    inject_bogus_read[3] = 1;
    bogus_responses = 2;
    cycles(200);
    csr_expect(RESPONSE_ERRORS, '1, 32'd2, "RESPONSE_ERRORS");
    csr_expect(STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.RESPONSE_ERROR");
    csr_write_word(STATUS, 32'h0000_0200);
    csr_expect(STATUS, 32'h0000_0300, 32'h0, "STATUS error bits after clearing");

    // TOKEN_POOL takes effect at the link start; a slow cube shows the whole pool used
    for (int pass = 0; pass < 3; pass++) begin
      int pool;
      pool = (pass == 0) ? 24 : (pass == 1) ? 5 : 16;
      note($sformatf("link 1 restarts with a pool of %0d", pool));
      if (pass > 0)
        csr_write_word(link_register(1, LINK_TOKEN_POOL), 32'(pool));
      cube_capacity[1] = pool;
      cube_turnaround[1] = (pass == 2) ? 4 : 80;
      cube_errors_allowed[1] = 1;
      cube_restart_allowed[1] = 1;
      inject_ts_corrupt[1] = (pass == 0) ? 5 : 0;
      csr_write_word(link_register(1, LINK_CTRL), 32'h1);
      csr_expect(link_register(1, LINK_CTRL), 32'h1, 32'h0, "CTRL.RETRAIN reads 0");
      token_pool_live[1] = pool;
      wait_links_up(2000);
      settle(50);
      if (cube_restarts[1] != pass + 1)
        fail($sformatf("RETRAIN did not restart link 1 (%0d restarts)", cube_restarts[1]));
      rx_max_occupancy[1] = 0;
      for (int i = 0; i < 30; i++)
        push(i % 2, request_read(i % 2, cube_for_link(1)));
      drain(3000);
      if (pass < 2 && rx_max_occupancy[1] != pool)
        fail($sformatf("link 1: the cube's buffer held at most %0d flits, pool is %0d",
                       rx_max_occupancy[1], pool));
    end

    // Stored slips: wrong ones keep the link down, right ones bring it up.
    // The cube starts its flits one UI later after the restart, so the
    // stored boundary is on the wrong edge and must be found again.
    note("SLIP_MANUAL on link 2");
    flit_phase_next[2] = (flit_phase[2] + 1) % 4;
    csr_write_word(link_register(2, LINK_SLIP0), slips[2][0] ^ 32'h0000_0400);
    cube_errors_allowed[2] = 1;
    cube_restart_allowed[2] = 1;
    csr_write_word(link_register(2, LINK_CTRL), 32'h3);
    cycles(600);
    csr_expect(link_register(2, LINK_STATUS), 32'h1, 32'h0, "link 2 up with wrong stored slips");
    csr_write_word(link_register(2, LINK_SLIP0), slips[2][0]);
    csr_write_word(link_register(2, LINK_SLIP1), slips[2][1]);
    // The cube has sent its pattern since the first start, so the training
    // time bound does not cover this one
    train_watch[2] = 0;
    csr_write_word(link_register(2, LINK_CTRL), 32'h3);
    wait_links_up(2000);
    settle(50);
    csr_expect(link_register(2, LINK_SLIP0), '1, slips[2][0], "SLIP0 stored");
    csr_expect(link_register(2, LINK_CTRL), 32'h3, 32'h2, "CTRL.SLIP_MANUAL");

    // A wrong slip on lane 5 while up and in traffic, then the right one
    note("slip change on lane 5 of link 2 during traffic");
    irtry_before = rx_irtry_seen[2];
    replays_before = tx_replays[2];
    traffic(1, 50, 20, 4'b0100, 4'b0100);
    cycles(200);
    crc_uncounted[2] = 1;
    csr_write_word(link_register(2, LINK_SLIP0), slips[2][0] ^ 32'h0000_0400);
    cycles(300);
    csr_write_word(link_register(2, LINK_SLIP0), slips[2][0]);
    cycles(300);
    drain(4000);
    csr_read(link_register(2, LINK_CRC_ERRORS), data);
    if (data == 0)
      fail("link 2: CRC_ERRORS did not count the flits of a wrong slip");
    if (rx_irtry_seen[2] == irtry_before || tx_replays[2] == replays_before)
      fail("link 2: a wrong slip brought no IRTRY from the router and no replay");
    csr_write_word(link_register(2, LINK_CTRL), 32'h0);

    // The other links restart on their stored slips, each cube one UI later
    note("SLIP_MANUAL restart of links 0, 1 and 3");
    for (int k = 0; k < 4; k++) begin
      if (k == 2)
        continue;
      flit_phase_next[k] = (flit_phase[k] + 1) % 4;
      cube_errors_allowed[k] = 1;
      cube_restart_allowed[k] = 1;
      inject_ts_corrupt[k] = k + 3;
      csr_write_word(link_register(k, LINK_SLIP0), slips[k][0]);
      csr_write_word(link_register(k, LINK_SLIP1), slips[k][1]);
      csr_write_word(link_register(k, LINK_CTRL), 32'h3);
    end
    wait_links_up(2000);
    settle(50);
    for (int k = 0; k < 4; k++) begin
      csr_expect(link_register(k, LINK_SLIP0), '1, slips[k][0], $sformatf("SLIP0 of link %0d", k));
      csr_write_word(link_register(k, LINK_CTRL), 32'h0);
    end

    // Training from the pattern finds the same slips wherever the cube's
    // flits start, so each lane's pulse is seen on both rx_clk edges
    for (int pass = 0; pass < 4; pass++) begin
      int restarts [4];
      note($sformatf("every link retrains with the cube one UI later, pass %0d", pass));
      for (int k = 0; k < 4; k++) begin
        restarts[k] = cube_restarts[k];
        flit_phase_next[k] = (flit_phase[k] + 1) % 4;
        cube_errors_allowed[k] = 1;
        cube_restart_allowed[k] = 1;
        csr_write_word(link_register(k, LINK_CTRL), 32'h1);
      end
      wait_links_up(2000);
      settle(50);
      for (int k = 0; k < 4; k++) begin
        if (cube_restarts[k] != restarts[k] + 1)
          fail($sformatf("RETRAIN did not restart link %0d", k));
        csr_expect(link_register(k, LINK_SLIP0), '1, slips[k][0],
                   $sformatf("SLIP0 of link %0d, flits on UI %0d", k, flit_phase[k]));
        csr_expect(link_register(k, LINK_SLIP1), '1, slips[k][1],
                   $sformatf("SLIP1 of link %0d, flits on UI %0d", k, flit_phase[k]));
      end
    end
    for (int i = 0; i < 16; i++)
      push(i % 2, request_read(i % 2, cube_for_link(i % 4)));
  endtask

  // Link 0 retrained again and again with every lane 1 UI late, so the
  // latest lane is not 3 UIs behind the earliest. After each restart the cube
  // sends NULL packets until it has trained and for 0 to 4 flits more, then
  // one zero flit ahead of its pattern, and its flits start on each UI in
  // turn. The end of the NULL packets so moves over 20 UIs, two turns of the
  // router's 10-UI search loop. wait_links_up reads the trained slips back
  // each time.
  localparam int SLIP_RETRAINS = 20;

  task automatic run_slips();
    cube_silent_nulls[0] = 1;
    cube_pattern_delay[0] = 1;
    for (int pass = 0; pass < SLIP_RETRAINS; pass++) begin
      int restarts;
      note($sformatf("link 0 retrains with every lane 1 UI late, pass %0d", pass));
      restarts = cube_restarts[0];
      flit_phase_next[0] = pass % 4;
      cube_trained_nulls[0] = pass / 4;
      cube_errors_allowed[0] = 1;
      cube_restart_allowed[0] = 1;
      cycles(random_range(0, 7));
      csr_write_word(link_register(0, LINK_CTRL), 32'h1);
      wait_links_up(2000);
      settle(20);
      if (cube_restarts[0] != restarts + 1)
        fail("RETRAIN did not restart link 0");
    end
    cube_silent_nulls[0] = 0;
    cube_pattern_delay[0] = 0;
    cube_trained_nulls[0] = 0;
    for (int i = 0; i < 8; i++)
      push(i % 2, request_read(i % 2, cube_for_link(0)));
    cycles(300);
  endtask

  // ---------------------------------------------------------------------------
  // Register writes across a core reset
  // ---------------------------------------------------------------------------
  // csr_req is a held level, so a write whose csr_ack has not risen when
  // core_rst_n falls is carried out after the reset, and its csr_ack rises
  // only then. A write acknowledged before the reset is cleared by it. The
  // port orders reset and acknowledge at cfg_clk edges, so core_rst_n keeps
  // CSR_EDGE_MARGIN away from every rising cfg_clk edge.
  localparam realtime CSR_EDGE_MARGIN = 1.2;
  localparam int      CSR_RESET_STEPS = 14;

  realtime csr_ack_rise;

  always @(posedge csr_ack)
    csr_ack_rise = $realtime;

  function automatic realtime clear_of_cfg_edges(realtime when);
    realtime phase;
    phase = when - cfg_origin - CFG_PERIOD * $floor((when - cfg_origin) / CFG_PERIOD);
    if (phase < CSR_EDGE_MARGIN)
      return when + CSR_EDGE_MARGIN - phase;
    if (phase > CFG_PERIOD - CSR_EDGE_MARGIN)
      return when + CFG_PERIOD - phase + CSR_EDGE_MARGIN;
    return when;
  endfunction

  task automatic wait_cubes_up(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(cube_state[0] == CUBE_UP && cube_state[1] == CUBE_UP &&
                               cube_state[2] == CUBE_UP && cube_state[3] == CUBE_UP)) begin
      cycles(10);
      waited += 10;
    end
  endtask

  task automatic csr_write_across_reset(bit [11:0] addr, bit [31:0] mask, bit [31:0] value,
                                        bit [31:0] reset_value, string name, realtime fall_after);
    realtime   request_rise;
    realtime   fall;
    realtime   rise;
    realtime   ack;
    bit [31:0] unused;
    bit [31:0] data;
    bit        carried;

    wait_cubes_up(2000);
    csr_ack_rise = 0.0;
    fork
      csr_access(1'b1, addr, value, unused);
      begin
        @(posedge csr_req);
        request_rise = $realtime;
        fall = clear_of_cfg_edges(request_rise + fall_after);
        rise = clear_of_cfg_edges(fall + CORE_RESET_CYCLES * core_period);
        #(fall - $realtime);
        core_reset_for(rise - fall);
      end
    join
    ack = csr_ack_rise;
    wait_cubes_up(2000);
    csr_read(addr, data);

    carried = (fall < ack);
    if (carried && ack < rise)
      fail($sformatf("%s: csr_ack rose at %0.3f ns while core_rst_n was low (%0.3f to %0.3f ns)",
                     name, ack, fall, rise));
    if ((data & mask) !== ((carried ? value : reset_value) & mask))
      fail($sformatf("%s reads %h after a core reset %0.1f ns into the write of %h (csr_ack at %0.1f ns), expected %h",
                     name, data & mask, fall - request_rise, value, ack - request_rise,
                     (carried ? value : reset_value) & mask));
  endtask

  // The reset start sweeps the whole handshake of a top register and of a
  // link register, with no traffic, so the pools and routes that a write
  // leaves behind carry no request.
  task automatic run_csrreset();
    realtime   handshake;
    bit [31:0] unused;
    csr_ack_rise = 0.0;
    fork
      csr_write_word(ROUTE + 12'(4 * 29), 32'h8000_0003);
      begin
        @(posedge csr_req);
        handshake = $realtime;
      end
    join
    handshake = csr_ack_rise - handshake;
    note($sformatf("csr_ack rises %0.1f ns after csr_req", handshake));

    for (int step = 0; step < CSR_RESET_STEPS; step++) begin
      realtime fall_after;
      fall_after = (handshake + 2.0 * CFG_PERIOD) * step / (CSR_RESET_STEPS - 1);
      note($sformatf("core reset %0.1f ns into register writes", fall_after));
      csr_write_across_reset(ROUTE + 12'(4 * 29), '1, 32'h8000_0002, 32'h8000_0003, "ROUTE[29]",
                             fall_after);
      csr_write_across_reset(link_register(3, LINK_TOKEN_POOL), 32'h1f, 32'd26, 32'd16,
                             "TOKEN_POOL of link 3", fall_after);
    end

    // Back to the reset values, with link 3 restarted on its usual pool
    wait_links_up(2000);
    settle(50);
    route_write(29, 1, 3);
    csr_write_word(link_register(3, LINK_TOKEN_POOL), 32'd16);
    cube_errors_allowed[3] = 1;
    cube_restart_allowed[3] = 1;
    csr_write_word(link_register(3, LINK_CTRL), 32'h1);
    wait_links_up(2000);
    settle(50);
    for (int i = 0; i < 16; i++)
      push(i % 2, request_read(i % 2, cube_for_link(i % 4)));
    cycles(300);
  endtask

  // Receive clocks 100 ppm fast and slow. Near cycle PPM_SLIP_CYCLE the
  // rising edges of link 0's rx_clk pass those of core_clk, so two flits
  // written there reach the FIFO's reader one cycle apart instead of two. A
  // burst of one-flit write responses is sent across that point, and the
  // counters at the end show any flit lost after one of them.
  localparam int PPM_SLIP_CYCLE = 1500;

  task automatic run_ppm();
    // write responses across the slip
    cube_hold[0] = 1;
    for (int i = 0; i < 64; i++)
      push(i % 2, request_write(i % 2, cube_for_link(0)));
    while (core_cycle < PPM_SLIP_CYCLE - 50)
      cycles(10);
    cube_hold[0] = 0;
    drain(3000);

    // random traffic
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    traffic(1, 50, 10, 4'b1111, 4'b1111);
    cycles(6000);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    drain(3000);
  endtask

  // Where requests meet
  task automatic run_contention();
    int ids [8];

    // both host ports to one link in one cycle
    note("both host ports to one link in one cycle");
    for (int pass = 0; pass < 8; pass++) begin
      int k;
      k = pass % 4;
      ids[0] = (pass % 2) ? request_write(0, cube_for_link(k)) : request_read(0, cube_for_link(k));
      ids[1] = (pass % 3) ? request_write(1, cube_for_link(k)) : request_read(1, cube_for_link(k));
      @(negedge core_clk);
      push(0, ids[0]);
      push(1, ids[1]);
      wait_done(ids[0], 500);
      wait_done(ids[1], 500);
      if (rq_link[ids[0]] != k || rq_link[ids[1]] != k)
        fail("requests to one link went elsewhere");
    end

    // two links with a response for one host port
    note("two links answer one host port at once");
    for (int pass = 0; pass < 4; pass++) begin
      int h;
      h = pass % 2;
      cube_hold[pass] = 1;
      cube_hold[(pass + 1) % 4] = 1;
      ids[0] = request_read(h, cube_for_link(pass));
      ids[1] = request_read(h, cube_for_link((pass + 1) % 4));
      ids[2] = request_write(h, cube_for_link(pass));
      ids[3] = request_write(h, cube_for_link((pass + 1) % 4));
      for (int i = 0; i < 4; i++)
        push(h, ids[i]);
      cycles(150);
      cube_hold[pass] = 0;
      cube_hold[(pass + 1) % 4] = 0;
      for (int i = 0; i < 4; i++)
        wait_done(ids[i], 500);
    end

    // a tag pool running empty holds only its own host port
    note("tag pool of link 1 runs empty");
    cube_hold[1] = 1;
    for (int i = 0; i < 140; i++)
      push(0, request_read(0, cube_for_link(1)));
    cycles(700);
    if (index_used[1] != 128)
      fail($sformatf("link 1 holds %0d tag indices with its pool exhausted", index_used[1]));
    begin
      longint answered;
      answered = host_response_count[1];
      for (int i = 0; i < 20; i++)
        push(1, request_write(1, cube_for_link(3)));
      cycles(300);
      if (host_response_count[1] - answered < 20)
        fail("host 1 stalled behind host 0's empty tag pool");
    end
    if (index_used[1] != 128)
      fail($sformatf("link 1 holds %0d tag indices with its pool exhausted", index_used[1]));
    cube_hold[1] = 0;
    drain(3000);

    // the other three pools run empty in turn
    for (int k = 0; k < 4; k++) begin
      if (k == 1)
        continue;
      note($sformatf("tag pool of link %0d runs empty", k));
      cube_hold[k] = 1;
      for (int i = 0; i < 132; i++)
        push(k % 2, request_read(k % 2, cube_for_link(k)));
      cycles(400);
      if (index_used[k] != 128)
        fail($sformatf("link %0d holds %0d tag indices with its pool exhausted", k, index_used[k]));
      cube_hold[k] = 0;
      drain(3000);
    end

    // a replay beside new requests, and answers in any order
    note("replay beside new requests");
    for (int k = 0; k < 4; k++)
      cube_random_order[k] = 1;
    ready_mode[1] = READY_RANDOM;
    traffic(1, 50, 0, 4'b1111, 4'b1111);
    cycles(300);
    inject_rx_corrupt[2] = 1;
    cycles(300);
    inject_rx_corrupt[0] = 1;
    inject_tx_corrupt[3] = 1;
    cycles(400);
    ready_mode[1] = READY_ALWAYS;
    drain(3000);
  endtask

  // Packets and their CRC from the bit-serial model, for tests/cases
  task automatic print_crc_vectors();
    flit_t first;
    flit_t last;
    first = '0;
    first[63:0] = make_header(CMD_NULL, 2'd1, 5'd0, 11'd0, '0);
    first[71:64] = 8'hff;
    $display("NULL  1 %032h crc %08h", first, packet_crc(first, first, 1));
    first[63:0] = make_header(CMD_IRTRY, 2'd1, 5'd0, 11'd0, 34'd1);
    first[63:59] = 5'd12;
    first[71:64] = 8'h2a;
    first[87:83] = 5'd12;
    $display("IRTRY 1 %032h crc %08h", first, packet_crc(first, first, 1));
    first[63:0] = make_header(CMD_RD, 2'd1, 5'd9, {3'b0, 1'b1, 7'd77}, 34'h1_2345_6780);
    first[127:64] = '0;
    first[79:64] = 16'h0400;
    first[82:80] = 3'd1;
    first[87:83] = 5'd16;
    $display("RD    1 %032h crc %08h", first, packet_crc(first, first, 1));
    first[63:0] = make_header(CMD_WR, 2'd2, 5'd30, {3'b0, 1'b0, 7'd5}, 34'h3_ffff_fff0);
    first[127:64] = 64'h0123_4567_89ab_cdef;
    last = '0;
    last[63:0] = 64'hfedc_ba98_7654_3210;
    last[79:64] = 16'h06ff;
    last[82:80] = 3'd2;
    last[87:83] = 5'd3;
    $display("WR    2 %032h %032h crc %08h", first, last, packet_crc(first, last, 2));
    first[63:0] = make_header(CMD_RD_RS, 2'd2, 5'd30, {3'b0, 1'b1, 7'd127}, '0);
    first[127:64] = '1;
    last = '0;
    last[63:0] = '1;
    last[79:64] = 16'h01fe;
    last[82:80] = 3'd7;
    last[95:88] = 8'h5a;
    $display("RD_RS 2 %032h %032h crc %08h", first, last, packet_crc(first, last, 2));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  int  seed;
  real period;
  real slip_phase;
  int  run_limit;

  initial begin
    core_rst_n    = 1'b0;
    cfg_rst_n     = 1'b0;
    scan_mode     = 1'b0;
    rx_rst_n      = 4'b0;
    cfg_in_reset  = 0;
    core_in_reset = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    random_seed(seed * 7919 + test_name.len() * 131 + int'(test_name[0]));
    $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);
    if (test_name == "crc") begin
      print_crc_vectors();
      finish_run();
    end

    route_reset();
    requests_reset();
    link_counters_cleared();
    for (int k = 0; k < 4; k++) begin
      cube_defaults(k);
      token_pool_register[k] = 16;
      token_pool_live[k] = 16;
      link_ppm[k] = 0.0;
      link_offset[k] = random_range(0, 999) * 0.001 * core_period;
      flit_phase[k] = random_range(0, 3);
      flit_phase_next[k] = flit_phase[k];
      for (int l = 0; l < 32; l++)
        lane_skew[k][l] = random_range(0, 3);
      lane_skew[k][random_range(0, 15)] = 0;
      lane_skew[k][random_range(16, 31)] = 3;
    end
    // rx_clk rises 0.3 cycles ahead of core_clk, where a receive reset carried
    // through core_clk would reach the lanes' logic a cycle late. With flits
    // on even UIs the last UI of a pair on a lane 3 UIs late is on a rising
    // rx_clk edge.
    if (test_name == "rxtrain") begin
      link_offset[0] = 0.45 * core_period;
      flit_phase[0] = 0;
      flit_phase_next[0] = 0;
    end
    if (test_name == "slips")
      for (int l = 0; l < 32; l++)
        lane_skew[0][l] = 1;
    if (test_name == "ppm") begin
      // A clock 100 ppm fast moves 1e-4 of a period a cycle against core_clk,
      // and its first rising edge comes a quarter period after the start.
      slip_phase = real'(PPM_SLIP_CYCLE) * 1.0e-4 + 0.75;
      link_offset[0] = (slip_phase - $floor(slip_phase)) * core_period;
      link_ppm[0] = 100.0;
      link_ppm[1] = -100.0;
      link_ppm[2] = -100.0;
      link_ppm[3] = 100.0;
    end
    for (int h = 0; h < 2; h++) begin
      generate_on[h] = 0;
      ready_mode[h] = READY_ALWAYS;
      hold_data[h] = 0;
      directed_read[h] = 0;
      directed_write[h] = 0;
    end
    cfg_origin = random_range(0, 999) * 0.01;
    clocks_go = 1;
    models_go = 1;

    // Power-on resets at the stated lengths, rx_clk running. Every flop
    // starts in an unknown state, so outputs are judged only once each reset
    // has acted. The core leaves reset after the register port's cfg_clk side
    // has been reset, so that it takes no request from that side's old state.
    power_on = 1;
    cycles(5);
    core_reset_acted = 1;
    core_in_reset = 1;
    cycles(CORE_RESET_CYCLES + 4);
    wait (cfg_reset_acted);
    @(posedge core_clk);
    core_in_reset = 0;
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    wait (rx_rst_n === 4'hf && cfg_rst_n === 1'b1);

    wait_links_up(2000);
    cycles(20);

    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "errors":     run_errors();
      "resets":     run_resets();
      "rxresets":   run_rxresets();
      "rxtrain":    run_rxtrain();
      "registers":  run_registers();
      "ppm":        run_ppm();
      "contention": run_contention();
      "slips":      run_slips();
      "csrreset":   run_csrreset();
      default:      fail($sformatf("no run named %s", test_name));
    endcase

    drain(3000);
    final_checks();

    note($sformatf("training took at most %0d cycles in %0d link starts", train_worst, train_samples));
    if (train_samples == 0)
      fail("no training time was measured");
    $display("FIGURE token_return_cycles %0d", token_worst);
    if (token_samples == 0)
      fail("no token return was measured");
    else if (token_worst > 7)
      fail($sformatf("token return took %0d cycles, at most 7 allowed", token_worst));
    for (int k = 0; k < 4; k++)
      note($sformatf("link %0d: %0d requests at the cube, %0d response flits, %0d drop states, %0d replays, depth %0d",
                     k, rx_requests[k], tx_new_flits[k], rx_drops[k], tx_replays[k], rx_depth[k]));
    note($sformatf("%0d requests, %0d token returns measured", request_count, token_samples));
    scan_clock_check();
    finish_run();
  end

  // scan_mode hands every clock root to scan_clk, so each tx_clk follows
  // it. The cubes stop listening first, because the lanes then carry junk.
  task automatic scan_clock_check();
    models_go = 0;
    @(posedge scan_clk);
    scan_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4.0);
      if (tx_clk !== 4'hf)
        fail($sformatf("tx_clk %b a quarter period after a rising scan_clk in scan mode", tx_clk));
      @(negedge scan_clk);
      #(SCAN_PERIOD / 4.0);
      if (tx_clk !== 4'h0)
        fail($sformatf("tx_clk %b a quarter period after a falling scan_clk in scan mode", tx_clk));
    end
    scan_mode = 1'b0;
  endtask

  // The receive and register resets of power-on run beside the core's
  initial begin
    wait (power_on);
    #(RX_RESET_CYCLES * core_period * 1.25);
    rx_rst_n = 4'hf;
  end

  initial begin
    wait (power_on);
    repeat (5) @(posedge cfg_clk);
    cfg_reset_acted = 1;
    cfg_in_reset = 1;
    repeat (CFG_RESET_CYCLES - 3) @(posedge cfg_clk);
    #1;
    cfg_in_reset = 0;
    cfg_rst_n = 1'b1;
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures > 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("cube_router_tb: %0d checks failed", failures);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    run_limit = 60000;
    wait (clocks_go);
    #(run_limit * core_period);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, run_limit));
    finish_run();
  end

endmodule
