// =============================================================================
// request_xbar.sv : request crossbar from two host ports to four links
// =============================================================================

module request_xbar (
  input  logic                  clk,
  input  logic                  reset,

  // Host ports
  input  logic [1:0]            port_valid,
  input  logic [1:0][127:0]     port_flit,
  input  logic [1:0][1:0]       port_link,
  input  logic [1:0]            port_two_flit,
  output logic [1:0]            port_take,

  // Links
  output logic [3:0]            link_valid,
  output logic [3:0][127:0]     link_flit,
  input  logic [3:0]            link_ready
);

  logic [3:0][1:0] grant;

  for (genvar k = 0; k < 4; k++) begin : g_link

    // -------------------------------------------------------------------------
    // Packet lock
    // -------------------------------------------------------------------------
    // After a two-flit header the link takes only that port's next flit.
    logic       locked;
    logic       lock_port;
    logic       room;
    logic [1:0] request;

    for (genvar h = 0; h < 2; h++) begin : g_request
      assign request[h] = port_valid[h] && port_link[h] == k && room && (!locked || lock_port == h);
    end

    round_robin_arbiter #(
      .WIDTH (2)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .grant   (grant[k])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        locked    <= 1'b0;
        lock_port <= 1'b0;
      end else if (|grant[k]) begin
        locked    <= !locked && port_two_flit[grant[k][1]];
        lock_port <= grant[k][1];
      end
    end

    // -------------------------------------------------------------------------
    // Link-side registers
    // -------------------------------------------------------------------------
    // Two slots, so that room is a flop at the far end of the crossbar and the
    // link still takes a flit every cycle.
    logic [127:0] selected_flit;

    assign selected_flit = grant[k][1] ? port_flit[1] : port_flit[0];

    flit_queue #(
      .WIDTH (128),
      .DEPTH (2)
    ) u_output (
      .clk        (clk),
      .reset      (reset),
      .push_valid (|grant[k]),
      .push_data  (selected_flit),
      .push_ready (room),
      .pop_valid  (link_valid[k]),
      .pop_data   (link_flit[k]),
      .pop_ready  (link_ready[k]),
      .occupied   ()
    );

  end

  // ---------------------------------------------------------------------------
  // Takes
  // ---------------------------------------------------------------------------
  for (genvar h = 0; h < 2; h++) begin : g_take
    assign port_take[h] = grant[0][h] || grant[1][h] || grant[2][h] || grant[3][h];
  end

endmodule
