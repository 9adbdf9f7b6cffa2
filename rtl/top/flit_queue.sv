// =============================================================================
// flit_queue.sv : short register queue with a registered ready
// =============================================================================

module flit_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,

  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop_ready,

  output logic [DEPTH-1:0] occupied
);

  // Slot 0 is the head and drives pop_data straight from its flops. Ready is
  // held low in reset, so no transfer is taken before the logic is released.
  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] load_push;
  logic             pop;
  logic             push;

  assign pop        = slot_valid[0] && pop_ready;
  assign push_ready = !slot_valid[DEPTH-1] && !reset;
  assign push       = push_valid && push_ready;
  assign pop_valid  = slot_valid[0];
  assign pop_data   = slot_data[0];
  assign occupied   = slot_valid;

  // Occupancy after the pop, then the free slot the push lands in
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i < DEPTH - 1) begin : g_inner
      assign shifted_valid[i] = pop ? slot_valid[i+1] : slot_valid[i];
    end else begin : g_last
      assign shifted_valid[i] = pop ? 1'b0 : slot_valid[i];
    end

    if (i == 0) begin : g_head
      assign load_push[i] = push && !shifted_valid[i];
    end else begin : g_tail
      assign load_push[i] = push && !shifted_valid[i] && shifted_valid[i-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
      end else begin
        slot_valid[i] <= shifted_valid[i] || load_push[i];
      end
    end

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load_push[i]) begin
          slot_data[i] <= push_data;
        end else if (pop && slot_valid[i+1]) begin
          slot_data[i] <= slot_data[i+1];
        end
      end
    end else begin : g_hold
      always_ff @(posedge clk) begin
        if (load_push[i]) begin
          slot_data[i] <= push_data;
        end
      end
    end
  end

endmodule
