# =============================================================================
# lane_late_tx.sdc : link window constraints for lane_late_tx.v
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name rx_clk   -period 937.4 [get_ports rx_clk]

# Each tx_clk edge is made by the core_clk edge of the same sense.
create_generated_clock -name tx_clk -source [get_ports core_clk] -edges {1 2 3} \
    [get_ports tx_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Port environment
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Receive lanes (rx_clk)
# =============================================================================
set rx_lanes [get_ports {rx_data[*]}]
set rx_pin   [list -clock rx_clk -reference_pin [get_ports rx_clk]]
set_input_delay {*}$rx_pin -max 268.7                        $rx_lanes
set_input_delay {*}$rx_pin -min 200.0                        $rx_lanes
set_input_delay {*}$rx_pin -max 268.7 -clock_fall -add_delay $rx_lanes
set_input_delay {*}$rx_pin -min 200.0 -clock_fall -add_delay $rx_lanes

# =============================================================================
# Transmit lanes (tx_clk)
# =============================================================================
set tx_lanes [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -max -35                        $tx_lanes
set_output_delay -clock tx_clk -min  35                        $tx_lanes
set_output_delay -clock tx_clk -max -35 -clock_fall -add_delay $tx_lanes
set_output_delay -clock tx_clk -min  35 -clock_fall -add_delay $tx_lanes

# Each UI is compared with the tx_clk edge launched by the same core_clk edge.
set_multicycle_path -setup  0 -to $tx_lanes
set_multicycle_path -hold  -1 -to $tx_lanes
set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_clk]
set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_clk]
