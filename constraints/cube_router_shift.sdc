# =============================================================================
# cube_router_shift.sdc : top-level constraints, scan shift mode
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# -----------------------------------------------------------------------------
# scan_clk
# -----------------------------------------------------------------------------
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# -----------------------------------------------------------------------------
# Uncertainty and derates
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their arcs carry 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# Each partition is one lumped arc from its pins to its flops, with no view
# of the cells inside, so its arcs carry 10% like a typical-only view.
set partitions [get_cells {u_link0 u_link1 u_link2 u_link3}]
set_timing_derate -early 0.90 -cell_delay $partitions
set_timing_derate -late  1.10 -cell_delay $partitions

# =============================================================================
# Mode
# =============================================================================
# Shift mode: scan_clk drives every clock root and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]   ;# the chains shift

# The tester holds the functional clocks low while the chains shift.
set_case_analysis 0 [get_ports {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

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
# Ports (scan_clk)
# =============================================================================
# The tester drives and samples every port on scan_clk, with 30% of the
# period on each side of the block. It applies each input at least 1 ns
# after the edge, so the pins' first flops need no hold delay against the
# top's whole clock insertion.
set tester_delay [expr {0.3 * $scan_period}]
set tester_hold  1000
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*] rx_data*
                            host*_req_valid host*_req_flit[*] host*_rsp_ready
                            csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$scan -max $tester_delay $scan_inputs
set_input_delay {*}$scan -min $tester_hold  $scan_inputs

set_output_delay {*}$scan -max $tester_delay [all_outputs]
set_output_delay {*}$scan -min 0             [all_outputs]

# -----------------------------------------------------------------------------
# Link outputs
# -----------------------------------------------------------------------------
# The partitions' timing views are written in functional mode and have no arc
# from scan_clk, so their link outputs get no clocked arrival here. The
# tester does not sample them during shift, and the partition's own shift
# constraints time them up to its pins, so only the wire from each partition
# pin to its port is bounded, to one scan_clk period with the tester's delay
# taken off.
foreach link {0 1 2 3} {
    set_max_delay $scan_period -ignore_clock_latency \
        -from [get_pins "u_link$link/tx_clk"] -to [get_ports "tx_clk$link"]
    set_max_delay $scan_period -ignore_clock_latency \
        -from [get_pins "u_link$link/tx_data\[*\]"] -to [get_ports "tx_data$link\[*\]"]
}

# =============================================================================
# Resets
# =============================================================================
# The reset pins are asynchronous and still clear the first flops of their
# reset synchronizers during shift, so each is bounded to one scan_clk period.
set_max_delay $scan_period -ignore_clock_latency \
    -from [get_ports {core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
