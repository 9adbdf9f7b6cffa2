// =============================================================================
// read_pointer_miter.sv : tx_link against its read-pointer mutant
// =============================================================================

module read_pointer_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_start,
  input  logic         trained,
  input  logic [4:0]   token_pool_size,
  input  logic         req_valid,
  input  logic [127:0] req_flit,
  input  logic [127:0] rb_rdata,
  input  logic         peer_valid,
  input  logic [4:0]   peer_total,
  input  logic [7:0]   peer_rrp,
  input  logic         peer_retry,
  input  logic         null_received,
  input  logic         retry_request,
  input  logic [7:0]   return_pointer,
  input  logic         entry_freed,
  input  logic [3:0]   entries_used
);

  // ---------------------------------------------------------------------------
  // Both designs on shared inputs
  // ---------------------------------------------------------------------------
  logic         a_req_ready, b_req_ready;
  logic         a_rb_ce, b_rb_ce;
  logic         a_rb_we, b_rb_we;
  logic [7:0]   a_rb_addr, b_rb_addr;
  logic [127:0] a_rb_wdata, b_rb_wdata;
  logic [127:0] a_tx_flit, b_tx_flit;
  logic         a_tx_load, b_tx_load;
  logic         a_link_up, b_link_up;
  logic         a_link_active, b_link_active;
  logic         a_replay_active, b_replay_active;
  logic [5:0]   a_tokens, b_tokens;
  logic         a_replay_started, b_replay_started;

  tx_link u_a (
    .clk, .reset, .scan_en (1'b0), .link_start, .trained, .token_pool_size,
    .req_valid, .req_flit, .req_ready (a_req_ready),
    .rb_ce (a_rb_ce), .rb_we (a_rb_we), .rb_addr (a_rb_addr), .rb_wdata (a_rb_wdata), .rb_rdata,
    .tx_flit (a_tx_flit), .tx_load (a_tx_load),
    .peer_valid, .peer_total, .peer_rrp, .peer_retry, .null_received, .retry_request,
    .return_pointer, .entry_freed, .entries_used,
    .link_up (a_link_up), .link_active (a_link_active), .replay_active (a_replay_active),
    .tokens (a_tokens), .replay_started (a_replay_started)
  );

  tx_link_mutant u_b (
    .clk, .reset, .scan_en (1'b0), .link_start, .trained, .token_pool_size,
    .req_valid, .req_flit, .req_ready (b_req_ready),
    .rb_ce (b_rb_ce), .rb_we (b_rb_we), .rb_addr (b_rb_addr), .rb_wdata (b_rb_wdata), .rb_rdata,
    .tx_flit (b_tx_flit), .tx_load (b_tx_load),
    .peer_valid, .peer_total, .peer_rrp, .peer_retry, .null_received, .retry_request,
    .return_pointer, .entry_freed, .entries_used,
    .link_up (b_link_up), .link_active (b_link_active), .replay_active (b_replay_active),
    .tokens (b_tokens), .replay_started (b_replay_started)
  );

  // ---------------------------------------------------------------------------
  // Registers that must match
  // ---------------------------------------------------------------------------
  logic same_state;

  assign same_state =
       u_a.slot_phase        == u_b.slot_phase
    && u_a.state             == u_b.state
    && u_a.seen_untrained    == u_b.seen_untrained
    && u_a.last_credited     == u_b.last_credited
    && u_a.tokens            == u_b.tokens
    && u_a.last_acked        == u_b.last_acked
    && u_a.rb_used           == u_b.rb_used
    && u_a.header_ready      == u_b.header_ready
    && u_a.tail_expected     == u_b.tail_expected
    && u_a.tail_discard      == u_b.tail_discard
    && u_a.g_queue[0].stored == u_b.g_queue[0].stored
    && u_a.g_queue[1].stored == u_b.g_queue[1].stored
    && u_a.g_queue[2].stored == u_b.g_queue[2].stored
    && u_a.g_queue[3].stored == u_b.g_queue[3].stored
    && u_a.g_queue[0].u_gate.u_icg.open_level == u_b.g_queue[0].u_gate.u_icg.open_level
    && u_a.g_queue[1].u_gate.u_icg.open_level == u_b.g_queue[1].u_gate.u_icg.open_level
    && u_a.g_queue[2].u_gate.u_icg.open_level == u_b.g_queue[2].u_gate.u_icg.open_level
    && u_a.g_queue[3].u_gate.u_icg.open_level == u_b.g_queue[3].u_gate.u_icg.open_level
    && u_a.u_base_gate.u_icg.open_level   == u_b.u_base_gate.u_icg.open_level
    && u_a.u_launch_gate.u_icg.open_level == u_b.u_launch_gate.u_icg.open_level
    && u_a.queue_write_index == u_b.queue_write_index
    && u_a.queue_read_index  == u_b.queue_read_index
    && u_a.queue_count       == u_b.queue_count
    && u_a.packet_open       == u_b.packet_open
    && u_a.open_from_replay  == u_b.open_from_replay
    && u_a.training_second   == u_b.training_second
    && u_a.write_pointer     == u_b.write_pointer
    && u_a.seq_sent          == u_b.seq_sent
    && u_a.irtry_gap         == u_b.irtry_gap
    && u_a.replay_pending    == u_b.replay_pending
    && u_a.replay_active     == u_b.replay_active
    && u_a.replay_mark       == u_b.replay_mark
    && u_a.read_inflight     == u_b.read_inflight
    && u_a.hold_valid        == u_b.hold_valid
    && u_a.hold_flit         == u_b.hold_flit
    && u_a.rb_ce             == u_b.rb_ce
    && u_a.rb_we             == u_b.rb_we
    && u_a.base_flit         == u_b.base_flit
    && u_a.base_crc          == u_b.base_crc
    && u_a.base_first        == u_b.base_first
    && u_a.base_last         == u_b.base_last
    && u_a.base_stamp        == u_b.base_stamp
    && u_a.base_mark         == u_b.base_mark
    && u_a.total             == u_b.total
    && u_a.tx_flit           == u_b.tx_flit
    && u_a.crc_chain         == u_b.crc_chain
    && u_a.flit_loaded       == u_b.flit_loaded;

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------
  // The read pointer may differ only while no replay is active, and it then
  // reaches rb_addr only in cycles with rb_ce low, when the macro ignores its
  // address. Every register starts at zero and no reset is assumed.
  always_comb begin
    outputs_match : assert (
         a_req_ready == b_req_ready && a_rb_ce == b_rb_ce && a_rb_we == b_rb_we
      && a_rb_wdata == b_rb_wdata && a_tx_flit == b_tx_flit
      && a_tx_load == b_tx_load && a_link_up == b_link_up && a_link_active == b_link_active
      && a_replay_active == b_replay_active && a_tokens == b_tokens
      && a_replay_started == b_replay_started);

    address_match : assert (!a_rb_ce || a_rb_addr == b_rb_addr);

    state_match : assert (same_state);

    pointer_match : assert (!u_a.replay_active || u_a.read_pointer == u_b.read_pointer);
  end

endmodule
