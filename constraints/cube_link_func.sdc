# =============================================================================
# cube_link_func.sdc : partition constraints, functional mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
set core_period 937.5
create_clock -name core_clk -period $core_period [get_ports core_clk]

# -----------------------------------------------------------------------------
# rx_clk
# -----------------------------------------------------------------------------
# The cube's forwarded clock may run 100 ppm fast.
set rx_period 937.4
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# -----------------------------------------------------------------------------
# tx_clk
# -----------------------------------------------------------------------------
# tx_clk is core_clk forwarded through its own launch flops and merge cell.
# Its rising flops only ever raise the pin and its falling flops only lower
# it, so each edge is tied to the core_clk edge that makes it. Without the
# edges the timer may build one tx_clk edge from the other core_clk edge,
# and then credits none of the tree that the lanes share with it.
create_generated_clock -name tx_clk -source [get_ports core_clk] -edges {1 2 3} \
    [get_ports tx_clk]

# -----------------------------------------------------------------------------
# Uncertainty and derates
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# =============================================================================
# Mode
# =============================================================================
# Functional mode: the clock muxes pass core_clk and rx_clk, and the chains
# hold, so the test inputs stay at 0.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]   ;# chains hold in this mode

# =============================================================================
# Port environment
# =============================================================================
# Set PORT_DRIVERS=0 in the environment to write the timing views without the
# drivers, because write_timing_model counts a driver into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# South ports (core_clk)
# =============================================================================
# Every south port is registered at its far end in the top. The partition
# keeps 40% of the period and the top's wires and registers take 60%.
set south_delay [expr {0.6 * $core_period}]
set core [at_mean_arrival core_clk]

set south_inputs [get_ports {req_valid req_flit[*] rsp_ready rb_rdata[*]
                             reg_req reg_write reg_addr[*] reg_wdata[*]
                             core_reset}]
set_input_delay {*}$core -max $south_delay $south_inputs
set_input_delay {*}$core -min 0            $south_inputs

set south_outputs [get_ports {req_ready rsp_valid rsp_flit[*]
                              rb_ce rb_we rb_addr[*] rb_wdata[*]
                              reg_ack reg_rdata[*]}]
set_output_delay {*}$core -max $south_delay $south_outputs
set_output_delay {*}$core -min 0            $south_outputs

# =============================================================================
# Receive lanes (rx_clk)
# =============================================================================
# Center-aligned: each lane is valid from 200 ps before to 200 ps after every
# rx_clk edge at the pins. The delays count from the edge at the rx_clk pin
# rather than from the mean tree arrival, so the check covers the tree and
# each lane's path from its pin to the capture flops.
set rx_lanes [get_ports {rx_data[*]}]
set rx_pin   [list -clock rx_clk -reference_pin [get_ports rx_clk]]
set_input_delay {*}$rx_pin -max 268.7                        $rx_lanes
set_input_delay {*}$rx_pin -min 200.0                        $rx_lanes
set_input_delay {*}$rx_pin -max 268.7 -clock_fall -add_delay $rx_lanes
set_input_delay {*}$rx_pin -min 200.0 -clock_fall -add_delay $rx_lanes

# -----------------------------------------------------------------------------
# Receive FIFO and deskew control
# -----------------------------------------------------------------------------
# rx_clk and core_clk are asynchronous, and every path between them is a
# synchronized crossing (FIFO Gray pointers and words, deskew toggles, static
# slips, carried resets). Each is bounded to one rx_clk period, so the bits of
# a Gray pointer and the words that it announces land within one cycle of each
# other, and has no hold check.
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk]   -to [get_clocks core_clk]
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]   ;# read pointer and toggles back
set_false_path -hold -from [get_clocks rx_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]   ;# no hold across the crossing

# =============================================================================
# Transmit lanes (tx_clk)
# =============================================================================
# Edge-aligned: every lane stays within 35 ps of the tx_clk edge at the pins.
set tx_lanes [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -max -35                        $tx_lanes
set_output_delay -clock tx_clk -min  35                        $tx_lanes
set_output_delay -clock tx_clk -max -35 -clock_fall -add_delay $tx_lanes
set_output_delay -clock tx_clk -min  35 -clock_fall -add_delay $tx_lanes

# Each UI is compared with the tx_clk edge that leaves with it, which is
# launched by the same core_clk edge, and not with the next one.
set_multicycle_path -setup  0 -to $tx_lanes
set_multicycle_path -hold  -1 -to $tx_lanes   ;# hold against that same edge

# A lane changes only on the edge of the flop that launched it, so a UI
# launched on a rising edge is never compared with a falling tx_clk edge,
# nor the reverse.
set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_clk]
set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_clk]   ;# and the reverse pairing

# =============================================================================
# Resets
# =============================================================================
# rx_rst_n is asynchronous at its pin and reaches only reset synchronizers on
# both sides of the FIFO, so it is bounded to one rx_clk period.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]   ;# asynchronous pin, bounded

# =============================================================================
# Test
# =============================================================================
# The chains hold in this mode, so the chain ends carry no data. They are
# timed on core_clk rather than cut, so that every netlist from synthesis on
# has them constrained, with 50 ps outside: nearly the whole period is left
# to the wire between the west-edge pins and the farthest partition.
set scan_delay   50

# Chain 3 runs on the rx_clk tree, the others on the core_clk tree, so each
# chain end is timed on the clock of the flops it meets.
set rx [at_mean_arrival rx_clk]
set_input_delay  {*}$core -max $scan_delay [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core -min 0           [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0           [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$rx   -max $scan_delay [get_ports {scan_in[3]}]
set_input_delay  {*}$rx   -min 0           [get_ports {scan_in[3]}]
set_output_delay {*}$rx   -max $scan_delay [get_ports {scan_out[3]}]
set_output_delay {*}$rx   -min 0           [get_ports {scan_out[3]}]
