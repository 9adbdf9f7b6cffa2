# =============================================================================
# clock_late_leaf.sdc : clocks for clock_late_leaf.v
# =============================================================================

create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name rx_clk0  -period 937.4 [get_ports rx_clk0]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
