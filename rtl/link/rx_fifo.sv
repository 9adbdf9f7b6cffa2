// =============================================================================
// rx_fifo.sv : receive FIFO from rx_clk to core_clk
// =============================================================================

module rx_fifo (
  input  logic         scan_mode,

  // ---------------------------------------------------------------------------
  // Write side, rx_clk
  // ---------------------------------------------------------------------------
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  output logic         rx_reset,
  input  logic [127:0] write_flit,
  input  logic         write_enable,

  // ---------------------------------------------------------------------------
  // Read side, core_clk
  // ---------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         rx_in_reset,
  output logic         fifo_valid,
  output logic [127:0] fifo_flit,
  output logic [3:0]   fifo_count,
  input  logic         fifo_pop
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Both pointers must be zero whenever either side leaves reset. The write
  // pointer is therefore cleared only by a request from the read side, which
  // is in reset before the request leaves it, and the read side stays in
  // reset until it has seen the write side clear and release.
  logic pin_reset_rx;
  logic pin_reset_core;
  logic clear_request;
  logic write_reset;
  logic write_reset_core;
  logic clear_waiting;
  logic read_reset;

  reset_sync u_pin_reset_rx (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n),
    .test_mode   (scan_mode),
    .reset       (pin_reset_rx),
    .reset_early ()
  );

  reset_sync u_pin_reset_core (
    .clk         (core_clk),
    .rst_n       (rx_rst_n),
    .test_mode   (scan_mode),
    .reset       (pin_reset_core),
    .reset_early ()
  );

  always_ff @(posedge core_clk) begin
    clear_request <= core_reset | pin_reset_core;
  end

  reset_sync u_write_reset (
    .clk         (rx_clk),
    .rst_n       (~clear_request),
    .test_mode   (scan_mode),
    .reset       (write_reset),
    .reset_early ()
  );

  reset_sync u_write_reset_core (
    .clk         (core_clk),
    .rst_n       (~write_reset),
    .test_mode   (scan_mode),
    .reset       (write_reset_core),
    .reset_early ()
  );

  always_ff @(posedge core_clk) begin
    if (core_reset || pin_reset_core) begin
      clear_waiting <= 1'b1;
    end else if (write_reset_core) begin
      clear_waiting <= 1'b0;
    end
  end

  assign rx_reset    = pin_reset_rx | write_reset;
  assign read_reset  = core_reset | pin_reset_core | clear_waiting | write_reset_core;
  assign rx_in_reset = read_reset;

  // ===========================================================================
  // Write side
  // ===========================================================================
  logic [127:0] entry [8];
  logic [3:0]   write_pointer;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_rx;
  logic         full;
  logic         write_taken;

  cdc_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  // A flit that finds the FIFO full is dropped, and the link layer sees it
  // as a CRC or sequence error.
  assign full        = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write_taken = write_enable & ~full;
  assign write_next  = write_pointer + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_taken) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_taken) begin
      entry[write_pointer[2:0]] <= write_flit;
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================
  logic [3:0] read_pointer;
  logic [3:0] read_next;
  logic [3:0] write_gray_core;
  logic [3:0] write_count;

  cdc_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign write_count = gray_to_binary(write_gray_core) - read_pointer;
  assign read_next   = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fifo_pop && fifo_valid) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  assign fifo_count = read_reset ? 4'd0 : write_count;
  assign fifo_valid = fifo_count != 4'd0;
  assign fifo_flit  = entry[read_pointer[2:0]];

  // The count is judged only after the read side has been held in reset for
  // 15 clocks in a row, long enough for the clear to pass the synchronizers
  // to the write side and back. From a random start the pointers, the
  // synchronizer stages and the reset flags hold any value until then, and a
  // reset of a clock or two can come from those stages alone: a gate-level
  // run from a random start failed here at the first clock edges. Nothing
  // but the check reads these registers.
  logic [3:0] read_reset_cycles = 4'd0;
  logic       read_reset_seen   = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!read_reset) begin
      read_reset_cycles <= 4'd0;
    end else if (read_reset_cycles != 4'd15) begin
      read_reset_cycles <= read_reset_cycles + 4'd1;
    end
    if (read_reset_cycles == 4'd15) begin
      read_reset_seen <= 1'b1;
    end
    if (read_reset_seen && !read_reset) begin
      assert (write_count <= 4'd8);
    end
  end

endmodule
