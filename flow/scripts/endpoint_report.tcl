# =============================================================================
# endpoint_report.tcl : worst endpoints at one corner, sign-off parasitics
# =============================================================================

# One corner a session, because a generated clock's latency mixes the
# corners when several are loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(REPORT_FILE) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                 -sort_by_slack -slack_max 1e6] {
    puts $out [format "%s %.2f %s" $side [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
close $out
