// =============================================================================
// tag_allocator.sv : four pools of 128 tag indices, one per link
// =============================================================================

module tag_allocator (
  input  logic                  clk,
  input  logic                  reset,

  // Requests from the host ports
  input  logic [1:0]            request_valid,
  input  logic [1:0][1:0]       request_link,
  input  logic [1:0][21:0]      request_entry,
  output logic [1:0]            request_grant,
  output logic [1:0][6:0]       request_index,

  // Tag table writes
  output logic [3:0]            table_write,
  output logic [3:0][6:0]       table_index,
  output logic [3:0][22:0]      table_entry,

  // Releases from the response paths
  input  logic [1:0]            release_valid,
  input  logic [1:0][1:0]       release_link,
  input  logic [1:0][6:0]       release_index,

  // In-use lookups from the response paths
  input  logic [1:0][1:0]       lookup_link,
  input  logic [1:0][6:0]       lookup_index,
  output logic [1:0]            lookup_in_use
);

  logic [3:0][127:0] free;
  logic [3:0]        offer_valid;
  logic [3:0][6:0]   offer_index;
  logic [3:0][1:0]   grant;

  for (genvar k = 0; k < 4; k++) begin : g_pool

    // -------------------------------------------------------------------------
    // Port arbitration
    // -------------------------------------------------------------------------
    logic [1:0] request;

    for (genvar h = 0; h < 2; h++) begin : g_request
      assign request[h] = request_valid[h] && request_link[h] == k && offer_valid[k];
    end

    round_robin_arbiter #(
      .WIDTH (2)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .grant   (grant[k])
    );

    assign table_write[k] = |grant[k];
    assign table_index[k] = offer_index[k];
    assign table_entry[k] = grant[k][1] ? {1'b1, request_entry[1]} : {1'b0, request_entry[0]};

    // -------------------------------------------------------------------------
    // Lowest free index
    // -------------------------------------------------------------------------
    // The offered index is taken out of the free map when it is fetched, so
    // the search runs on flops alone. The prefix OR is written as a log tree.
    logic [127:0] below;
    logic [127:0] pick;
    logic [6:0]   pick_index;
    logic         fetch;

    always_comb begin
      below = {free[k][126:0], 1'b0};
      for (int step = 1; step < 128; step = step * 2) begin
        below = below | (below << step);
      end
    end

    assign pick  = free[k] & ~below;
    assign fetch = table_write[k] || !offer_valid[k];

    always_comb begin
      pick_index = '0;
      for (int i = 0; i < 128; i++) begin
        if (pick[i]) begin
          pick_index = pick_index | 7'(i);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Release
    // -------------------------------------------------------------------------
    // Each link shows one flit a cycle to one port, so at most one port
    // releases a given link's index in a cycle.
    logic [1:0]   release_hit;
    logic [6:0]   free_index;
    logic [127:0] free_onehot;

    for (genvar h = 0; h < 2; h++) begin : g_release
      assign release_hit[h] = release_valid[h] && release_link[h] == k;
    end

    assign free_index  = release_hit[1] ? release_index[1] : release_index[0];
    assign free_onehot = (|release_hit) ? (128'd1 << free_index) : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        free[k]        <= '1;
        offer_valid[k] <= 1'b0;
        offer_index[k] <= '0;
      end else begin
        if (fetch) begin
          free[k]        <= (free[k] & ~pick) | free_onehot;
          offer_valid[k] <= |free[k];
          offer_index[k] <= pick_index;
        end else begin
          free[k]        <= free[k] | free_onehot;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (release_hit != 2'b11);
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Grants to the host ports
  // ---------------------------------------------------------------------------
  for (genvar h = 0; h < 2; h++) begin : g_port
    assign request_grant[h] = grant[0][h] || grant[1][h] || grant[2][h] || grant[3][h];
    assign request_index[h] = offer_index[request_link[h]];
  end

  // ---------------------------------------------------------------------------
  // In-use lookup
  // ---------------------------------------------------------------------------
  // An index is in use when it is neither free nor the one on offer.
  for (genvar h = 0; h < 2; h++) begin : g_lookup
    logic offered;

    assign offered          = offer_valid[lookup_link[h]] && offer_index[lookup_link[h]] == lookup_index[h];
    assign lookup_in_use[h] = !free[lookup_link[h]][lookup_index[h]] && !offered;
  end

endmodule
