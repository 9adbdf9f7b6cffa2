# =============================================================================
# cts_repair.tcl : constraints on the built tree, then timing repair
# =============================================================================

# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists. The stage has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# The repair also sizes the launch flops' next-state gates, the second load
# on each flop's output, and so moves the tx window. Left in, the window's
# setup came out 4 ps better at SS and 2.5 ps at TT (run cube_link-09), so
# the repair keeps the tx ports, unlike the top's.

# Cells at the pins are held again
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 1
  }
}

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# Test nets
# The tree moves the clock multiplexers that scan_mode drives.
source [file join [file dirname [info script]] test_nets.tcl]

report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

# Shift mode hold
# In shift mode scan_clk drives both trees, so the crossings between the rx
# and core trees become paths of one clock, skewed by the difference of the
# two insertions. Their hold is repaired with the shift constraints, which
# are then replaced by the functional ones again.
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set scan_clock [get_clocks scan_clk]
unset_input_delay -clock $scan_clock [all_inputs]
unset_output_delay -clock $scan_clock [all_outputs]
delete_clock $scan_clock
unset_case_analysis [get_ports {core_clk rx_clk}]
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
