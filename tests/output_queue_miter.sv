// =============================================================================
// output_queue_miter.sv : response_path against its output-queue mutant
// =============================================================================

module output_queue_miter (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [3:0]            rsp_valid,
  input  logic [3:0][127:0]     rsp_flit,
  input  logic [3:0]            other_lock,
  input  logic [3:0][10:0]      table_host_tag,
  input  logic                  lookup_in_use,
  input  logic                  host_ready
);

  // ---------------------------------------------------------------------------
  // Both designs on shared inputs
  // ---------------------------------------------------------------------------
  logic [3:0]   a_rsp_grant, b_rsp_grant;
  logic [3:0]   a_lock, b_lock;
  logic [3:0]   a_table_read, b_table_read;
  logic [1:0]   a_lookup_link, b_lookup_link;
  logic [6:0]   a_lookup_index, b_lookup_index;
  logic         a_release_valid, b_release_valid;
  logic [1:0]   a_release_link, b_release_link;
  logic [6:0]   a_release_index, b_release_index;
  logic         a_host_valid, b_host_valid;
  logic [127:0] a_host_flit, b_host_flit;
  logic         a_response_error, b_response_error;

  response_path u_a (
    .clk, .reset, .rsp_valid, .rsp_flit, .rsp_grant (a_rsp_grant),
    .lock (a_lock), .other_lock, .table_read (a_table_read), .table_host_tag,
    .lookup_link (a_lookup_link), .lookup_index (a_lookup_index), .lookup_in_use,
    .release_valid (a_release_valid), .release_link (a_release_link),
    .release_index (a_release_index),
    .host_valid (a_host_valid), .host_flit (a_host_flit), .host_ready,
    .response_error (a_response_error)
  );

  response_path_mutant u_b (
    .clk, .reset, .rsp_valid, .rsp_flit, .rsp_grant (b_rsp_grant),
    .lock (b_lock), .other_lock, .table_read (b_table_read), .table_host_tag,
    .lookup_link (b_lookup_link), .lookup_index (b_lookup_index), .lookup_in_use,
    .release_valid (b_release_valid), .release_link (b_release_link),
    .release_index (b_release_index),
    .host_valid (b_host_valid), .host_flit (b_host_flit), .host_ready,
    .response_error (b_response_error)
  );

  // ---------------------------------------------------------------------------
  // Registers that must match
  // ---------------------------------------------------------------------------
  logic       same_state;
  logic [2:0] occupied;

  assign occupied = u_a.u_output.slot_valid;

  assign same_state =
       u_a.u_arbiter.priority_mask == u_b.u_arbiter.priority_mask
    && u_a.lock                    == u_b.lock
    && u_a.stage_valid             == u_b.stage_valid
    && u_a.stage_flit              == u_b.stage_flit
    && u_a.stage_link              == u_b.stage_link
    && u_a.stage_header            == u_b.stage_header
    && u_a.stage_last              == u_b.stage_last
    && u_a.drop_tail               == u_b.drop_tail
    && u_a.u_output.slot_valid     == u_b.u_output.slot_valid;

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------
  // The queue's slots may differ only where they are empty, and an empty head
  // reaches host_flit only while host_valid is low. Every register starts at
  // zero and no reset is assumed.
  always_comb begin
    outputs_match : assert (
         a_rsp_grant == b_rsp_grant && a_lock == b_lock && a_table_read == b_table_read
      && a_lookup_link == b_lookup_link && a_lookup_index == b_lookup_index
      && a_release_valid == b_release_valid && a_release_link == b_release_link
      && a_release_index == b_release_index && a_host_valid == b_host_valid
      && a_response_error == b_response_error);

    flit_match : assert (!a_host_valid || a_host_flit == b_host_flit);

    state_match : assert (same_state);

    slots_in_order : assert ((!occupied[1] || occupied[0]) && (!occupied[2] || occupied[1]));

    room_for_stage : assert (!(u_a.stage_valid && occupied[2]));

    slot_match : assert (
         (!occupied[0] || u_a.u_output.slot_data[0] == u_b.u_output.slot_data[0])
      && (!occupied[1] || u_a.u_output.slot_data[1] == u_b.u_output.slot_data[1])
      && (!occupied[2] || u_a.u_output.slot_data[2] == u_b.u_output.slot_data[2]));
  end

endmodule
