# =============================================================================
# test_nets.tcl : slew repair of the nets behind the test ports
# =============================================================================

# The test ports are held at 0 by case analysis, so the stock repairs leave
# their nets alone and the estimate gives them no wire. A long scan_mode
# wire to the clock multiplexers and the reset bypass then breaks the slew
# limit. The nets are repaired with the case analysis lifted and a margin,
# because nothing repairs them after the tree.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 $test_ports
estimate_parasitics -placement
