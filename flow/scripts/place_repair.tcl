# =============================================================================
# place_repair.tcl : setup repair after detailed placement
# =============================================================================

# The stock place stage sizes only for slew and load. Clocks are still ideal
# here, so the tx window paths stay in the report until the tree is built,
# and the cells at the pins are fixed and dont_touch.
source $::env(PLATFORM_DIR)/setRC.tcl

# Test nets
source [file join [file dirname [info script]] test_nets.tcl]

repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
