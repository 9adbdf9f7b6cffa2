# =============================================================================
# view_helper.sdc : constraints that still lean on the sign-off helper
# =============================================================================
create_clock -name clk -period 1000 [get_ports clk]

source sdc_helper.tcl

set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock clk 100 [get_ports y_missing]
