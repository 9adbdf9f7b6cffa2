# =============================================================================
# window_report.tcl : tx and rx lane windows at one corner
# =============================================================================

# One corner a session, because a generated clock's latency mixes the
# corners when several are loaded. The level's own SDC is read, since the
# stage's copy names the slow library in set_driving_cell.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set out [open $::env(REPORT_DIR)/$::env(REPORT_NAME)_window_$corner.rpt w]

# -----------------------------------------------------------------------------
# Transmit lanes
# -----------------------------------------------------------------------------
# Slack of every lane against the tx_clk edge launched with it, per edge
proc edge_slack {edge side port} {
  set ends [find_timing_paths -${edge}_from [get_clocks core_clk] -to $port -path_delay $side]
  if {![llength $ends]} {
    return -
  }
  format %.1f [get_property [lindex $ends 0] slack]
}

puts $out [format "%-14s %10s %10s %10s %10s" port rise_setup rise_hold fall_setup fall_hold]
foreach port [get_ports {tx_data[*]}] {
  set row [list [get_full_name $port]]
  foreach edge {rise fall} {
    lappend row [edge_slack $edge max $port] [edge_slack $edge min $port]
  }
  lappend tx_lines [format "%-14s %10s %10s %10s %10s" {*}$row]
}
puts $out [join [lsort -dictionary $tx_lines] \n]

# -----------------------------------------------------------------------------
# Receive lanes
# -----------------------------------------------------------------------------
puts $out ""
puts $out [format "%-14s %10s %10s" port setup_ps hold_ps]
foreach port [get_ports {rx_data[*]}] {
  set setup [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
  lappend rx_lines [format "%-14s %10.1f %10.1f" [get_full_name $port] $setup $hold]
}
puts $out [join [lsort -dictionary $rx_lines] \n]
close $out

report_clock_latency
report_checks -to [get_ports {tx_data[*]}] -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -to [get_ports {tx_data[*]}] -path_delay min -group_path_count 2 -format full_clock_expanded
