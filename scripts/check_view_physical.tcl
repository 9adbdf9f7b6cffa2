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
  # Every instance must reach both supplies. The link drops the supply pins
  # of a cell whose Liberty view has none, as the SRAMs' views have none, so
  # those instances are only counted.
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set reached {}
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] { dict set reached [[$pin getInst] getName] 1 }
    }
    set cut {}
    set bare {}
    foreach instance [[ord::get_db_block] getInsts] {
      if {[dict exists $reached [$instance getName]]} continue
      set master [[$instance getMaster] getName]
      if {[get_lib_cells -quiet */$master] ne "" && [get_lib_pins -quiet */$master/$name] eq ""} {
        dict incr bare $master
      } else {
        lappend cut [$instance getName]
      }
    }
    if {[llength $cut] > 0} {
      miss supplies "[llength $cut] instances not on $name ([lrange $cut 0 3])"
    } else {
      pass supplies "every instance on $name"
    }
    dict for {master count} $bare {
      puts "note supplies: $count $master without $name, which its Liberty view lacks"
    }
  }
}

if {$misses > 0} {
  puts "check_view_physical: $misses misses in $::env(CHECK_NETLIST)"
  exit 1
}
puts "check_view_physical: $::env(CHECK_NETLIST) read back"
exit 0
