// =============================================================================
// icg_model.sv : ASAP7 clock gate cell for formal runs
// =============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_level;

  always_latch begin
    if (!CLK) begin
      open_level = ENA | SE;
    end
  end

  assign GCLK = CLK & open_level;

endmodule
