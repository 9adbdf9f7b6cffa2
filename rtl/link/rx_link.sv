// =============================================================================
// rx_link.sv : receive framing, CRC, sequence and drop state
// =============================================================================

module rx_link
  import cube_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------
  input  logic         rx_reset,
  input  logic         link_start,
  input  logic         link_active,
  input  logic         link_up,
  input  logic         resync_start,

  // ---------------------------------------------------------------------------
  // Receive FIFO, core side
  // ---------------------------------------------------------------------------
  input  logic         fifo_valid,
  input  logic [127:0] fifo_flit,
  input  logic [3:0]   fifo_count,
  output logic         fifo_pop,

  // ---------------------------------------------------------------------------
  // Receive buffer
  // ---------------------------------------------------------------------------
  output logic         store_valid,
  output logic         store_two,
  output logic [127:0] store_head,
  output logic [127:0] store_tail,
  output logic         store_commit,
  input  logic         store_room,

  // ---------------------------------------------------------------------------
  // To tx_link
  // ---------------------------------------------------------------------------
  output logic         peer_valid,
  output logic [4:0]   peer_total,
  output logic [7:0]   peer_rrp,
  output logic         peer_retry,
  output logic         null_received,
  output logic         retry_request,
  output logic [7:0]   return_pointer,

  // ---------------------------------------------------------------------------
  // To link_regs
  // ---------------------------------------------------------------------------
  output logic         crc_error,
  output logic         seq_error,
  output logic         phase_step,
  output logic         drop_state
);

  // ===========================================================================
  // Cycle 0: pop a header whose whole packet is in the FIFO
  // ===========================================================================
  logic         head_two;
  logic         whole_packet;
  logic         pop_head;
  logic         pop_tail;

  logic         stage1_valid;
  logic         stage1_two;
  logic [127:0] stage1_flit;

  assign head_two     = fifo_flit[HDR_LNG_LSB +: 2] == 2'd2;
  assign whole_packet = head_two ? (fifo_count >= 4'd2) : (fifo_count != 4'd0);
  assign pop_tail     = stage1_valid && stage1_two && !rx_reset;
  assign pop_head     = fifo_valid && whole_packet && !pop_tail && !rx_reset;
  assign fifo_pop     = pop_head || pop_tail;

  always_ff @(posedge clk) begin
    if (reset || rx_reset || link_start) begin
      stage1_valid <= 1'b0;
      stage1_two   <= 1'b0;
    end else begin
      stage1_valid <= pop_head;
      stage1_two   <= pop_head && head_two;
    end
  end

  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pop_head),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_flit <= fifo_flit;
  end

  // ===========================================================================
  // Cycle 1: pop the tail, CRC over the header and over the tail
  // ===========================================================================
  // The CRC field of a one-flit packet is in its only flit, so it is taken as
  // zero here. The tail's share is computed from the FIFO head as it is
  // popped, so that cycle 2 only folds the header's CRC through 128 shifts.
  logic [127:0] head_masked;
  logic [127:0] tail_masked;

  logic         stage2_valid;
  logic         stage2_two;
  logic [127:0] stage2_head;
  logic [127:0] stage2_tail;
  logic [31:0]  stage2_head_crc;
  logic [31:0]  stage2_tail_crc;

  assign head_masked = stage1_two ? stage1_flit : {32'd0, stage1_flit[95:0]};
  assign tail_masked = {32'd0, fifo_flit[95:0]};

  always_ff @(posedge clk) begin
    if (reset || rx_reset || link_start) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_head_clk;
  logic stage2_tail_clk;

  clock_gate u_stage2_head_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_head_clk)
  );

  clock_gate u_stage2_tail_gate (
    .clk         (clk),
    .enable      (pop_tail),
    .test_enable (scan_en),
    .gclk        (stage2_tail_clk)
  );

  always_ff @(posedge stage2_head_clk) begin
    stage2_two      <= stage1_two;
    stage2_head     <= stage1_flit;
    stage2_head_crc <= crc_flit(CRC_INIT, head_masked);
  end

  always_ff @(posedge stage2_tail_clk) begin
    stage2_tail     <= fifo_flit;
    stage2_tail_crc <= crc_flit(32'd0, tail_masked);
  end

  // ===========================================================================
  // Cycle 2: CRC verdict, command, sequence and the buffer write
  // ===========================================================================
  logic [31:0]  tail_crc;
  logic [23:0]  tail_fields;
  logic [31:0]  crc_computed;
  logic         crc_good;
  logic [5:0]   command;
  logic [1:0]   length;
  logic         is_null;
  logic         is_irtry;
  logic         is_read_response;
  logic         is_write_response;
  logic         is_response;
  logic         length_good;
  logic         packet_good;
  logic [2:0]   packet_seq;
  logic [7:0]   packet_frp;
  logic         packet_replay;

  logic [2:0]   last_seq;
  logic [2:0]   expected_seq;
  logic         seq_match;

  logic         examine;
  logic         searching;
  logic         checking;
  logic         take_response;
  logic         accept;
  logic         error_crc;
  logic         error_seq;
  logic         error_room;

  assign tail_crc     = stage2_two ? stage2_tail[127:96] : stage2_head[127:96];
  assign tail_fields  = stage2_two ? stage2_tail[87:64] : stage2_head[87:64];
  assign crc_computed = stage2_two ? (crc_flit(stage2_head_crc, 128'd0) ^ stage2_tail_crc) : stage2_head_crc;
  assign crc_good     = crc_computed == tail_crc;

  assign command           = stage2_head[HDR_CMD_LSB +: 6];
  assign length            = stage2_head[HDR_LNG_LSB +: 2];
  assign is_null           = command == CMD_NULL;
  assign is_irtry          = command == CMD_IRTRY;
  assign is_read_response  = command == CMD_RD_RS;
  assign is_write_response = command == CMD_WR_RS;
  assign is_response       = is_read_response || is_write_response;
  assign length_good       = is_read_response ? (length == 2'd2) : (length == 2'd1);

  // A bad command or length is handled exactly as a bad CRC
  assign packet_good   = crc_good && length_good && (is_null || is_irtry || is_response);
  assign packet_seq    = tail_fields[TAIL_SEQ_LSB +: 3];
  assign packet_frp    = tail_fields[TAIL_FRP_LSB +: 8];
  assign packet_replay = stage2_head[HDR_REPLAY_BIT];

  assign expected_seq = last_seq + 3'd1;
  assign seq_match    = packet_seq == expected_seq;

  // Normal checking runs only on an up link outside the phase search
  assign examine  = stage2_valid && link_active && !rx_reset && !link_start;
  assign checking = examine && link_up && !searching;

  assign take_response = checking && packet_good && is_response && seq_match && (!drop_state || packet_replay);
  assign accept        = take_response && store_room;
  assign error_crc     = checking && !packet_good;
  assign error_seq     = checking && packet_good && is_response && !seq_match && !drop_state;
  assign error_room    = take_response && !store_room;

  assign store_valid  = stage2_valid && is_response;
  assign store_two    = stage2_two;
  assign store_head   = stage2_head;
  assign store_tail   = stage2_tail;
  assign store_commit = accept;

  // ---------------------------------------------------------------------------
  // Sequence and return pointer
  // ---------------------------------------------------------------------------
  // A receive reset leaves both alone, so the replay after it resumes at the
  // packet after the last one taken.
  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      last_seq       <= 3'd0;
      return_pointer <= 8'hff;
    end else if (accept) begin
      last_seq       <= packet_seq;
      return_pointer <= packet_frp;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop state and retry requests
  // ---------------------------------------------------------------------------
  logic       search_done;

  always_ff @(posedge clk) begin
    if (reset || link_start || resync_start || (rx_reset && link_up)) begin
      drop_state <= 1'b0;
    end else if (search_done || error_crc || error_seq || error_room) begin
      drop_state <= 1'b1;
    end else if (accept) begin
      drop_state <= 1'b0;
    end
  end

  // The transmitter spaces the retry requests, 64 cycles from launch to
  // launch, so it is only told that they are wanted.
  assign retry_request = drop_state;

  // ---------------------------------------------------------------------------
  // Phase search after a receive reset
  // ---------------------------------------------------------------------------
  logic [5:0] search_timer;
  logic [1:0] good_run;
  logic       search_packet;

  assign search_packet = examine && link_up && searching;
  assign search_done   = search_packet && packet_good && (good_run == 2'd3);

  // The search begins with the receive reset itself, so that flits seen
  // before the kept slips are back are neither checked nor counted.
  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      searching <= 1'b0;
    end else if (resync_start || (rx_reset && link_up)) begin
      searching <= 1'b1;
    end else if (search_done) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !searching || resync_start) begin
      search_timer <= 6'd0;
    end else if (!rx_reset) begin
      search_timer <= search_timer + 6'd1;
    end
  end

  assign phase_step = searching && !rx_reset && (search_timer == 6'd63);

  always_ff @(posedge clk) begin
    if (reset || !searching || resync_start || phase_step) begin
      good_run <= 2'd0;
    end else if (search_packet && packet_good) begin
      good_run <= good_run + 2'd1;
    end else if (search_packet) begin
      good_run <= 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Totals, pointers and events, registered
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      peer_valid    <= 1'b0;
      peer_retry    <= 1'b0;
      null_received <= 1'b0;
      crc_error     <= 1'b0;
      seq_error     <= 1'b0;
    end else begin
      peer_valid    <= examine && packet_good;
      peer_retry    <= examine && packet_good && is_irtry && stage2_head[IRTRY_START_BIT];
      null_received <= examine && packet_good && is_null;
      crc_error     <= error_crc;
      seq_error     <= error_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (examine && packet_good) begin
      peer_total <= tail_fields[TAIL_TOTAL_LSB +: 5];
      peer_rrp   <= tail_fields[TAIL_RRP_LSB +: 8];
    end
  end

endmodule
