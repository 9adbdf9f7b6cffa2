// =============================================================================
// tag_table.sv : tag table of one link, register file macro wrapper
// =============================================================================

module tag_table (
  input  logic         clk,
  input  logic         test_enable,

  input  logic         write_enable,
  input  logic [6:0]   write_index,
  input  logic [22:0]  write_entry,

  input  logic         read_enable,
  input  logic [6:0]   read_index,
  output logic [10:0]  read_host_tag
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Both macro clocks are gated by their enables, because the macro draws its
  // clock energy on every edge whether or not it is enabled.
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gclk        (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clock)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // Word layout: host port in bit 22, cube 21:17, command 16:11, host tag 10:0.
  logic [63:0] read_word;

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_word),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  ({41'd0, write_entry}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_host_tag = read_word[10:0];

endmodule
