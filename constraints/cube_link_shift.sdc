# =============================================================================
# cube_link_shift.sdc : partition constraints, scan shift mode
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

# =============================================================================
# Mode
# =============================================================================
# Shift mode: scan_clk drives every clock root and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]   ;# the chains shift

# The tester holds the functional clocks low while the chains shift.
set_case_analysis 0 [get_ports {core_clk rx_clk}]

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
# period on each side of the block.
set tester_delay [expr {0.3 * $scan_period}]
set scan [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*] rx_data[*] req_valid req_flit[*]
                            rsp_ready rb_rdata[*] reg_req reg_write
                            reg_addr[*] reg_wdata[*] core_reset}]
set_input_delay {*}$scan -max $tester_delay $scan_inputs
set_input_delay {*}$scan -min 0             $scan_inputs

set_output_delay {*}$scan -max $tester_delay [all_outputs]
set_output_delay {*}$scan -min 0             [all_outputs]

# =============================================================================
# Resets
# =============================================================================
# rx_rst_n is asynchronous and still clears the first flops of its reset
# synchronizers during shift, so it is bounded to one scan_clk period.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rx_rst_n]
