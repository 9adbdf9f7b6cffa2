# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Settings from tools.mk
set top        $::env(SYNTH_TOP)
set rtl_files  $::env(SYNTH_RTL)
set libraries  $::env(SYNTH_LIBS)
set sdc_file   $::env(SYNTH_SDC)
set boxes      [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set dont_use   $::env(SYNTH_DONT_USE)
set out_dir    $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first file sets the time unit, so the ps cell libraries go ahead of the
# macros' ns views.
foreach library $libraries {
  read_liberty $library
}
set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers are kept by name and stored true, so that the equivalence check
# and the rtl check of sign-off can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top

# The SDC sources the sign-off helper for port budgets at the mean clock
# arrival, which lives outside the constraints folder.
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates held open in some modes would otherwise be folded away.
set gates [get_cells -hierarchical * -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

report_results
report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt

write_netlist -noattr $out_dir/synth.v
write_hints $out_dir/hints

# -----------------------------------------------------------------------------
# Area for the floorplan
# -----------------------------------------------------------------------------
# Standard cells and macros are summed apart, because the floorplan counts the
# macros by their LEF outline.
set cell_count 0
set cell_area  0.0
set usage [open $out_dir/synth_cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count area cell]} {
    incr cell_count $count
    set cell_area [expr {$cell_area + $area}]
  }
}
close $usage

set summary [open $out_dir/synth_area.txt w]
puts $summary [format "%-18s %d"   stdcell_count    $cell_count]
puts $summary [format "%-18s %.3f" stdcell_area_um2 $cell_area]
close $summary
