// =============================================================================
// tx_launch.sv : transmit flit register and lane serializer
// =============================================================================

module tx_launch (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [127:0] tx_flit,
  input  logic         tx_load,
  output logic         tx_clk,
  output logic [31:0]  tx_data
);

  // ---------------------------------------------------------------------------
  // Flit register and UI select
  // ---------------------------------------------------------------------------
  // UI 0 goes from tx_flit straight into the rising launch flops at the
  // load edge, so only UI 1 to 3 are held here. UI 1 and UI 3 are held a
  // further cycle because the falling flops take them half a cycle later.
  logic [63:0] upper;
  logic [31:0] rise_bits;
  logic [31:0] fall_bits;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      upper     <= '0;
      fall_bits <= '0;
    end else if (tx_load) begin
      upper     <= tx_flit[127:64];
      fall_bits <= tx_flit[63:32];
    end else begin
      fall_bits <= upper[63:32];
    end
  end

  assign rise_bits = tx_load ? tx_flit[31:0] : upper[31:0];

  // ---------------------------------------------------------------------------
  // Launch cluster
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < 32; l++) begin : lane
    tx_merge u_lane_merge (
      .clk      (core_clk),
      .reset    (core_reset),
      .rise_bit (rise_bits[l]),
      .fall_bit (fall_bits[l]),
      .pin      (tx_data[l])
    );
  end

  tx_merge u_clock_merge (
    .clk      (core_clk),
    .reset    (core_reset),
    .rise_bit (1'b1),
    .fall_bit (1'b0),
    .pin      (tx_clk)
  );

endmodule
