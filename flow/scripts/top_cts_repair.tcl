# =============================================================================
# top_cts_repair.tcl : timing repair on the built tree
# =============================================================================

# The port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists. The stage has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency -include_internal_latency -clock core_clk
report_clock_skew -include_internal_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
