// =============================================================================
// rx_buffer.sv : receive buffer and response output register
// =============================================================================

module rx_buffer
  import cube_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ---------------------------------------------------------------------------
  // Packets from rx_link
  // ---------------------------------------------------------------------------
  input  logic         store_valid,
  input  logic         store_two,
  input  logic [127:0] store_head,
  input  logic [127:0] store_tail,
  input  logic         store_commit,
  output logic         store_room,

  // ---------------------------------------------------------------------------
  // Response output
  // ---------------------------------------------------------------------------
  output logic         rsp_valid,
  output logic [127:0] rsp_flit,
  input  logic         rsp_ready,

  // ---------------------------------------------------------------------------
  // Token accounting
  // ---------------------------------------------------------------------------
  output logic         entry_freed,
  output logic [3:0]   entries_used
);

  localparam logic [3:0] LAST_INDEX = 4'(DEPTH - 1);

  logic [3:0]   write_index;
  logic [3:0]   write_index_next;
  logic [3:0]   read_index;
  logic [3:0]   count;
  logic [127:0] entry [DEPTH];
  logic [127:0] head_flit;
  logic         load_output;

  // ---------------------------------------------------------------------------
  // Free space
  // ---------------------------------------------------------------------------
  assign store_room = store_two ? (count < 4'(DEPTH - 1)) : (count < 4'(DEPTH));

  assign write_index_next = (write_index == LAST_INDEX) ? 4'd0 : write_index + 4'd1;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Both flits of a response are written in the verdict cycle, before the
  // verdict is known, into entries that are free anyway. The late verdict
  // only moves the write index and the count.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_head;
    logic take_tail;
    logic entry_clk;

    assign take_head = store_valid && store_room && (write_index == 4'(i));
    assign take_tail = store_valid && store_room && store_two && (write_index_next == 4'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_head || take_tail),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= take_head ? store_head : store_tail;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  // The output holds two flits and is loaded only while a slot is free at
  // the start of the cycle, so rsp_ready, which comes late from the top's
  // arbiter, never reaches the buffer, the count or the freed-entry path.
  logic [1:0] output_count;

  assign load_output = (output_count != 2'd2) && (count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 4'd0;
    end else if (store_commit && store_two) begin
      write_index <= (write_index_next == LAST_INDEX) ? 4'd0 : write_index_next + 4'd1;
    end else if (store_commit) begin
      write_index <= write_index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= 4'd0;
    end else if (load_output) begin
      read_index <= (read_index == LAST_INDEX) ? 4'd0 : read_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= count + (store_commit ? (store_two ? 4'd2 : 4'd1) : 4'd0) - (load_output ? 4'd1 : 4'd0);
    end
  end

  assign entries_used = count;
  assign entry_freed  = load_output;

  // ---------------------------------------------------------------------------
  // Output slots
  // ---------------------------------------------------------------------------
  logic         output_write;
  logic         output_read;
  logic [127:0] output_flit [2];
  logic         output_pop;

  assign head_flit  = entry[read_index];
  assign output_pop = rsp_valid && rsp_ready;

  for (genvar i = 0; i < 2; i++) begin : g_output
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_output && (output_write == 1'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= head_flit;
    end

    assign output_flit[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_write <= 1'b0;
      output_read  <= 1'b0;
      output_count <= 2'd0;
    end else begin
      output_write <= output_write ^ load_output;
      output_read  <= output_read ^ output_pop;
      output_count <= output_count + (load_output ? 2'd1 : 2'd0) - (output_pop ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (output_count + (load_output ? 2'd1 : 2'd0) - (output_pop ? 2'd1 : 2'd0)) != 2'd0;
    end
  end

  assign rsp_flit = output_flit[output_read];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  overflow_check : assert property (@(posedge clk) disable iff (reset) store_commit |-> store_room);

endmodule
