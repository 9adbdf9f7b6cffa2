// =============================================================================
// tx_link.sv : transmit slots, tokens, retry buffer and stamping
// =============================================================================

module tx_link
  import cube_pkg::*;
#(
  parameter int RX_BUFFER_DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  input  logic         link_start,
  input  logic         trained,
  input  logic [4:0]   token_pool_size,

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  input  logic         req_valid,
  input  logic [127:0] req_flit,
  output logic         req_ready,

  // ---------------------------------------------------------------------------
  // Retry buffer
  // ---------------------------------------------------------------------------
  output logic         rb_ce,
  output logic         rb_we,
  output logic [7:0]   rb_addr,
  output logic [127:0] rb_wdata,
  input  logic [127:0] rb_rdata,

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------
  output logic [127:0] tx_flit,
  output logic         tx_load,

  // ---------------------------------------------------------------------------
  // From rx_link and rx_buffer
  // ---------------------------------------------------------------------------
  input  logic         peer_valid,
  input  logic [4:0]   peer_total,
  input  logic [7:0]   peer_rrp,
  input  logic         peer_retry,
  input  logic         null_received,
  input  logic         retry_request,
  input  logic [7:0]   return_pointer,
  input  logic         entry_freed,
  input  logic [3:0]   entries_used,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  output logic         link_up,
  output logic         link_active,
  output logic         replay_active,
  output logic [5:0]   tokens,
  output logic         replay_started
);

  localparam int TAIL_BASE  = 64;
  localparam int RRP_LSB    = TAIL_BASE + TAIL_RRP_LSB;
  localparam int TTOTAL_LSB = TAIL_BASE + TAIL_TOTAL_LSB;

  localparam logic [127:0] FLIT_NULL  = 128'h40;
  localparam logic [127:0] FLIT_IRTRY = 128'h0100_0043;
  localparam logic [127:0] FLIT_TS_A  = 128'hffff_ffff;
  localparam logic [127:0] FLIT_TS_B  = 128'h0;

  localparam logic [31:0]  CRC_FIRST  = crc_flit(CRC_INIT, 128'd0);
  localparam logic [4:0]   TOTAL_FULL = 5'(RX_BUFFER_DEPTH);

  typedef enum logic [1:0] {
    TRAIN = 2'd0,
    NULLS = 2'd1,
    UP    = 2'd2
  } link_state_t;

  // ===========================================================================
  // Slot phase
  // ===========================================================================
  // Phase 0 selects the next flit and hands the last stamped one to the
  // launch, phase 1 stamps it.
  logic slot_phase;
  logic select_cycle;
  logic stamp_cycle;
  logic flit_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  assign select_cycle = !slot_phase;

  // ===========================================================================
  // Link start
  // ===========================================================================
  link_state_t state;
  logic        seen_untrained;

  // The trained level may still be high from before a retrain, so training
  // counts only once it has been seen low after the start.
  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      seen_untrained <= 1'b0;
    end else if (!trained) begin
      seen_untrained <= 1'b1;
    end
  end

  // Training ends only after a stamp cycle, so that every flit after it carries
  // the total.
  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      state <= TRAIN;
    end else if (state == TRAIN && seen_untrained && trained && slot_phase) begin
      state <= NULLS;
    end else if (state == NULLS && trained && null_received) begin
      state <= UP;
    end
  end

  assign link_up     = state == UP;
  assign link_active = state != TRAIN;

  // ===========================================================================
  // Token pool and retry-buffer fill
  // ===========================================================================
  logic [4:0] last_credited;
  logic [4:0] credit;
  logic [1:0] taken;

  logic [7:0] last_acked;
  logic [7:0] ack_step;
  logic       ack_good;
  logic [8:0] rb_used;
  logic       rb_written;

  assign credit   = peer_valid ? (peer_total - last_credited) : 5'd0;
  assign ack_step = peer_rrp - last_acked;
  assign ack_good = peer_valid && ({1'b0, ack_step} <= rb_used);

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      last_credited <= 5'd0;
    end else if (peer_valid) begin
      last_credited <= peer_total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      tokens <= {1'b0, token_pool_size};
    end else begin
      tokens <= tokens + {1'b0, credit} - {4'd0, taken};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      last_acked <= 8'hff;
    end else if (ack_good) begin
      last_acked <= peer_rrp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      rb_used <= 9'd0;
    end else begin
      rb_used <= rb_used + {8'd0, rb_written} - (ack_good ? {1'b0, ack_step} : 9'd0);
    end
  end

  // ===========================================================================
  // Request queue
  // ===========================================================================
  // Four flits hold the packet being sent and the next one, so a host can
  // keep the link busy. Retry-buffer room is taken for the whole
  // packet when its header is accepted.
  logic [127:0] queue [4];
  logic [1:0]   queue_write_index;
  logic [1:0]   queue_read_index;
  logic [2:0]   queue_count;
  logic         tail_expected;
  logic         tail_discard;
  logic         request_two;
  logic         header_ready;
  logic         take_header;
  logic         take_tail;
  logic         queue_push;
  logic         queue_pop;
  logic         replay_pending;

  assign request_two  = req_flit[HDR_LNG_LSB +: 2] == 2'd2;

  // Ready comes from a flop, so the top never waits on a path through the
  // partition. It is worked out for a two-flit packet, taking the worst for
  // a flit that may be taken in this cycle, so no request input reaches it.
  // Acknowledgments of this cycle are left out, which only delays it.
  logic [2:0] count_after;
  logic [8:0] used_after;

  assign count_after = queue_count
                     + ((header_ready || tail_expected) ? 3'd1 : 3'd0)
                     - (queue_pop ? 3'd1 : 3'd0);
  assign used_after  = rb_used + {8'd0, rb_written};

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      header_ready <= 1'b0;
    end else begin
      header_ready <= link_up
                   && !replay_active
                   && !replay_pending
                   && (count_after <= 3'd2)
                   && (used_after + {6'd0, count_after} + 9'd2 <= 9'd256);
    end
  end

  assign req_ready   = tail_expected || header_ready;
  assign take_header = req_valid && !tail_expected && header_ready;
  assign take_tail   = req_valid && tail_expected;
  assign queue_push  = (take_header || (take_tail && !tail_discard)) && !link_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_expected <= 1'b0;
    end else if (take_header && request_two) begin
      tail_expected <= 1'b1;
    end else if (take_tail) begin
      tail_expected <= 1'b0;
    end
  end

  // A retrain flushes the queue, so the rest of a packet half taken is
  // taken from the host and thrown away to keep the input framed.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_discard <= 1'b0;
    end else if (link_start && (tail_expected || (take_header && request_two)) && !take_tail) begin
      tail_discard <= 1'b1;
    end else if (take_tail) begin
      tail_discard <= 1'b0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic queue_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write_index == 2'(i))),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge queue_clk) begin
      stored <= req_flit;
    end

    assign queue[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      queue_write_index <= 2'd0;
      queue_read_index  <= 2'd0;
      queue_count       <= 3'd0;
    end else begin
      queue_write_index <= queue_write_index + (queue_push ? 2'd1 : 2'd0);
      queue_read_index  <= queue_read_index + (queue_pop ? 2'd1 : 2'd0);
      queue_count       <= queue_count + (queue_push ? 3'd1 : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
    end
  end

  // ===========================================================================
  // Slot selection (phase 0)
  // ===========================================================================
  logic [127:0] hold_flit;
  logic         hold_valid;
  logic [7:0]   read_pointer;
  logic [7:0]   write_pointer;
  logic [2:0]   seq_sent;
  logic         packet_open;
  logic         open_from_replay;
  logic         irtry_pending;
  logic         replay_mark;
  logic         training_second;

  logic [127:0] queue_head;
  logic         queue_head_two;
  logic         queue_packet_ready;
  logic         read_this_cycle;
  logic         replay_start;
  logic         replay_done;
  logic         replay_running;

  logic         send_training;
  logic         send_replay;
  logic         send_irtry;
  logic         send_request;
  logic         send_sequenced;
  logic         flit_first;
  logic         flit_last;
  logic [2:0]   flit_seq;
  logic [63:0]  request_tail;
  logic [127:0] request_header;
  logic [127:0] request_second;
  logic [127:0] select_flit;
  logic         select_mark;

  assign queue_head         = queue[queue_read_index];
  assign queue_head_two     = queue_head[HDR_LNG_LSB +: 2] == 2'd2;
  assign queue_packet_ready = queue_head_two ? (queue_count >= 3'd2) : (queue_count != 3'd0);

  // Tokens are spent as a packet's header is sent, so a read can use the
  // last token of the pool.
  logic head_tokens;

  assign head_tokens = queue_head_two ? (tokens >= 6'd2) : (tokens != 6'd0);
  assign taken       = (select_cycle && send_request && !packet_open) ? (queue_head_two ? 2'd2 : 2'd1) : 2'd0;
  assign read_this_cycle    = rb_ce && !rb_we;

  assign replay_start   = select_cycle && link_up && replay_pending && !packet_open;
  assign replay_done    = replay_active && !hold_valid && !read_this_cycle && (read_pointer == write_pointer) && !packet_open;
  assign replay_running = replay_active && !replay_done && !replay_start;

  // Priority per slot: the open packet, replay, IRTRY, new request, NULL
  always_comb begin
    send_training = 1'b0;
    send_replay   = 1'b0;
    send_irtry    = 1'b0;
    send_request  = 1'b0;

    if (state == TRAIN) begin
      send_training = 1'b1;
    end else if (packet_open && open_from_replay) begin
      send_replay = 1'b1;
    end else if (packet_open) begin
      send_request = 1'b1;
    end else if (replay_running && hold_valid) begin
      send_replay = 1'b1;
    end else if (link_up && irtry_pending) begin
      send_irtry = 1'b1;
    end else if (link_up && !replay_running && !replay_start && !replay_pending && queue_packet_ready && head_tokens) begin
      send_request = 1'b1;
    end
  end

  assign flit_first     = !packet_open;
  assign flit_last      = send_replay  ? (packet_open || hold_flit[HDR_LNG_LSB +: 2] != 2'd2)
                        : send_request ? (packet_open || !queue_head_two)
                        : 1'b1;
  assign send_sequenced = send_request || send_replay;
  assign flit_seq       = seq_sent + 3'd1;

  // New request flits, tail fields cleared but for SEQ and FRP
  assign request_tail   = {32'd0, 8'd0, 5'd0, flit_seq, write_pointer, 8'd0};
  assign request_header = {queue_head_two ? queue_head[127:64] : request_tail, 6'd0, queue_head[57:0]};
  assign request_second = {request_tail, queue_head[63:0]};

  always_comb begin
    if (send_training) begin
      select_flit = training_second ? FLIT_TS_B : FLIT_TS_A;
    end else if (send_replay) begin
      select_flit = hold_flit;
    end else if (send_request && packet_open) begin
      select_flit = request_second;
    end else if (send_request) begin
      select_flit = request_header;
    end else if (send_irtry) begin
      select_flit = FLIT_IRTRY;
    end else begin
      select_flit = FLIT_NULL;
    end
  end

  assign select_mark = replay_mark && send_replay && flit_first;
  assign queue_pop   = select_cycle && send_request;
  assign rb_written  = select_cycle && send_request;

  // ---------------------------------------------------------------------------
  // Selection state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      packet_open      <= 1'b0;
      open_from_replay <= 1'b0;
    end else if (select_cycle) begin
      packet_open      <= send_sequenced && !flit_last;
      open_from_replay <= send_replay && !flit_last;
    end
  end

  // A start during training keeps the pattern's pairs. A start from a running
  // link in a select cycle turns the flit just selected into TS_A, so TS_B
  // comes next.
  always_ff @(posedge clk) begin
    if (reset) begin
      training_second <= 1'b0;
    end else if (link_start && state != TRAIN) begin
      training_second <= select_cycle;
    end else if (select_cycle && send_training) begin
      training_second <= !training_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      write_pointer <= 8'd0;
      seq_sent      <= 3'd0;
    end else if (select_cycle && send_request) begin
      write_pointer <= write_pointer + 8'd1;
      seq_sent      <= flit_last ? flit_seq : seq_sent;
    end
  end

  // Retry requests go out while the receiver drops, at least 64 cycles from
  // one launch to the next. Spacing them at the request instead let one
  // wait behind a replay and leave within a round trip of the next, which
  // makes the cube replay twice and take a duplicate as new.
  logic [6:0] irtry_gap;

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      irtry_gap <= 7'd0;
    end else if (select_cycle && send_irtry) begin
      irtry_gap <= 7'd64;
    end else if (irtry_gap != 7'd0) begin
      irtry_gap <= irtry_gap - 7'd1;
    end
  end

  assign irtry_pending = retry_request && link_up && (irtry_gap == 7'd0);

  // ===========================================================================
  // Replay
  // ===========================================================================
  // Reads go out in phase 1 and are done by the macro in phase 0, writes go
  // out in phase 0 and are done in phase 1, so the single port never sees both
  // in one cycle.
  logic read_next;
  logic read_inflight;

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      replay_pending <= 1'b0;
    end else if (peer_retry && link_up) begin
      replay_pending <= 1'b1;
    end else if (replay_start) begin
      replay_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      replay_active <= 1'b0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
    end else if (select_cycle && replay_done) begin
      replay_active <= 1'b0;
    end
  end

  // Only the first replayed packet carries REPLAY. An empty replay clears the
  // mark as it ends, so a new packet after it leaves without REPLAY.
  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      replay_mark <= 1'b0;
    end else if (replay_start) begin
      replay_mark <= 1'b1;
    end else if (select_cycle && (select_mark || replay_done)) begin
      replay_mark <= 1'b0;
    end
  end

  assign replay_started = replay_start;

  assign read_next = slot_phase && replay_active && (read_pointer != write_pointer);

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      read_pointer <= 8'd0;
    end else if (replay_start) begin
      read_pointer <= last_acked + 8'd1;
    end else if (read_next) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_this_cycle && !replay_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start || replay_start) begin
      hold_valid <= 1'b0;
    end else if (read_inflight) begin
      hold_valid <= 1'b1;
    end else if (select_cycle && send_replay) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      hold_flit <= rb_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Retry-buffer port, registered
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      rb_ce   <= 1'b0;
      rb_we   <= 1'b0;
      rb_addr <= 8'd0;
    end else if (select_cycle) begin
      rb_ce   <= rb_written;
      rb_we   <= rb_written;
      rb_addr <= write_pointer;
    end else begin
      rb_ce   <= read_next;
      rb_we   <= 1'b0;
      rb_addr <= read_pointer;
    end
  end

  // ===========================================================================
  // Selected flit register
  // ===========================================================================
  // The CRC of the selected flit without its stamped fields is taken here.
  // Because the CRC is linear, the stamp cycle only adds the share of the
  // total and return pointer fields and of the incoming CRC.
  logic [127:0] base_flit;
  logic [31:0]  base_crc;
  logic         base_first;
  logic         base_last;
  logic         base_stamp;
  logic         base_mark;
  logic         base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (select_cycle),
    .test_enable (scan_en),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_flit <= select_flit;
    base_crc  <= crc_flit(32'd0, select_flit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_first <= 1'b0;
      base_last  <= 1'b0;
      base_stamp <= 1'b0;
      base_mark  <= 1'b0;
    end else if (select_cycle) begin
      base_first <= flit_first;
      base_last  <= flit_last;
      base_stamp <= !send_training;
      base_mark  <= select_mark;
    end
  end

  assign rb_wdata = base_flit;

  // ===========================================================================
  // Stamping (phase 1)
  // ===========================================================================
  // The total includes an entry freed in this very cycle, which keeps the
  // token return path short. Both candidate flits are built and the late
  // freed signal only selects between them.
  logic [4:0]   total;
  logic [4:0]   total_next;
  logic [31:0]  crc_chain;
  logic [31:0]  crc_carry;
  logic [127:0] fields_held;
  logic [127:0] fields_freed;
  logic [31:0]  crc_held;
  logic [31:0]  crc_freed;
  logic [31:0]  crc_stamped;
  logic [127:0] flit_held;
  logic [127:0] flit_freed;
  logic [127:0] flit_stamped;

  assign total_next = total + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      total <= TOTAL_FULL;
    end else if (link_start) begin
      total <= TOTAL_FULL - {1'b0, entries_used} + {4'd0, entry_freed};
    end else begin
      total <= total + {4'd0, entry_freed};
    end
  end

  function automatic logic [127:0] stamp_fields(input logic [4:0] value,
                                                input logic [7:0] pointer,
                                                input logic first,
                                                input logic last,
                                                input logic mark);
    logic [127:0] fields;
    fields = 128'd0;
    fields[HDR_TOTAL_LSB +: 5] = first ? value : 5'd0;
    fields[HDR_REPLAY_BIT]     = mark;
    fields[RRP_LSB +: 8]       = last ? pointer : 8'd0;
    fields[TTOTAL_LSB +: 5]    = last ? value : 5'd0;
    return fields;
  endfunction

  assign crc_carry    = base_first ? CRC_FIRST : crc_flit(crc_chain, 128'd0);
  assign fields_held  = stamp_fields(total, return_pointer, base_first, base_last, base_mark);
  assign fields_freed = stamp_fields(total_next, return_pointer, base_first, base_last, base_mark);
  assign crc_held     = crc_carry ^ base_crc ^ crc_flit(32'd0, fields_held);
  assign crc_freed    = crc_carry ^ base_crc ^ crc_flit(32'd0, fields_freed);
  assign flit_held    = base_flit | fields_held | (base_last ? {crc_held, 96'd0} : 128'd0);
  assign flit_freed   = base_flit | fields_freed | (base_last ? {crc_freed, 96'd0} : 128'd0);
  // A flit selected just before a link start would carry the restarted total
  // ahead of the training pattern, so it leaves as the pattern's first TS_A.
  always_comb begin
    if (!base_stamp) begin
      flit_stamped = base_flit;
    end else if (state == TRAIN) begin
      flit_stamped = FLIT_TS_A;
    end else if (entry_freed) begin
      flit_stamped = flit_freed;
    end else begin
      flit_stamped = flit_held;
    end
  end

  assign crc_stamped  = entry_freed ? crc_freed : crc_held;

  logic launch_clk;

  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (slot_phase),
    .test_enable (scan_en),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    tx_flit <= flit_stamped;
  end

  always_ff @(posedge clk) begin
    if (slot_phase && base_first && !base_last) begin
      crc_chain <= crc_stamped;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_loaded <= 1'b0;
    end else if (slot_phase) begin
      flit_loaded <= 1'b1;
    end
  end

  assign tx_load     = select_cycle && flit_loaded;
  assign stamp_cycle = slot_phase && base_stamp;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // An entry freed outside a stamp cycle must reach the total of the flit
  // stamped in the next cycle.
  free_to_stamp : assert property (@(posedge clk) disable iff (reset || link_start)
    (entry_freed && link_active && !stamp_cycle) |=> stamp_cycle);

  replay_port : assert property (@(posedge clk) disable iff (reset)
    (rb_ce && rb_we) |-> slot_phase);

endmodule
