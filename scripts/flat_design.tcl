# =============================================================================
# flat_design.tcl : both levels linked as one netlist
# =============================================================================

# Sourced by flat_timing.tcl and clock_tree.tcl after they set ::check. The
# environment gives FLAT_CORNER, FLAT_LIBS, FLAT_NETLISTS, FLAT_TOP, FLAT_SDC
# and FLAT_REPORT, and FLAT_SPEF as pairs of instance path and file ("-" for
# the top).

proc fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner     $::env(FLAT_CORNER)
set top        $::env(FLAT_TOP)
set spef_pairs [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]
if {[llength $spef_pairs] % 2} {
  fail "FLAT_SPEF needs pairs of instance path and file"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# A partition without its netlist links as an empty box, and its paths would
# drop out of every report unseen.
set partitions [get_cells -quiet * -filter is_hierarchical]
foreach partition $partitions {
  if {![llength [get_cells -quiet [get_full_name $partition]/*]]} {
    fail "[get_full_name $partition] is empty, its netlist is missing"
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
foreach {path file} $spef_pairs {
  if {$path eq "-"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# A partition whose SPEF is left out times on bare pins without an error, so
# every driver left without parasitics must be a floating output (unused
# carries, tie cells and macro read bits).
if {[llength $spef_pairs]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend bare $name
    }
  }
  if {![regexp {Found 0 partially} $text] || [llength $bare]} {
    fail "parasitics miss loaded nets, for example [lrange $bare 0 2]"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets of the constraints are set against the mean clock arrival,
# which is taken from the propagated tree once the parasitics are in.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
