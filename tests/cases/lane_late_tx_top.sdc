# =============================================================================
# lane_late_tx_top.sdc : link window constraints for lane_late_tx_top.v
# =============================================================================

set links {0 1}

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 937.5 [get_ports core_clk]
foreach link $links {
    create_clock -name rx_clk$link -period 937.4 [get_ports rx_clk$link]

    # Each tx_clk edge is made by the core_clk edge of the same sense.
    create_generated_clock -name tx_clk$link -source [get_ports core_clk] -edges {1 2 3} \
        [get_ports tx_clk$link]
}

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
# Links (rx_clk0, rx_clk1, tx_clk0, tx_clk1)
# =============================================================================
foreach link $links {

    # Receive lanes
    set rx_lanes [get_ports "rx_data${link}\[*\]"]
    set rx_pin   [list -clock rx_clk$link -reference_pin [get_ports rx_clk$link]]
    set_input_delay {*}$rx_pin -max 268.7                        $rx_lanes
    set_input_delay {*}$rx_pin -min 200.0                        $rx_lanes
    set_input_delay {*}$rx_pin -max 268.7 -clock_fall -add_delay $rx_lanes
    set_input_delay {*}$rx_pin -min 200.0 -clock_fall -add_delay $rx_lanes

    # Transmit lanes
    set tx_lanes [get_ports "tx_data${link}\[*\]"]
    set_output_delay -clock tx_clk$link -max -35                        $tx_lanes
    set_output_delay -clock tx_clk$link -min  35                        $tx_lanes
    set_output_delay -clock tx_clk$link -max -35 -clock_fall -add_delay $tx_lanes
    set_output_delay -clock tx_clk$link -min  35 -clock_fall -add_delay $tx_lanes

    # Each UI is compared with the tx_clk edge launched by the same core_clk edge.
    set_multicycle_path -setup  0 -to $tx_lanes
    set_multicycle_path -hold  -1 -to $tx_lanes   ;# hold against that same edge

    # A lane launched on one core_clk edge never meets the other tx_clk edge.
    set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_clk$link]
    set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_clk$link]   ;# and the reverse pairing
}
