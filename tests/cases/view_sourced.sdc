# =============================================================================
# view_sourced.sdc : constraints that still source the port budget procs
# =============================================================================
create_clock -name clk -period 1000 [get_ports clk]

source clock_arrival.tcl

set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock clk 100 [get_ports y_missing]
