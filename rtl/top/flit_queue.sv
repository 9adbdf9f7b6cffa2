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
  logic             pop;
  logic             push;

  assign pop        = slot_valid[0] && pop_ready;
  assign push_ready = !slot_valid[DEPTH-1] && !reset;
  assign push       = push_valid && push_ready;
  assign pop_valid  = slot_valid[0];
  assign pop_data   = slot_data[0];
  assign occupied   = slot_valid;

  // Each slot's next state is formed both with and without a pop, and the pop
  // chooses between them last. pop_ready is the latest input wherever the
  // queue is used, and it then passes one mux on its way to every flop.
  logic [DEPTH-1:0] valid_if_held;
  logic [DEPTH-1:0] valid_if_popped;
  logic [DEPTH-1:0] load_if_held;
  logic [DEPTH-1:0] load_if_popped;
  logic [WIDTH-1:0] data_if_held   [DEPTH];
  logic [WIDTH-1:0] data_if_popped [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign valid_if_held[i] = slot_valid[i];

    if (i < DEPTH - 1) begin : g_inner
      assign valid_if_popped[i] = slot_valid[i+1];
    end else begin : g_last
      assign valid_if_popped[i] = 1'b0;
    end

    // A push lands in the first free slot
    if (i == 0) begin : g_head
      assign load_if_held[i]   = push && !valid_if_held[i];
      assign load_if_popped[i] = push && !valid_if_popped[i];
    end else begin : g_tail
      assign load_if_held[i]   = push && !valid_if_held[i] && valid_if_held[i-1];
      assign load_if_popped[i] = push && !valid_if_popped[i] && valid_if_popped[i-1];
    end

    assign data_if_held[i] = load_if_held[i] ? push_data : slot_data[i];

    if (i < DEPTH - 1) begin : g_shift
      assign data_if_popped[i] = load_if_popped[i] ? push_data :
                                 slot_valid[i+1]   ? slot_data[i+1] : slot_data[i];
    end else begin : g_hold
      assign data_if_popped[i] = load_if_popped[i] ? push_data : slot_data[i];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
      end else if (pop) begin
        slot_valid[i] <= valid_if_popped[i] || load_if_popped[i];
      end else begin
        slot_valid[i] <= valid_if_held[i] || load_if_held[i];
      end
    end

    always_ff @(posedge clk) begin
      slot_data[i] <= pop ? data_if_popped[i] : data_if_held[i];
    end
  end

endmodule
