// =============================================================================
// cube_ref_pkg.sv : flit-level reference model of router and cubes
// =============================================================================
`timescale 1ns/1ps

package cube_ref_pkg;

  typedef bit [127:0] flit_t;

  // ===========================================================================
  // Link protocol constants
  // ===========================================================================
  localparam bit [5:0] CMD_NULL  = 6'h00;
  localparam bit [5:0] CMD_IRTRY = 6'h03;
  localparam bit [5:0] CMD_RD    = 6'h30;
  localparam bit [5:0] CMD_WR    = 6'h08;
  localparam bit [5:0] CMD_RD_RS = 6'h38;
  localparam bit [5:0] CMD_WR_RS = 6'h39;

  localparam flit_t TS_A = {96'b0, 32'hffff_ffff};
  localparam flit_t TS_B = '0;

  localparam int LINKS          = 4;
  localparam int HOSTS          = 2;
  localparam int TAG_INDICES    = 128;
  localparam int RETRY_ENTRIES  = 256;
  localparam int IRTRY_INTERVAL = 64;
  localparam int TRAIN_CYCLES   = 72;
  localparam int HOST_TAGS      = 2048;

  // Cube link states
  localparam int CUBE_SILENT   = 0;
  localparam int CUBE_TRAINING = 1;
  localparam int CUBE_UP       = 2;

  // Request states
  localparam int RQ_NEW       = 0;
  localparam int RQ_OFFERED   = 1;
  localparam int RQ_SENT      = 2;
  localparam int RQ_AT_CUBE   = 3;
  localparam int RQ_ANSWERED  = 4;
  localparam int RQ_DONE      = 5;
  localparam int RQ_DISCARDED = 6;
  localparam int RQ_DOOMED    = 7;
  localparam int RQ_LOST      = 8;

  // ===========================================================================
  // Run state
  // ===========================================================================
  int      failures;
  realtime core_period = 0.9375;
  longint  core_cycle;
  bit      finished;

  function automatic void fail(string text);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, core_cycle, text);
  endfunction

  // ===========================================================================
  // Testbench settings shared by the agents
  // ===========================================================================
  bit      models_go;
  bit      core_reset_acted;
  bit      core_in_reset;
  real     link_ppm    [4];
  realtime link_offset [4];
  int      flit_phase  [4];
  int      flit_phase_next [4];
  int      lane_skew   [4][32];
  int      wire_position [4];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int DIRECTED     = 1024;

  bit      generate_on        [2];
  int      generate_left      [2];
  bit      generate_links     [2][4];
  bit      generate_alternate [2];
  int      generate_reads     [2];
  int      generate_gaps      [2];
  int      ready_mode         [2];
  bit      hold_data          [2];
  int      directed_id        [2][DIRECTED];
  int      directed_read      [2];
  int      directed_write     [2];
  longint  host_request_flits [2];
  longint  host_response_count[2];

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Own generator, so that every simulator draws the same sequence
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int seed);
    random_state = {32'(seed) ^ 32'h5bd1_e995, ~32'(seed)} ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return (random32() % 100) < 32'(percent);
  endfunction

  function automatic flit_t random_flit();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic bit [31:0] mix32(bit [63:0] value);
    bit [63:0] x;
    x = value ^ 64'hd6e8_feb8_6659_fd93;
    x = x ^ (x >> 29);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  // ===========================================================================
  // Flit fields
  // ===========================================================================
  function automatic bit [5:0]  header_cmd    (flit_t f); return f[5:0];     endfunction
  function automatic bit [1:0]  header_lng    (flit_t f); return f[7:6];     endfunction
  function automatic bit [4:0]  header_cube   (flit_t f); return f[12:8];    endfunction
  function automatic bit [10:0] header_tag    (flit_t f); return f[23:13];   endfunction
  function automatic bit [33:0] header_addr   (flit_t f); return f[57:24];   endfunction
  function automatic bit        header_replay (flit_t f); return f[58];      endfunction
  function automatic bit [4:0]  header_total  (flit_t f); return f[63:59];   endfunction
  function automatic bit [7:0]  tail_rrp      (flit_t f); return f[71:64];   endfunction
  function automatic bit [7:0]  tail_frp      (flit_t f); return f[79:72];   endfunction
  function automatic bit [2:0]  tail_seq      (flit_t f); return f[82:80];   endfunction
  function automatic bit [4:0]  tail_total    (flit_t f); return f[87:83];   endfunction
  function automatic bit [7:0]  tail_errstat  (flit_t f); return f[95:88];   endfunction
  function automatic bit [31:0] tail_crc      (flit_t f); return f[127:96];  endfunction

  function automatic bit [63:0] make_header(bit [5:0] cmd, bit [1:0] lng, bit [4:0] cube,
                                            bit [10:0] tag, bit [33:0] addr);
    return {5'b0, 1'b0, addr, tag, cube, lng, cmd};
  endfunction

  function automatic bit is_sequenced(bit [5:0] cmd);
    return cmd == CMD_RD || cmd == CMD_WR || cmd == CMD_RD_RS || cmd == CMD_WR_RS;
  endfunction

  function automatic int command_flits(bit [5:0] cmd);
    case (cmd)
      CMD_NULL, CMD_IRTRY, CMD_RD, CMD_WR_RS: return 1;
      CMD_WR, CMD_RD_RS:                      return 2;
      default:                                return 0;
    endcase
  endfunction

  // ===========================================================================
  // CRC-32, bit-serial
  // ===========================================================================
  function automatic bit [31:0] crc_feed(bit [31:0] crc, flit_t flit);
    bit differ;
    for (int i = 0; i < 128; i++) begin
      differ = crc[31] ^ flit[i];
      crc = {crc[30:0], 1'b0};
      if (differ)
        crc = crc ^ 32'h04c1_1db7;
    end
    return crc;
  endfunction

  function automatic bit [31:0] packet_crc(flit_t first, flit_t last, int flits);
    bit [31:0] crc;
    flit_t     tail_flit;
    crc = 32'hffff_ffff;
    if (flits == 2)
      crc = crc_feed(crc, first);
    tail_flit = last;
    tail_flit[127:96] = '0;
    return crc_feed(crc, tail_flit);
  endfunction

  // ===========================================================================
  // Route table
  // ===========================================================================
  bit       route_valid [32];
  bit [1:0] route_link  [32];
  bit [3:0] route_extra [32];

  function automatic void route_reset();
    for (int c = 0; c < 32; c++) begin
      route_valid[c] = 1'b1;
      route_link[c]  = 2'(c / 8);
      route_extra[c] = 4'b0;
    end
  endfunction

  function automatic int cube_for_link(int link);
    int choices[32];
    int count;
    count = 0;
    for (int c = 0; c < 32; c++)
      if (route_valid[c] && route_link[c] == 2'(link)) begin
        choices[count] = c;
        count++;
      end
    if (count == 0)
      return -1;
    return choices[random_range(0, count - 1)];
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================
  // ADDR bits 17:4 carry the request number, so the cube can find its record.
  localparam int MAX_REQUESTS = 16384;

  int        request_count;
  int        rq_host      [MAX_REQUESTS];
  bit [10:0] rq_tag       [MAX_REQUESTS];
  bit [5:0]  rq_cmd       [MAX_REQUESTS];
  bit [1:0]  rq_lng       [MAX_REQUESTS];
  int        rq_flits     [MAX_REQUESTS];
  bit [4:0]  rq_cube      [MAX_REQUESTS];
  bit [33:0] rq_addr      [MAX_REQUESTS];
  flit_t     rq_data      [MAX_REQUESTS];
  bit [63:0] rq_junk      [MAX_REQUESTS];
  bit [7:0]  rq_errstat   [MAX_REQUESTS];
  int        rq_state     [MAX_REQUESTS];
  bit [3:0]  rq_links     [MAX_REQUESTS];
  int        rq_link      [MAX_REQUESTS];
  int        rq_index     [MAX_REQUESTS];
  longint    rq_order     [MAX_REQUESTS];
  realtime   rq_offer_time[MAX_REQUESTS];
  realtime   rq_take_time [MAX_REQUESTS];
  realtime   rq_last_ui   [MAX_REQUESTS];

  int        host_tag_owner [HOSTS][HOST_TAGS];
  int        host_tag_next  [HOSTS];
  longint    host_order     [HOSTS];
  longint    last_order_at_cube [HOSTS][LINKS];
  int        expected_discards;
  int        outstanding_at_link [LINKS];

  function automatic void requests_reset();
    request_count = 0;
    expected_discards = 0;
    for (int h = 0; h < HOSTS; h++) begin
      host_tag_next[h] = 0;
      host_order[h] = 0;
      for (int t = 0; t < HOST_TAGS; t++)
        host_tag_owner[h][t] = -1;
      for (int k = 0; k < LINKS; k++)
        last_order_at_cube[h][k] = -1;
    end
  endfunction

  function automatic int request_new(int host, bit [5:0] cmd, int cube, bit [1:0] lng, int flits);
    int id;
    if (request_count >= MAX_REQUESTS) begin
      fail("request table full");
      return -1;
    end
    id = request_count;
    request_count++;
    rq_host[id]    = host;
    rq_cmd[id]     = cmd;
    rq_lng[id]     = lng;
    rq_flits[id]   = flits;
    rq_cube[id]    = 5'(cube);
    rq_addr[id]    = {16'(random32()), 14'(id), 4'h0};
    rq_data[id]    = random_flit();
    rq_junk[id]    = {random32(), random32()};
    rq_errstat[id] = random_chance(25) ? 8'(random32()) : 8'h00;
    rq_state[id]   = RQ_NEW;
    rq_link[id]    = -1;
    rq_index[id]   = -1;
    rq_last_ui[id] = 0.0;
    return id;
  endfunction

  function automatic int request_read(int host, int cube);
    return request_new(host, CMD_RD, cube, 2'd1, 1);
  endfunction

  function automatic int request_write(int host, int cube);
    return request_new(host, CMD_WR, cube, 2'd2, 2);
  endfunction

  // A host tag may be reused only after its response, and never after it was lost.
  function automatic bit request_offer(int id);
    int h;
    int t;
    h = rq_host[id];
    for (int i = 0; i < HOST_TAGS; i++) begin
      t = (host_tag_next[h] + i) % HOST_TAGS;
      if (host_tag_owner[h][t] == -1) begin
        host_tag_owner[h][t] = id;
        host_tag_next[h] = (t + 1) % HOST_TAGS;
        rq_tag[id] = 11'(t);
        rq_state[id] = RQ_OFFERED;
        rq_offer_time[id] = $realtime;
        rq_links[id] = route_valid[rq_cube[id]] ? 4'(1 << route_link[rq_cube[id]]) : 4'b0;
        rq_links[id] |= route_extra[rq_cube[id]];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic flit_t request_flit(int id, int position);
    bit [63:0] header;
    header = make_header(rq_cmd[id], rq_lng[id], rq_cube[id], rq_tag[id], rq_addr[id]);
    // REPLAY, TOTAL and the tail are junk at the host port; the router ignores them
    header[63:58] = rq_junk[id][63:58];
    if (rq_flits[id] == 1)
      return {rq_junk[id], header};
    if (position == 0)
      return {rq_data[id][63:0], header};
    return {rq_junk[id], rq_data[id][127:64]};
  endfunction

  function automatic bit request_is_valid(int id);
    return (rq_cmd[id] == CMD_RD && rq_lng[id] == 2'd1) ||
           (rq_cmd[id] == CMD_WR && rq_lng[id] == 2'd2);
  endfunction

  function automatic void request_taken(int id);
    int h;
    h = rq_host[id];
    rq_take_time[id] = $realtime;
    rq_order[id] = host_order[h];
    host_order[h]++;
    if (!request_is_valid(id) || !route_valid[rq_cube[id]]) begin
      rq_state[id] = RQ_DISCARDED;
      expected_discards++;
      host_tag_owner[h][rq_tag[id]] = -1;
    end else
      rq_state[id] = RQ_SENT;
  endfunction

  // A route write may act at any point of its register access, so both links
  // are allowed for requests that meet it
  function automatic void route_change_starts(int cube, bit valid, int link);
    if (!valid)
      return;
    route_extra[cube] |= 4'(1 << link);
    for (int id = 0; id < request_count; id++)
      if (rq_cube[id] == 5'(cube) &&
          (rq_state[id] == RQ_OFFERED ||
           (rq_state[id] == RQ_SENT && $realtime - rq_take_time[id] < 6 * core_period)))
        rq_links[id] |= 4'(1 << link);
  endfunction

  function automatic void route_change_ends(int cube, bit valid, int link);
    route_valid[cube] = valid;
    route_link[cube]  = 2'(link);
    route_extra[cube] = 4'b0;
  endfunction

  function automatic flit_t read_data(int id);
    bit [63:0] key;
    key = {25'b0, rq_cube[id], rq_addr[id]};
    return {mix32(key ^ 64'd1), mix32(key ^ 64'd2), mix32(key ^ 64'd3), mix32(key ^ 64'd4)};
  endfunction

  // Core reset: every request inside the router is gone once the reset acts
  function automatic void requests_doom();
    for (int id = 0; id < request_count; id++)
      if (rq_state[id] inside {RQ_SENT, RQ_AT_CUBE, RQ_ANSWERED})
        rq_state[id] = RQ_DOOMED;
  endfunction

  function automatic void requests_lose_doomed();
    for (int h = 0; h < HOSTS; h++)
      host_expect_data[h] = 0;
    for (int id = 0; id < request_count; id++)
      if (rq_state[id] == RQ_DOOMED) begin
        rq_state[id] = RQ_LOST;
        host_tag_owner[rq_host[id]][rq_tag[id]] = -2;
      end
  endfunction

  function automatic int requests_open();
    int count;
    count = 0;
    for (int id = 0; id < request_count; id++)
      if (rq_state[id] inside {RQ_NEW, RQ_OFFERED, RQ_SENT, RQ_AT_CUBE, RQ_ANSWERED, RQ_DOOMED})
        count++;
    return count;
  endfunction

  // ===========================================================================
  // Host side: responses
  // ===========================================================================
  int      host_expect_data [HOSTS];
  int      host_data_id     [HOSTS];
  longint  host_responses   [HOSTS];
  int      latency_worst = -1000;
  bit      latency_enabled;

  function automatic int host_response_flit(int h, flit_t flit, bit [63:0] edge_number);
    int        id;
    bit [63:0] expected_header;
    bit [63:0] expected_tail;
    bit [5:0]  cmd;
    if (host_expect_data[h]) begin
      id = host_data_id[h];
      host_expect_data[h] = 0;
      if (flit[63:0] !== read_data(id)[127:64])
        fail($sformatf("host %0d: read data high half wrong for request %0d", h, id));
      expected_tail = {32'b0, rq_errstat[id], 24'b0};
      if (flit[127:64] !== expected_tail)
        fail($sformatf("host %0d: RD_RS tail %h, expected %h", h, flit[127:64], expected_tail));
      rq_state[id] = RQ_DONE;
      host_tag_owner[h][rq_tag[id]] = -1;
      return id;
    end

    id = host_tag_owner[h][header_tag(flit)];
    if (id < 0) begin
      fail($sformatf("host %0d: response with tag %0d, which has no request open (%0d)",
                     h, header_tag(flit), id));
      return -1;
    end
    if (!(rq_state[id] inside {RQ_SENT, RQ_AT_CUBE, RQ_ANSWERED, RQ_DOOMED})) begin
      fail($sformatf("host %0d: response for request %0d in state %0d", h, id, rq_state[id]));
      return -1;
    end
    if (rq_state[id] != RQ_ANSWERED && rq_state[id] != RQ_DOOMED)
      fail($sformatf("host %0d: response for request %0d that the cube has not answered", h, id));
    cmd = (rq_cmd[id] == CMD_RD) ? CMD_RD_RS : CMD_WR_RS;
    expected_header = make_header(cmd, (cmd == CMD_RD_RS) ? 2'd2 : 2'd1, rq_cube[id], rq_tag[id], '0);
    if (flit[63:0] !== expected_header)
      fail($sformatf("host %0d: response header %h, expected %h (request %0d)",
                     h, flit[63:0], expected_header, id));
    host_responses[h]++;
    if (cmd == CMD_RD_RS) begin
      if (flit[127:64] !== read_data(id)[63:0])
        fail($sformatf("host %0d: read data low half wrong for request %0d", h, id));
      host_expect_data[h] = 1;
      host_data_id[h] = id;
    end else begin
      expected_tail = {32'b0, rq_errstat[id], 24'b0};
      if (flit[127:64] !== expected_tail)
        fail($sformatf("host %0d: WR_RS tail %h, expected %h", h, flit[127:64], expected_tail));
      rq_state[id] = RQ_DONE;
      host_tag_owner[h][rq_tag[id]] = -1;
    end

    // Latency from the first core edge after the last UI reached the pins
    if (latency_enabled && rq_last_ui[id] > 0.0) begin
      longint first_edge;
      int     cycles;
      first_edge = longint'($floor(rq_last_ui[id] / core_period)) + 1;
      cycles = int'(longint'(edge_number) - first_edge) - 6;
      if (cycles > latency_worst)
        latency_worst = cycles;
    end
    return id;
  endfunction

  // ===========================================================================
  // Token return measurement
  // ===========================================================================
  localparam int TOKEN_HISTORY = 64;
  localparam int TOKEN_PENDING = 1024;

  realtime token_ui_time   [LINKS][TOKEN_HISTORY];
  longint  token_ui_frees  [LINKS][TOKEN_HISTORY];
  longint  token_ui_written[LINKS];
  bit      token_started   [LINKS];
  int      token_last      [LINKS];
  longint  token_frees     [LINKS];
  longint  link_frees      [LINKS];
  longint  pend_number     [LINKS][TOKEN_PENDING];
  realtime pend_free_time  [LINKS][TOKEN_PENDING];
  int      pend_read       [LINKS];
  int      pend_write      [LINKS];
  int      token_worst = -1000;
  longint  token_samples;

  function automatic void token_restart(int k);
    token_started[k] = 0;
    token_ui_written[k] = 0;
    link_frees[k] = 0;
    pend_read[k] = 0;
    pend_write[k] = 0;
  endfunction

  function automatic void token_resolve(int k);
    longint  n;
    longint  oldest;
    int      slot;
    realtime span;
    int      cycles;
    bit      found;
    while (pend_read[k] != pend_write[k]) begin
      n = pend_number[k][pend_read[k]];
      oldest = (token_ui_written[k] > TOKEN_HISTORY) ? token_ui_written[k] - TOKEN_HISTORY : 0;
      found = 0;
      for (longint i = oldest; i < token_ui_written[k]; i++) begin
        slot = int'(i % TOKEN_HISTORY);
        if (token_ui_frees[k][slot] >= n) begin
          found = 1;
          // the history is too short to tell where this one was returned
          if (i == oldest && oldest > 0)
            break;
          span = token_ui_time[k][slot] - pend_free_time[k][pend_read[k]];
          cycles = int'($ceil(span / core_period - 0.01));
          if (cycles >= 0) begin
            token_samples++;
            if (cycles > token_worst)
              token_worst = cycles;
          end
          break;
        end
      end
      if (!found)
        return;
      pend_read[k] = (pend_read[k] + 1) % TOKEN_PENDING;
    end
  endfunction

  function automatic void token_total_seen(int k, bit [4:0] total, realtime launch);
    int slot;
    if (!token_started[k]) begin
      token_started[k] = 1;
      token_frees[k] = 0;
    end else
      token_frees[k] += longint'(5'(total - 5'(token_last[k])));
    token_last[k] = int'(total);
    slot = int'(token_ui_written[k] % TOKEN_HISTORY);
    token_ui_time[k][slot] = launch;
    token_ui_frees[k][slot] = token_frees[k];
    token_ui_written[k]++;
    token_resolve(k);
  endfunction

  function automatic void token_flit_taken(int k, realtime free_time, bit counted);
    link_frees[k]++;
    if (!counted)
      return;
    pend_number[k][pend_write[k]] = link_frees[k];
    pend_free_time[k][pend_write[k]] = free_time;
    pend_write[k] = (pend_write[k] + 1) % TOKEN_PENDING;
    token_resolve(k);
  endfunction

  // ===========================================================================
  // Cube link layer, one per link
  // ===========================================================================
  // Settings, written by the testbench
  int      cube_capacity       [LINKS];
  int      cube_turnaround     [LINKS];
  int      cube_queue_limit    [LINKS];
  bit      cube_hold           [LINKS];
  bit      cube_random_order   [LINKS];
  bit      cube_errors_allowed [LINKS];
  bit      cube_restart_allowed[LINKS];
  int      cube_pattern_delay  [LINKS];
  bit      cube_silent_nulls   [LINKS];
  int      cube_trained_nulls  [LINKS];

  // Injections, each a count of events still to make
  int      inject_tx_corrupt     [LINKS];
  int      inject_tx_lose        [LINKS];
  int      inject_irtry_corrupt  [LINKS];
  int      inject_double_irtry   [LINKS];
  int      inject_rx_corrupt     [LINKS];
  int      inject_rx_irtry_ignore[LINKS];
  int      inject_rx_null_corrupt[LINKS];
  int      inject_bogus_response [LINKS];
  int      inject_bogus_read     [LINKS];
  int      inject_ts_corrupt     [LINKS];

  // State
  int      cube_state       [LINKS];
  bit      cube_ts_second   [LINKS];
  int      cube_pattern_wait[LINKS];
  int      cube_null_wait   [LINKS];
  int      cube_ts_pairs    [LINKS];
  int      cube_restarts    [LINKS];
  int      cube_starts      [LINKS];

  // Training time of each link start
  bit      train_first_due  [LINKS];
  bit      train_watch      [LINKS];
  realtime train_start      [LINKS];
  int      train_worst;
  int      train_samples;

  // transmit: sequence, retry buffer and the router's receive buffer tokens
  int      tx_seq           [LINKS];
  int      tx_write         [LINKS];
  int      tx_last_ack      [LINKS];
  flit_t   tx_retry         [LINKS][RETRY_ENTRIES];
  bit      tx_packet_end    [LINKS][RETRY_ENTRIES];
  bit      tx_delivered     [LINKS][RETRY_ENTRIES];
  int      tx_tokens        [LINKS];
  int      tx_credit_last   [LINKS];
  longint  tx_credited      [LINKS];
  longint  tx_new_flits     [LINKS];
  int      rx_depth         [LINKS];
  int      tx_total         [LINKS];
  bit      tx_replay        [LINKS];
  int      tx_replay_ptr    [LINKS];
  bit      tx_replay_first  [LINKS];
  bit      tx_irtry_due     [LINKS];
  realtime tx_irtry_next    [LINKS];
  bit      tx_double_pending[LINKS];
  flit_t   tx_packet        [LINKS][2];
  int      tx_packet_flits  [LINKS];
  int      tx_packet_sent   [LINKS];
  int      tx_packet_id     [LINKS];
  int      tx_packet_frp    [LINKS];
  bit      tx_packet_lost   [LINKS];
  longint  tx_irtry_good    [LINKS];
  longint  tx_corrupted     [LINKS];
  longint  tx_lost_packets  [LINKS];
  longint  tx_replays       [LINKS];

  // receive: framing, sequence, drop state and the cube's input buffer
  flit_t   rx_first         [LINKS];
  bit      rx_have_first    [LINKS];
  int      rx_seq           [LINKS];
  int      rx_rrp           [LINKS];
  int      rx_newest        [LINKS];
  bit      rx_drop          [LINKS];
  longint  rx_drops         [LINKS];
  int      rx_occupancy     [LINKS];
  int      rx_max_occupancy [LINKS];
  longint  rx_irtry_seen    [LINKS];
  realtime rx_irtry_time    [LINKS];
  realtime rx_first_launch  [LINKS];
  longint  rx_requests      [LINKS];
  longint  rx_errors        [LINKS];

  // requests waiting in the input buffer, then responses waiting to be sent
  localparam int CUBE_QUEUE = 512;
  int      in_id    [LINKS][CUBE_QUEUE];
  realtime in_ready [LINKS][CUBE_QUEUE];
  int      in_read  [LINKS];
  int      in_write [LINKS];
  int      out_id   [LINKS][CUBE_QUEUE];
  int      out_count[LINKS];
  bit      index_busy [LINKS][TAG_INDICES];
  int      index_used [LINKS];
  int      index_most [LINKS];

  function automatic void cube_defaults(int k);
    cube_capacity[k]        = 16;
    cube_turnaround[k]      = 4;
    cube_pattern_delay[k]   = 0;
    cube_silent_nulls[k]    = 0;
    cube_trained_nulls[k]   = 0;
    cube_queue_limit[k]     = CUBE_QUEUE - 1;
    cube_hold[k]            = 0;
    cube_random_order[k]    = 0;
    cube_errors_allowed[k]  = 0;
    cube_restart_allowed[k] = 0;
    inject_tx_corrupt[k]      = 0;
    inject_tx_lose[k]         = 0;
    inject_irtry_corrupt[k]   = 0;
    inject_double_irtry[k]    = 0;
    inject_rx_corrupt[k]      = 0;
    inject_rx_irtry_ignore[k] = 0;
    inject_rx_null_corrupt[k] = 0;
    inject_bogus_response[k]  = 0;
    inject_bogus_read[k]      = 0;
    inject_ts_corrupt[k]      = 0;
    cube_state[k] = CUBE_SILENT;
    cube_restarts[k] = 0;
    cube_starts[k] = 0;
    train_first_due[k] = 0;
    train_watch[k] = 0;
  endfunction

  // Start values of a link start, and everything of the old link discarded
  function automatic void cube_link_start(int k);
    tx_seq[k] = 0;
    tx_write[k] = 0;
    tx_last_ack[k] = 255;
    for (int i = 0; i < RETRY_ENTRIES; i++) begin
      tx_packet_end[k][i] = 0;
      tx_delivered[k][i] = 0;
    end
    tx_tokens[k] = 0;
    tx_credit_last[k] = 0;
    tx_credited[k] = 0;
    tx_new_flits[k] = 0;
    rx_depth[k] = -1;
    tx_total[k] = 0;
    tx_replay[k] = 0;
    tx_irtry_due[k] = 0;
    tx_double_pending[k] = 0;
    tx_packet_flits[k] = 0;
    tx_packet_sent[k] = 0;
    rx_have_first[k] = 0;
    rx_seq[k] = 0;
    rx_rrp[k] = 255;
    rx_newest[k] = 255;
    rx_drop[k] = 0;
    rx_occupancy[k] = 0;
    in_read[k] = 0;
    in_write[k] = 0;
    out_count[k] = 0;
    for (int i = 0; i < TAG_INDICES; i++)
      index_busy[k][i] = 0;
    index_used[k] = 0;
    for (int id = 0; id < request_count; id++)
      if (rq_link[id] == k && rq_state[id] inside {RQ_AT_CUBE, RQ_ANSWERED})
        rq_state[id] = RQ_DOOMED;
    token_restart(k);
  endfunction

  function automatic void cube_restart(int k);
    if (!cube_restart_allowed[k])
      fail($sformatf("link %0d: the router restarted the link unasked", k));
    cube_restarts[k]++;
    note($sformatf("cube %0d sees the training pattern, link restarts", k));
    cube_state[k] = CUBE_SILENT;
    cube_link_start(k);
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  function automatic void stamp(int k, inout flit_t first, inout flit_t last, input int flits);
    if (flits == 1)
      last = first;
    first[63:59] = 5'(tx_total[k]);
    if (flits == 1)
      last[63:59] = first[63:59];
    last[71:64] = 8'(rx_rrp[k]);
    last[87:83] = 5'(tx_total[k]);
    if (flits == 1)
      first = last;
    last[127:96] = packet_crc(first, last, flits);
    if (flits == 1)
      first = last;
  endfunction

  function automatic void cube_process(int k);
    int id;
    int pick;
    while (in_read[k] != in_write[k] && $realtime >= in_ready[k][in_read[k]] &&
           out_count[k] < cube_queue_limit[k]) begin
      id = in_id[k][in_read[k]];
      in_read[k] = (in_read[k] + 1) % CUBE_QUEUE;
      rx_occupancy[k] -= rq_flits[id];
      tx_total[k] = (tx_total[k] + rq_flits[id]) % 32;
      out_id[k][out_count[k]] = id;
      out_count[k]++;
    end
  endfunction

  function automatic int retry_used(int k);
    return (tx_write[k] - tx_last_ack[k] - 1) & 8'hff;
  endfunction

  function automatic void build_control(int k, bit [5:0] cmd, bit start);
    flit_t f;
    flit_t g;
    f = '0;
    f[63:0] = make_header(cmd, 2'd1, 5'd0, 11'd0, {33'b0, start});
    g = f;
    stamp(k, f, g, 1);
    tx_packet[k][0] = f;
    tx_packet[k][1] = g;
    tx_packet_flits[k] = 1;
    tx_packet_id[k] = -1;
    tx_packet_frp[k] = -1;
    tx_packet_lost[k] = 0;
  endfunction

  function automatic void build_replay(int k);
    flit_t first;
    flit_t last;
    int    flits;
    first = tx_retry[k][tx_replay_ptr[k]];
    flits = command_flits(header_cmd(first));
    last = (flits == 2) ? tx_retry[k][(tx_replay_ptr[k] + 1) % 256] : first;
    first[58] = tx_replay_first[k];
    stamp(k, first, last, flits);
    tx_packet[k][0] = first;
    tx_packet[k][1] = last;
    tx_packet_flits[k] = flits;
    tx_packet_frp[k] = (tx_replay_ptr[k] + flits - 1) % 256;
    tx_packet_id[k] = -2;
    tx_packet_lost[k] = 0;
    tx_replay_first[k] = 0;
    tx_replay_ptr[k] = (tx_replay_ptr[k] + flits) % 256;
    if (tx_replay_ptr[k] == tx_write[k])
      tx_replay[k] = 0;
  endfunction

  function automatic void build_response(int k, int id, bit [10:0] link_tag, bit [5:0] cmd);
    flit_t first;
    flit_t last;
    flit_t data;
    int    flits;
    flits = (cmd == CMD_RD_RS) ? 2 : 1;
    first = '0;
    first[63:0] = make_header(cmd, 2'(flits), (id >= 0) ? rq_cube[id] : 5'd0, link_tag, '0);
    if (cmd == CMD_RD_RS) begin
      data = (id >= 0) ? read_data(id) : random_flit();
      first[127:64] = data[63:0];
      last = '0;
      last[63:0] = data[127:64];
    end else
      last = first;
    tx_seq[k] = (tx_seq[k] + 1) % 8;
    last[79:72] = 8'((tx_write[k] + flits - 1) % 256);
    last[82:80] = 3'(tx_seq[k]);
    last[95:88] = (id >= 0) ? rq_errstat[id] : 8'h00;
    if (flits == 1)
      first = last;
    stamp(k, first, last, flits);
    tx_retry[k][tx_write[k]] = first;
    tx_packet_end[k][tx_write[k]] = (flits == 1);
    tx_delivered[k][tx_write[k]] = 0;
    if (flits == 2) begin
      tx_retry[k][(tx_write[k] + 1) % 256] = last;
      tx_packet_end[k][(tx_write[k] + 1) % 256] = 1;
      tx_delivered[k][(tx_write[k] + 1) % 256] = 0;
    end
    tx_packet_frp[k] = (tx_write[k] + flits - 1) % 256;
    tx_write[k] = (tx_write[k] + flits) % 256;
    tx_tokens[k] -= flits;
    tx_new_flits[k] += flits;
    tx_packet[k][0] = first;
    tx_packet[k][1] = last;
    tx_packet_flits[k] = flits;
    tx_packet_id[k] = id;
    tx_packet_lost[k] = 0;
  endfunction

  function automatic bit send_response(int k);
    int pick;
    int id;
    int flits;
    if (out_count[k] == 0 || cube_hold[k])
      return 0;
    pick = cube_random_order[k] ? random_range(0, out_count[k] - 1) : 0;
    id = out_id[k][pick];
    flits = (rq_cmd[id] == CMD_RD) ? 2 : 1;
    if (tx_tokens[k] < flits || retry_used(k) + flits > 255)
      return 0;
    for (int i = pick; i < out_count[k] - 1; i++)
      out_id[k][i] = out_id[k][i + 1];
    out_count[k]--;
    build_response(k, id, {3'b0, 1'(rq_host[id]), 7'(rq_index[id])},
                   (rq_cmd[id] == CMD_RD) ? CMD_RD_RS : CMD_WR_RS);
    if (rq_state[id] == RQ_AT_CUBE) begin
      rq_state[id] = RQ_ANSWERED;
      index_busy[k][rq_index[id]] = 0;
      index_used[k]--;
    end
    return 1;
  endfunction

  function automatic flit_t idle_null(int k);
    flit_t f;
    flit_t g;
    f = '0;
    f[63:0] = make_header(CMD_NULL, 2'd1, 5'd0, 11'd0, '0);
    g = f;
    stamp(k, f, g, 1);
    return f;
  endfunction

  // Next flit of the cube's transmitter, called at the start of every flit slot
  function automatic flit_t cube_tx_slot(int k);
    flit_t f;
    // A cube may keep sending NULL packets after a restart until it has trained
    if (cube_state[k] == CUBE_SILENT) begin
      if (!cube_silent_nulls[k] || cube_restarts[k] == 0)
        return '0;
      return idle_null(k);
    end
    if (cube_state[k] == CUBE_TRAINING) begin
      // More NULL packets for a few flits after training
      if (cube_null_wait[k] > 0) begin
        cube_null_wait[k]--;
        return idle_null(k);
      end

      // A cube may stay silent for a while after its receiver has trained
      if (cube_pattern_wait[k] > 0) begin
        cube_pattern_wait[k]--;
        return '0;
      end
      cube_ts_second[k] = !cube_ts_second[k];
      if (cube_ts_second[k])
        cube_ts_pairs[k]++;
      if (cube_ts_second[k] && train_first_due[k]) begin
        train_first_due[k] = 0;
        train_watch[k] = 1;
        train_start[k] = $realtime;
      end
      // A spoiled TS_B, after which the router needs 9 good pairs again
      if (!cube_ts_second[k] && inject_ts_corrupt[k] > 0 && cube_ts_pairs[k] == inject_ts_corrupt[k]) begin
        inject_ts_corrupt[k] = 0;
        cube_ts_pairs[k] = 0;
        train_watch[k] = 0;
        note($sformatf("cube %0d spoils a training pair", k));
        return TS_B | (flit_t'(1) << 77);
      end
      return cube_ts_second[k] ? TS_A : TS_B;
    end

    if (tx_packet_sent[k] < tx_packet_flits[k]) begin
      f = tx_packet[k][tx_packet_sent[k]];
      tx_packet_sent[k]++;
      return f;
    end

    cube_process(k);
    if (rx_drop[k] && $realtime >= tx_irtry_next[k]) begin
      tx_irtry_due[k] = 1;
      tx_irtry_next[k] = $realtime + IRTRY_INTERVAL * core_period;
    end

    if (tx_replay[k])
      build_replay(k);
    else if (tx_irtry_due[k]) begin
      tx_irtry_due[k] = 0;
      build_control(k, CMD_IRTRY, 1'b1);
      if (inject_irtry_corrupt[k] > 0) begin
        inject_irtry_corrupt[k]--;
        tx_packet[k][0][100] = !tx_packet[k][0][100];
        tx_packet[k][1] = tx_packet[k][0];
        tx_corrupted[k]++;
        note($sformatf("cube %0d sends a corrupted IRTRY", k));
      end else
        tx_irtry_good[k]++;
      if (tx_double_pending[k]) begin
        tx_double_pending[k] = 0;
        tx_irtry_next[k] = $realtime + 8 * core_period;
      end
    end else if ((inject_bogus_response[k] > 0 || inject_bogus_read[k] > 0) && tx_tokens[k] >= 2 &&
                 retry_used(k) < 250) begin
      int index;
      index = -1;
      for (int i = TAG_INDICES - 1; i >= 0 && index < 0; i--)
        if (!index_busy[k][i])
          index = i;
      if (inject_bogus_read[k] > 0) begin
        inject_bogus_read[k]--;
        build_response(k, -1, {3'b0, 1'b0, 7'(index)}, CMD_RD_RS);
      end else begin
        inject_bogus_response[k]--;
        build_response(k, -1, {3'b0, 1'b0, 7'(index)}, CMD_WR_RS);
      end
      note($sformatf("cube %0d sends a %0d-flit response for unused tag index %0d", k,
                     tx_packet_flits[k], index));
    end else if (!send_response(k))
      build_control(k, CMD_NULL, 1'b0);

    // Errors on the way to the router
    if (tx_packet_id[k] != -1 && is_sequenced(header_cmd(tx_packet[k][0]))) begin
      if (inject_tx_lose[k] > 0 && tx_packet_id[k] >= 0) begin
        inject_tx_lose[k]--;
        tx_lost_packets[k]++;
        note($sformatf("cube %0d loses packet FRP %0d on the wire", k, tx_packet_frp[k]));
        build_control(k, CMD_NULL, 1'b0);
      end else if (inject_tx_corrupt[k] > 0) begin
        inject_tx_corrupt[k]--;
        tx_corrupted[k]++;
        tx_packet_lost[k] = 1;
        tx_packet[k][tx_packet_flits[k] - 1][120] = !tx_packet[k][tx_packet_flits[k] - 1][120];
        if (tx_packet_flits[k] == 1)
          tx_packet[k][1] = tx_packet[k][0];
        note($sformatf("cube %0d corrupts packet FRP %0d", k, tx_packet_frp[k]));
      end
    end

    tx_packet_sent[k] = 1;
    return tx_packet[k][0];
  endfunction

  // The module reports each transmitted packet once its last UI is out
  function automatic void cube_tx_packet_out(int k, int frp, bit lost);
    if (frp >= 0 && !lost)
      tx_delivered[k][frp] = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Receive
  // ---------------------------------------------------------------------------
  function automatic void credit(int k, bit [4:0] total);
    int difference;
    difference = int'(5'(total - 5'(tx_credit_last[k])));
    tx_credit_last[k] = int'(total);
    if (difference == 0)
      return;
    tx_credited[k] += difference;
    tx_tokens[k] += difference;
    if (rx_depth[k] < 0) begin
      rx_depth[k] = difference;
      if (difference < 1 || difference > 15)
        fail($sformatf("link %0d: first total grants %0d entries", k, difference));
    end else if (tx_credited[k] - rx_depth[k] > tx_new_flits[k])
      fail($sformatf("link %0d: router returned %0d tokens for %0d response flits sent",
                     k, tx_credited[k] - rx_depth[k], tx_new_flits[k]));
  endfunction

  function automatic void take_rrp(int k, bit [7:0] rrp);
    int advance;
    int used;
    int entry;
    advance = (int'(rrp) - tx_last_ack[k]) & 8'hff;
    if (advance == 0)
      return;
    used = retry_used(k);
    if (advance > used) begin
      fail($sformatf("link %0d: RRP %0d lies outside the unacknowledged entries %0d to %0d",
                     k, rrp, (tx_last_ack[k] + 1) % 256, (tx_write[k] + 255) % 256));
      return;
    end
    if (!tx_packet_end[k][rrp])
      fail($sformatf("link %0d: RRP %0d is not the last flit of a packet", k, rrp));
    for (int i = 1; i <= advance; i++) begin
      entry = (tx_last_ack[k] + i) % 256;
      if (tx_packet_end[k][entry] && !tx_delivered[k][entry])
        fail($sformatf("link %0d: router acknowledged packet FRP %0d, which never reached it",
                       k, entry));
    end
    tx_last_ack[k] = int'(rrp);
  endfunction

  function automatic void enter_drop(int k);
    if (rx_drop[k])
      return;
    rx_drop[k] = 1;
    rx_drops[k]++;
    tx_irtry_due[k] = 1;
    tx_irtry_next[k] = $realtime + IRTRY_INTERVAL * core_period;
    if (inject_double_irtry[k] > 0) begin
      inject_double_irtry[k]--;
      tx_double_pending[k] = 1;
    end
  endfunction

  function automatic void accept_request(int k, flit_t first, flit_t last, int flits);
    int        id;
    int        h;
    bit [33:0] addr;
    int        index;
    addr = header_addr(first);
    id = int'(addr[17:4]);
    if (id >= request_count || rq_addr[id] != addr) begin
      fail($sformatf("link %0d: request with address %h matches no host request", k, addr));
      return;
    end
    h = rq_host[id];
    index = int'(first[19:13]);
    // A request from before a core reset is still answered by the cube, unseen
    if (rq_state[id] != RQ_SENT) begin
      if (rq_state[id] != RQ_DOOMED && rq_state[id] != RQ_LOST)
        fail($sformatf("link %0d: request %0d arrives in state %0d", k, id, rq_state[id]));
      in_id[k][in_write[k]] = id;
      in_ready[k][in_write[k]] = $realtime + cube_turnaround[k] * core_period;
      in_write[k] = (in_write[k] + 1) % CUBE_QUEUE;
      return;
    end
    if (first[23:21] != 0 || first[20] != 1'(h))
      fail($sformatf("link %0d: request %0d tag %h, host bit should be %0d", k, id, first[23:13], h));
    if (header_cmd(first) != rq_cmd[id] || header_lng(first) != rq_lng[id] ||
        header_cube(first) != rq_cube[id])
      fail($sformatf("link %0d: request %0d header %h altered", k, id, first[63:0]));
    if (flits == 2 && ({last[63:0], first[127:64]} != rq_data[id]))
      fail($sformatf("link %0d: write data of request %0d altered", k, id));
    if (tail_errstat(last) != 0)
      fail($sformatf("link %0d: request %0d carries ERRSTAT %h", k, id, tail_errstat(last)));
    if (!rq_links[id][k])
      fail($sformatf("link %0d: request %0d for cube %0d belongs on links %b", k, id,
                     rq_cube[id], rq_links[id]));
    if (index_busy[k][index])
      fail($sformatf("link %0d: tag index %0d issued while in use", k, index));
    if (rq_order[id] <= last_order_at_cube[h][k])
      fail($sformatf("link %0d: request %0d from host %0d overtook an earlier one", k, id, h));
    last_order_at_cube[h][k] = rq_order[id];
    index_busy[k][index] = 1;
    index_used[k]++;
    if (index_used[k] > index_most[k])
      index_most[k] = index_used[k];
    rq_state[id] = RQ_AT_CUBE;
    rq_link[id] = k;
    rq_index[id] = index;
    rx_requests[k]++;
    in_id[k][in_write[k]] = id;
    in_ready[k][in_write[k]] = $realtime + cube_turnaround[k] * core_period;
    in_write[k] = (in_write[k] + 1) % CUBE_QUEUE;
  endfunction

  function automatic void router_error(int k, string text);
    rx_errors[k]++;
    if (!cube_errors_allowed[k])
      fail($sformatf("link %0d: %s", k, text));
    enter_drop(k);
  endfunction

  function automatic void cube_rx_packet(int k, flit_t first, flit_t last, int flits);
    bit [5:0] cmd;
    bit       injected;
    int       expected_frp;
    cmd = header_cmd(first);
    injected = 0;
    if (is_sequenced(cmd) && inject_rx_corrupt[k] > 0) begin
      inject_rx_corrupt[k]--;
      injected = 1;
      note($sformatf("cube %0d takes router packet FRP %0d as corrupted", k, tail_frp(last)));
    end else if (cmd == CMD_IRTRY && inject_rx_irtry_ignore[k] > 0) begin
      inject_rx_irtry_ignore[k]--;
      injected = 1;
      note($sformatf("cube %0d takes a router IRTRY as corrupted", k));
    end else if (cmd == CMD_NULL && inject_rx_null_corrupt[k] > 0) begin
      inject_rx_null_corrupt[k]--;
      injected = 1;
      note($sformatf("cube %0d takes a router NULL as corrupted", k));
    end

    if (tail_crc(last) != packet_crc(first, last, flits)) begin
      router_error(k, $sformatf("router packet %h with a bad CRC", first[63:0]));
      return;
    end
    if (command_flits(cmd) != flits || int'(header_lng(first)) != flits ||
        !(cmd inside {CMD_NULL, CMD_IRTRY, CMD_RD, CMD_WR})) begin
      router_error(k, $sformatf("router packet with command %h and length %0d", cmd,
                                header_lng(first)));
      return;
    end

    // Unused fields of NULL and IRTRY
    if (cmd == CMD_NULL || cmd == CMD_IRTRY) begin
      bit [49:0] unused;
      unused = first[57:8];
      if (cmd == CMD_IRTRY)
        unused[24 - 8] = 1'b0;
      if (unused != 0)
        fail($sformatf("link %0d: router %s with CUBE %h TAG %h ADDR %h, unused fields must be zero",
                       k, (cmd == CMD_NULL) ? "NULL" : "IRTRY", header_cube(first),
                       header_tag(first), header_addr(first)));
    end

    // A replay resends packets that went out before it began, so a REPLAY
    // packet is never newer than every packet seen so far. FRPs more than
    // half the buffer behind the newest are old.
    if (is_sequenced(cmd)) begin
      bit [7:0] ahead;
      ahead = tail_frp(last) - 8'(rx_newest[k]);
      if (ahead != 0 && ahead < 128) begin
        if (header_replay(first))
          fail($sformatf("link %0d: router sets REPLAY on packet FRP %0d SEQ %0d, which it had not sent before (newest FRP %0d)",
                         k, tail_frp(last), tail_seq(last), rx_newest[k]));
        rx_newest[k] = int'(tail_frp(last));
      end
    end

    if (injected) begin
      enter_drop(k);
      return;
    end

    // Every good packet delivers its totals and RRP
    credit(k, header_total(first));
    credit(k, tail_total(last));
    take_rrp(k, tail_rrp(last));

    if (cmd == CMD_NULL || cmd == CMD_IRTRY) begin
      if (tail_frp(last) != 0 || tail_seq(last) != 0)
        fail($sformatf("link %0d: unsequenced router packet with FRP %0d SEQ %0d", k,
                       tail_frp(last), tail_seq(last)));
      if (cmd == CMD_IRTRY) begin
        rx_irtry_seen[k]++;
        if (rx_irtry_time[k] > 0.0 &&
            rx_first_launch[k] - rx_irtry_time[k] < (IRTRY_INTERVAL - 0.01) * core_period)
          fail($sformatf("link %0d: router repeats IRTRY %0.2f cycles after the last launch", k,
                         (rx_first_launch[k] - rx_irtry_time[k]) / core_period));
        rx_irtry_time[k] = rx_first_launch[k];
        if (first[24]) begin
          tx_replay[k] = ((tx_last_ack[k] + 1) % 256) != tx_write[k];
          tx_replay_ptr[k] = (tx_last_ack[k] + 1) % 256;
          tx_replay_first[k] = 1;
          tx_replays[k]++;
        end
      end
      return;
    end

    if (rx_drop[k]) begin
      if (!(header_replay(first) && int'(tail_seq(last)) == (rx_seq[k] + 1) % 8))
        return;
      rx_drop[k] = 0;
    end else if (int'(tail_seq(last)) != (rx_seq[k] + 1) % 8) begin
      router_error(k, $sformatf("router sequence %0d, expected %0d", tail_seq(last),
                                (rx_seq[k] + 1) % 8));
      return;
    end

    expected_frp = (rx_rrp[k] + flits) % 256;
    if (int'(tail_frp(last)) != expected_frp)
      fail($sformatf("link %0d: router FRP %0d, expected %0d", k, tail_frp(last), expected_frp));
    rx_seq[k] = int'(tail_seq(last));
    rx_rrp[k] = int'(tail_frp(last));
    rx_occupancy[k] += flits;
    if (rx_occupancy[k] > rx_max_occupancy[k])
      rx_max_occupancy[k] = rx_occupancy[k];
    if (rx_occupancy[k] > cube_capacity[k])
      fail($sformatf("link %0d: router sent a request flit without a token (%0d in a buffer of %0d)",
                     k, rx_occupancy[k], cube_capacity[k]));
    accept_request(k, first, last, flits);
  endfunction

  // One framed flit from the router, with the launch times of its UIs 0 to 2
  function automatic void cube_rx_flit(int k, flit_t flit, realtime ui0_launch, realtime ui1_launch,
                                       realtime ui2_launch);
    int flits;
    if (cube_state[k] == CUBE_TRAINING) begin
      rx_first_launch[k] = ui0_launch;
      if (flit == TS_A || flit == TS_B)
        return;
      // The router trains on the cube's pattern, TS_A and 8 more pairs, before it stops its own
      if (cube_ts_pairs[k] < 9 && !cube_errors_allowed[k])
        fail($sformatf("link %0d: router ends its training pattern after %0d pairs from the cube",
                       k, cube_ts_pairs[k]));
      train_time_check(k, ui0_launch);
      if (header_cmd(flit) == CMD_NULL && header_lng(flit) == 2'd1 &&
          tail_crc(flit) == packet_crc(flit, flit, 1)) begin
        cube_state[k] = CUBE_UP;
        note($sformatf("cube %0d link up after %0d pairs, router grants %0d", k, cube_ts_pairs[k],
                       header_total(flit)));
        token_total_seen(k, header_total(flit), ui1_launch);
        token_total_seen(k, tail_total(flit), ui2_launch);
        cube_rx_packet(k, flit, flit, 1);
      end else if (!cube_errors_allowed[k])
        fail($sformatf("link %0d: router sends %h before its link is up", k, flit[63:0]));
      return;
    end
    if (cube_state[k] != CUBE_UP)
      return;

    if (!rx_have_first[k]) begin
      rx_first_launch[k] = ui0_launch;
      token_total_seen(k, header_total(flit), ui1_launch);
      flits = int'(header_lng(flit));
      if (flits == 2) begin
        rx_first[k] = flit;
        rx_have_first[k] = 1;
        return;
      end
      token_total_seen(k, tail_total(flit), ui2_launch);
      cube_rx_packet(k, flit, flit, 1);
    end else begin
      rx_have_first[k] = 0;
      token_total_seen(k, tail_total(flit), ui2_launch);
      cube_rx_packet(k, rx_first[k], flit, 2);
    end
  endfunction

  function automatic void train_time_check(int k, realtime ui0_launch);
    int taken;
    if (!train_watch[k])
      return;
    train_watch[k] = 0;
    taken = int'($ceil((ui0_launch - train_start[k]) / core_period - 0.001));
    note($sformatf("link %0d: trained %0d cycles after the cube's first TS_A", k, taken));
    train_samples++;
    if (taken > train_worst)
      train_worst = taken;
    if (taken > TRAIN_CYCLES)
      fail($sformatf("link %0d: router leaves its training pattern %0d cycles after the cube's first TS_A, at most %0d allowed",
                     k, taken, TRAIN_CYCLES));
  endfunction

  function automatic void cube_trained(int k);
    if (cube_state[k] == CUBE_SILENT) begin
      cube_state[k] = CUBE_TRAINING;
      cube_starts[k]++;
      cube_ts_second[k] = 0;
      cube_ts_pairs[k] = 0;
      cube_pattern_wait[k] = cube_pattern_delay[k];
      cube_null_wait[k] = cube_silent_nulls[k] ? cube_trained_nulls[k] : 0;
      train_first_due[k] = 1;
      train_watch[k] = 0;
      cube_link_start(k);
      note($sformatf("cube %0d receiver trained", k));
    end
  endfunction

endpackage
