// =============================================================================
// round_robin_arbiter.sv : round-robin arbiter with one-hot grant
// =============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // Bits above the last grant have priority
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] next_mask;
  logic             masked_found;
  logic             plain_found;
  logic             above;

  assign masked_request = request & priority_mask;

  // Lowest request at or above the pointer, else lowest overall
  always_comb begin
    masked_grant = '0;
    plain_grant  = '0;
    masked_found = 1'b0;
    plain_found  = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if (masked_request[i] && !masked_found) begin
        masked_grant[i] = 1'b1;
        masked_found    = 1'b1;
      end
      if (request[i] && !plain_found) begin
        plain_grant[i] = 1'b1;
        plain_found    = 1'b1;
      end
    end
  end

  assign grant = masked_found ? masked_grant : plain_grant;

  // Pointer update
  always_comb begin
    above = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      next_mask[i] = above;
      above        = above | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (|request) begin
      priority_mask <= next_mask;
    end
  end

endmodule
