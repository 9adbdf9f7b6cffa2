// =============================================================================
// retry_buffer.sv : retry buffer of one link, RAM macro wrapper
// =============================================================================

module retry_buffer (
  input  logic         clk,
  input  logic         test_enable,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gated_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
