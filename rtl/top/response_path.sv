// =============================================================================
// response_path.sv : response arbitration, tag restore and host output
// =============================================================================

module response_path
  import cube_pkg::*;
#(
  parameter logic HOST_PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,

  // Links
  input  logic [3:0]            rsp_valid,
  input  logic [3:0][127:0]     rsp_flit,
  output logic [3:0]            rsp_grant,

  // Packet locks of both ports
  output logic [3:0]            lock,
  input  logic [3:0]            other_lock,

  // Tag tables
  output logic [3:0]            table_read,
  input  logic [3:0][10:0]      table_host_tag,

  // Tag pools
  output logic [1:0]            lookup_link,
  output logic [6:0]            lookup_index,
  input  logic                  lookup_in_use,
  output logic                  release_valid,
  output logic [1:0]            release_link,
  output logic [6:0]            release_index,

  // Host port
  output logic                  host_valid,
  output logic [127:0]          host_flit,
  input  logic                  host_ready,

  output logic                  response_error
);

  localparam int TAG_PORT_BIT = HDR_TAG_LSB + TAG_INDEX_BITS;

  // ===========================================================================
  // Cycle 5: arbitration and tag-table read
  // ===========================================================================
  logic         stage_valid;
  logic [127:0] stage_flit;
  logic [1:0]   stage_link;
  logic         stage_header;
  logic         stage_last;
  logic [2:0]   queue_occupied;
  logic         room;
  logic         locked;
  logic [3:0]   request;
  logic [127:0] selected_flit;
  logic [1:0]   selected_length;

  // A grant is given only when the output queue is sure to have a slot for
  // the flit one cycle later, so the stage after arbitration never stalls
  // and rsp_ready does not depend on host_ready.
  assign room   = !queue_occupied[2] && !(queue_occupied[1] && stage_valid);
  assign locked = |lock;

  // After a two-flit header only the tail of that link is taken, and the
  // other port leaves that link alone, because bit 20 of a tail is data.
  for (genvar k = 0; k < 4; k++) begin : g_request
    assign request[k] = room && rsp_valid[k] && (locked ? lock[k] : (rsp_flit[k][TAG_PORT_BIT] == HOST_PORT && !other_lock[k]));
  end

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .grant   (rsp_grant)
  );

  always_comb begin
    selected_flit = '0;
    for (int k = 0; k < 4; k++) begin
      selected_flit = selected_flit | ({128{rsp_grant[k]}} & rsp_flit[k]);
    end
  end

  assign selected_length = selected_flit[HDR_LNG_LSB +: 2];
  assign table_read      = locked ? 4'b0000 : rsp_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      lock        <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= |rsp_grant;
      if (|rsp_grant) begin
        lock <= (!locked && selected_length == 2'd2) ? rsp_grant : 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|rsp_grant) begin
      stage_flit   <= selected_flit;
      stage_link   <= {rsp_grant[3] || rsp_grant[2], rsp_grant[3] || rsp_grant[1]};
      stage_header <= !locked;
      stage_last   <= locked || selected_length != 2'd2;
    end
  end

  // ===========================================================================
  // Cycle 6: tag check, host tag restore, release
  // ===========================================================================
  logic         drop_tail;
  logic         accepted;
  logic         deliver;
  logic [127:0] restored_flit;
  logic         queue_ready;

  assign lookup_link    = stage_link;
  assign lookup_index   = stage_flit[HDR_TAG_LSB +: TAG_INDEX_BITS];

  assign accepted       = stage_header ? lookup_in_use : !drop_tail;
  assign deliver        = stage_valid && accepted;
  assign response_error = stage_valid && stage_header && !lookup_in_use;

  assign release_valid  = stage_valid && stage_header && lookup_in_use;
  assign release_link   = stage_link;
  assign release_index  = lookup_index;

  // A discarded header takes its tail with it
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_tail <= 1'b0;
    end else if (stage_valid) begin
      drop_tail <= stage_header && !lookup_in_use && !stage_last;
    end
  end

  // Host tag back, link fields cleared but ERRSTAT
  always_comb begin
    restored_flit = stage_flit;
    if (stage_header) begin
      restored_flit[HDR_TAG_LSB +: HOST_TAG_BITS] = table_host_tag[stage_link];
      restored_flit[63:HDR_REPLAY_BIT]            = '0;
    end
    if (stage_last) begin
      restored_flit[64 + TAIL_RRP_LSB +: 24]      = '0;
      restored_flit[64 + TAIL_CRC_LSB +: 32]      = '0;
    end
  end

  // ===========================================================================
  // Host output
  // ===========================================================================
  // Three slots: the host register and two behind it, enough for the flit in
  // cycle 5 and the one just granted while the host holds host_ready low.
  flit_queue #(
    .WIDTH (128),
    .DEPTH (3)
  ) u_output (
    .clk        (clk),
    .reset      (reset),
    .push_valid (deliver),
    .push_data  (restored_flit),
    .push_ready (queue_ready),
    .pop_valid  (host_valid),
    .pop_data   (host_flit),
    .pop_ready  (host_ready),
    .occupied   (queue_occupied)
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!deliver || queue_ready);
    end
  end

endmodule
