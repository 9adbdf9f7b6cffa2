# =============================================================================
# flat_timing.tcl : slack of both levels as one netlist
# =============================================================================

# Run as sta -exit scripts/flat_timing.tcl with the variables of
# flat_design.tcl. Exits 1 on any negative slack.

set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

set out [open $::env(FLAT_REPORT) w]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
puts $out "Flat timing of $top in $mode mode at $corner, propagated clocks, on-chip variation"
puts $out "netlists    $::env(FLAT_NETLISTS)"
puts $out "parasitics  [expr {[llength $spef_pairs] ? $spef_pairs : "none"}]"
puts $out "constraints $::env(FLAT_SDC)"
puts $out "partitions  [lmap partition $partitions { get_full_name $partition }]"

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# Each group is split by the check that closes its paths, so that recovery
# and removal show apart from setup and hold.
proc check_of {end side} {
  if {[$end is_path_delay]} {
    return [expr {$side eq "max" ? "max delay" : "min delay"}]
  }
  set role [$end check_role]
  if {[$end is_gated_clock]} {
    return "gating [expr {$side eq "max" ? "setup" : "hold"}]"
  }
  foreach kind {recovery removal setup hold} {
    if {[string match *$kind* $role]} {
      return $kind
    }
  }
  return $role
}

set misses {}
set worst_paths {}
set seen {}
set row "%-14s %-10s %9s %9s %8s"
puts $out ""
puts $out "Worst slack (ps), timed and failing endpoints of every path group and check"
puts $out [format $row group check slack endpoints failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side \
                -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $ends]} {
      dict set seen $group $side 1
    }
    set checks {}
    foreach end $ends {
      dict lappend checks [check_of $end $side] $end
    }
    foreach kind [lsort [dict keys $checks]] {
      set kind_ends [dict get $checks $kind]
      set slacks  [lmap end $kind_ends { ps [$end slack] }]
      set worst   [tcl::mathfunc::min {*}$slacks]
      set end     [lindex $kind_ends [lsearch -exact -real $slacks $worst]]
      lappend worst_paths [format "%-14s %-10s %9.1f  %s to %s" $group $kind $worst \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      set failing [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
      if {$failing} {
        lappend misses [format "%s %s %.1f ps on %d endpoints" $group $kind $worst $failing]
      }
      puts $out [format $row $group $kind [format %.1f $worst] [llength $slacks] $failing]
    }
  }
}

# A group that the mode must time and that has no paths is a miss, because
# a clock that lost its tree or its constraints drops out of the table. The
# path delay group holds only maximum delays.
set expected [expr {[info exists ::env(FLAT_GROUPS)] ? $::env(FLAT_GROUPS) : ""}]
foreach group $expected {
  foreach side {max min} {
    if {$side eq "min" && $group eq "path delay"} {
      continue
    }
    if {![dict exists $seen $group $side]} {
      lappend misses "$group has no $side paths"
    }
  }
}
puts $out ""
puts $out "Worst path of every path group and check (ps)"
puts $out [join $worst_paths \n]

# -----------------------------------------------------------------------------
# Paths across the partition boundaries
# -----------------------------------------------------------------------------
proc group_of {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  get_name [$end target_clk]
}

if {[llength $partitions]} {
  set boundary [get_pins -of_objects $partitions]
  foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side \
                -group_path_count 3 -endpoint_path_count 1]
    puts $out ""
    puts $out "Worst $kind paths through a partition pin, three per group (ps)"
    puts $out [format "%-12s %9s  %-56s %s" group slack startpoint endpoint]
    set worst ""
    foreach end $ends {
      puts $out [format "%-12s %9.1f  %-56s %s" [group_of $end] [ps [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst ne ""} {
      sta::redirect_string_begin
      sta::report_path_end $worst
      puts $out ""
      puts $out [string trimright [sta::redirect_string_end]]
    }
  }
}
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $misses]} {
  foreach miss $misses {
    puts "flat_timing: $miss"
  }
  fail "[llength $misses] path group checks miss in $mode mode at $corner, see $::env(FLAT_REPORT)"
}
puts "flat_timing: PASS every path group in $mode mode at $corner, see $::env(FLAT_REPORT)"
