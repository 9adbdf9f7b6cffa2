// =============================================================================
// reset_sync.sv : reset synchronizer, synchronous assert and release
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_early
);

  logic [1:0] release_async;
  logic [1:0] release_sync;

  // Asynchronous clear stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_async <= 2'b00;
    end else begin
      release_async <= {release_async[0], 1'b1};
    end
  end

  // The clear reaches this stage at any time, so assertion is resynchronized
  // too. Logic behind it uses reset synchronously.
  always_ff @(posedge clk) begin
    release_sync <= {release_sync[0], release_async[1]};
  end

  assign reset = ~release_sync[1] & ~test_mode;

  // Asserted as the pin falls, for a decision on the next edge that must not
  // miss a reset that began before it
  assign reset_early = ~release_async[1] & ~test_mode;

endmodule
