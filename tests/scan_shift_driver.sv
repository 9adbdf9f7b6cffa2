// =============================================================================
// scan_shift_driver.sv : scan clock, stimulus and response file for a shift
// =============================================================================

`timescale 1ps/1fs

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD     = 10000.0;
  localparam int  MAX_CYCLES = 8192;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_path;
  string             response_path;
  int                cycles;
  int                response;

  // scan_in moves a quarter period after the rising edge, so it is steady at
  // both edges. scan_out is read an eighth of a period before the next one.
  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("response=%s", response_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: +stimulus, +response and +cycles are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift: cannot write %s", response_path);
    end

    // The first cycle has no rising edge, so every flop starts unknown.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        scan_clk = 1'b1;
      end
      #(PERIOD / 4.0);
      scan_in = stimulus[cycle];
      #(PERIOD / 4.0);
      scan_clk = 1'b0;
      #(PERIOD * 3.0 / 8.0);
      $fwrite(response, "%b\n", scan_out);
      #(PERIOD / 8.0);
    end
    $fclose(response);
    $finish;
  end

endmodule
