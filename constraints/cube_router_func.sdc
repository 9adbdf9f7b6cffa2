# =============================================================================
# cube_router_func.sdc : top-level constraints, functional mode
# =============================================================================

set links {0 1 2 3}

# =============================================================================
# Clocks
# =============================================================================

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
set core_period 937.5
create_clock -name core_clk -period $core_period [get_ports core_clk]

# -----------------------------------------------------------------------------
# rx_clk0 to rx_clk3
# -----------------------------------------------------------------------------
# Each cube's forwarded clock may run 100 ppm fast.
set rx_period 937.4
foreach link $links {
    create_clock -name rx_clk$link -period $rx_period [get_ports rx_clk$link]
}

# -----------------------------------------------------------------------------
# tx_clk0 to tx_clk3
# -----------------------------------------------------------------------------
# Each tx_clk is core_clk forwarded through its partition's launch flops and
# merge cell. Its rising flops only ever raise the pin and its falling flops
# only lower it, so each edge is tied to the core_clk edge that makes it, and
# the tree shared with the lanes is credited.
foreach link $links {
    create_generated_clock -name tx_clk$link -source [get_ports core_clk] \
        -edges {1 2 3} [get_ports tx_clk$link]
}

# -----------------------------------------------------------------------------
# cfg_clk
# -----------------------------------------------------------------------------
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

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
# Functional mode: the clock muxes pass the functional clocks, and the chains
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
# Host ports (core_clk)
# =============================================================================
set core [at_mean_arrival core_clk]

set host_inputs [get_ports {host*_req_valid host*_req_flit[*] host*_rsp_ready}]
set_input_delay {*}$core -max 420 $host_inputs
set_input_delay {*}$core -min 0   $host_inputs

set host_outputs [get_ports {host*_req_ready host*_rsp_valid host*_rsp_flit[*]}]
set_output_delay {*}$core -max 375 $host_outputs
set_output_delay {*}$core -min 0   $host_outputs

# =============================================================================
# Register port (cfg_clk)
# =============================================================================
set cfg [at_mean_arrival cfg_clk]

set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$cfg -max 5000 $csr_inputs
set_input_delay {*}$cfg -min 0    $csr_inputs

set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$cfg -max 5000 $csr_outputs
set_output_delay {*}$cfg -min 0    $csr_outputs

# -----------------------------------------------------------------------------
# Handshake crossing
# -----------------------------------------------------------------------------
# cfg_clk and core_clk are asynchronous. Request, acknowledge, address and
# data all pass through synchronizers, and the data moves a cycle ahead of its
# level, so every path between the clocks is bounded to one core_clk period
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]   ;# acknowledge level back
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]   ;# no hold across the crossing

# =============================================================================
# Links (rx_clk0 to rx_clk3, tx_clk0 to tx_clk3)
# =============================================================================
foreach link $links {

    # Receive lanes, center-aligned: valid from 200 ps before to 200 ps after
    # every rx_clk edge at the pins. The delays count from the edge at the
    # rx_clk pin rather than from the mean tree arrival, so the check covers
    # the tree and each lane's path from its pin to the capture flops.
    set rx_lanes [get_ports "rx_data${link}\[*\]"]
    set rx_pin   [list -clock rx_clk$link -reference_pin [get_ports rx_clk$link]]
    set_input_delay {*}$rx_pin -max 268.7                        $rx_lanes
    set_input_delay {*}$rx_pin -min 200.0                        $rx_lanes
    set_input_delay {*}$rx_pin -max 268.7 -clock_fall -add_delay $rx_lanes
    set_input_delay {*}$rx_pin -min 200.0 -clock_fall -add_delay $rx_lanes

    # Transmit lanes, edge-aligned: within 35 ps of the tx_clk edge at the pins
    set tx_lanes [get_ports "tx_data${link}\[*\]"]
    set_output_delay -clock tx_clk$link -max -35                        $tx_lanes
    set_output_delay -clock tx_clk$link -min  35                        $tx_lanes
    set_output_delay -clock tx_clk$link -max -35 -clock_fall -add_delay $tx_lanes
    set_output_delay -clock tx_clk$link -min  35 -clock_fall -add_delay $tx_lanes

    # Each UI is compared with the tx_clk edge that leaves with it, which is
    # launched by the same core_clk edge, and not with the next one.
    set_multicycle_path -setup  0 -to $tx_lanes
    set_multicycle_path -hold  -1 -to $tx_lanes   ;# hold against that same edge

    # A lane changes only on the edge of the flop that launched it, so a UI
    # launched on a rising edge is never compared with a falling tx_clk edge,
    # nor the reverse.
    set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_clk$link]
    set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_clk$link]   ;# and the reverse pairing
}

# =============================================================================
# Resets
# =============================================================================
# Every reset pin is asynchronous and reaches only reset synchronizers. Each
# is bounded to one core_clk period, or one rx_clk period for the receive
# resets, which is far more than the wire to its synchronizer needs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $rx_period   -ignore_clock_latency -from [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]   ;# receive resets, one rx_clk period

# =============================================================================
# Test
# =============================================================================
# The chains hold in this mode, so the chain ends carry no data. They are
# timed on core_clk rather than cut, so that every netlist from synthesis on
# has them constrained, with 50 ps outside: nearly the whole period is left
# to the wire between the west-edge pins and the farthest partition.
set scan_delay   50

# Chain 3 of each partition runs on its rx_clk tree and the top's chain 16 on
# the cfg_clk tree, so each chain end is timed on the clock of the flops it
# meets. The other chains run on the core_clk tree.
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 17 18 19} {
  set_input_delay  {*}$core -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$core -min 0           [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0           [get_ports "scan_out\[$chain\]"]
}
foreach link {0 1 2 3} {
  set chain [expr {4 * $link + 3}]
  set rx [at_mean_arrival rx_clk$link]
  set_input_delay  {*}$rx -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$rx -min 0           [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rx -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx -min 0           [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$cfg -max $scan_delay [get_ports {scan_in[16]}]
set_input_delay  {*}$cfg -min 0           [get_ports {scan_in[16]}]
set_output_delay {*}$cfg -max $scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$cfg -min 0           [get_ports {scan_out[16]}]
