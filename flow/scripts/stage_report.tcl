# =============================================================================
# stage_report.tcl : DEF, timing, utilization and cell counts of a stage
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)

set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
set clocks     [expr {[info exists ::env(REPORT_CLOCKS)] && $::env(REPORT_CLOCKS)}]

set out_dir $::env(REPORT_DIR)
set name    $::env(REPORT_NAME)
set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]

write_def $out_dir/$name.def

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$clocks} {
  set_propagated_clock [all_clocks]
}
if {!$placed} {
  set parasitics none
} elseif {$parasitics eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -$parasitics
}

set timing [open $out_dir/${name}_timing.rpt w]
puts $timing "parasitics $parasitics"
close $timing
report_worst_slack -max >> $out_dir/${name}_timing.rpt
report_tns -max >> $out_dir/${name}_timing.rpt
if {$clocks} {
  report_worst_slack -min >> $out_dir/${name}_timing.rpt
  report_tns -min >> $out_dir/${name}_timing.rpt
  set clock_report [open $out_dir/${name}_clocks.rpt w]
  close $clock_report
  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner >> $out_dir/${name}_clocks.rpt
    report_clock_skew -scenes $corner >> $out_dir/${name}_clocks.rpt
    report_clock_skew -hold -scenes $corner >> $out_dir/${name}_clocks.rpt
  }
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    >> $out_dir/${name}_hold.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  >> $out_dir/${name}_timing.rpt

# -----------------------------------------------------------------------------
# Utilization and cells
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die  [$block getDieArea]

# Decaps and fillers are left out of utilization, and taps out of the cell
# count.
set cell_area  0.0
set block_area 0.0
set fill_area  0.0
set logic      0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set block_area [expr {$block_area + $area}]
  } elseif {[regexp {^(DECAP|FILLER)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^TAPCELL} [$master getName]]} {
      incr logic
    }
  }
  set kind [$master getName]
  regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$|_ASAP7_75t_.*$} $kind {} kind
  dict incr counts $kind
}

set utilization [open $out_dir/${name}_util.rpt w]
puts $utilization [format "die_um          %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $utilization [format "core_um         %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $utilization [format "core_area_um2   %.1f" $core_area]
puts $utilization [format "cell_area_um2   %.1f" $cell_area]
puts $utilization [format "block_area_um2  %.1f" $block_area]
puts $utilization [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
puts $utilization [format "fill_area_um2   %.1f" $fill_area]
puts $utilization [format "cells           %d" $logic]
puts $utilization [format "instances       %d" [llength [$block getInsts]]]
close $utilization

set cells [open $out_dir/${name}_cells.rpt w]
foreach kind [lsort [dict keys $counts]] {
  puts $cells [format "%-16s %7d" $kind [dict get $counts $kind]]
}
close $cells
