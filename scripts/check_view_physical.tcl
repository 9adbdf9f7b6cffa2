# =============================================================================
# check_view_physical.tcl : physical netlist linked on LEF and Liberty
# =============================================================================

set design $::env(CHECK_DESIGN)
set misses 0

proc miss {check text} {
  incr ::misses
  puts "FAIL $check: $text"
}

proc pass {check text} {
  puts "pass $check: $text"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# -----------------------------------------------------------------------------
# Link
# -----------------------------------------------------------------------------
if {[catch {read_verilog $::env(CHECK_NETLIST)} message] ||
    [catch {link_design $design} message]} {
  miss link $message
} else {
  # Cells without a Liberty view may only be fill, decap and tap cells.
  set physical {}
  set untimed {}
  set count 0
  foreach instance [[ord::get_db_block] getInsts] {
    incr count
    set master [$instance getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict incr physical [$master getName]
    } elseif {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend untimed "[$instance getName] ([$master getName])"
    }
  }
  if {[llength $untimed] > 0} {
    miss link "[llength $untimed] instances with neither Liberty view nor a physical-only cell ([lrange $untimed 0 3])"
  } else {
    set total [tcl::mathop::+ 0 {*}[dict values $physical]]
    pass link "$count instances, $total of them fill, decap and tap cells of [dict size $physical] kinds"
  }
  set supplies [lmap name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    expr {$net eq "NULL" ? [continue] : "$name [llength [$net getITerms]] pins"}
  }]
  if {[llength $supplies] < 2} {
    miss supplies "VDD and VSS are not both connected"
  } else {
    pass supplies [join $supplies {, }]
  }
}

if {$misses > 0} {
  puts "check_view_physical: $misses misses in $::env(CHECK_NETLIST)"
  exit 1
}
puts "check_view_physical: $::env(CHECK_NETLIST) read back"
exit 0
