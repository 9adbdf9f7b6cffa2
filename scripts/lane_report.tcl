# =============================================================================
# lane_report.tcl : per-lane tx skew and rx margin, one corner
# =============================================================================

# Run as sta -exit scripts/lane_report.tcl with LANE_CORNER, LANE_LIBS,
# LANE_NETLISTS, LANE_TOP, LANE_SDC and LANE_REPORT in the environment.
# LANE_SPEF holds pairs of instance path and file ("-" for the top), and
# LANE_LINKS the links' port suffixes at the top. Exits 1 on any miss.

proc fail {text} {
  puts "lane_report: FAIL $text"
  exit 1
}

foreach name {LANE_CORNER LANE_LIBS LANE_NETLISTS LANE_TOP LANE_SDC LANE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(LANE_CORNER)
set links  [expr {[info exists ::env(LANE_LINKS)] ? $::env(LANE_LINKS) : ""}]
if {![llength $links]} {
  set links [list ""]
}
set spef_pairs [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
if {[llength $spef_pairs] % 2} {
  fail "LANE_SPEF needs pairs of instance path and file"
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(LANE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LANE_TOP)

proc read_parasitics {pairs} {
  foreach {path file} $pairs {
    if {$path eq "-"} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics $spef_pairs

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Drivers stay on the ports as in sign-off. The SPEF is read again afterwards,
# because a set_load after the first arrival query is otherwise not seen.
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE)   func
foreach sdc $::env(LANE_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef_pairs

# -----------------------------------------------------------------------------
# Path helpers
# -----------------------------------------------------------------------------
proc worst_end {args} {
  lindex [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Data minus forwarded clock at the pins, with the common clock path credited
# and without the uncertainty, which the slack carries.
proc pin_skew {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  set clock [expr {[[$end target_clk_edge] time] + [$end target_clk_delay] + [sta::time_ui_sta $credit]}]
  ps [expr {[$end data_arrival_time] - $clock}]
}

# -----------------------------------------------------------------------------
# Transmit lanes
# -----------------------------------------------------------------------------
# Every link must bring all its lanes, so a lane lost from the netlist or
# the constraints fails rather than leaving a short table.
set lane_count [expr {[info exists ::env(LANE_COUNT)] ? $::env(LANE_COUNT) : ""}]

proc lane_ports {pattern link} {
  set ports [lsort -dictionary [lmap pin [get_ports -quiet $pattern] { get_full_name $pin }]]
  if {$::lane_count ne "" && [llength $ports] != $::lane_count} {
    lappend ::misses "link '$link' has [llength $ports] $pattern lanes, not $::lane_count"
  }
  return $ports
}

proc lane_index {port} {
  regexp {\[([0-9]+)\]$} $port -> index
  return $index
}

set out [open $::env(LANE_REPORT) w]
set misses {}
set tx_row "%-4s %-4s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s"

puts $out "Transmit lanes at $corner: data minus tx_clk at the pins and slack against the window (ps)"
puts $out [format $tx_row link lane rise_late rise_early rise_setup rise_hold \
  fall_late fall_early fall_setup fall_hold setup hold]
foreach link $links {
  foreach port [lane_ports "tx_data$link\[*\]" $link] {
    set row   [list [expr {$link eq "" ? 0 : $link}] [lane_index $port]]
    set setup {}
    set hold  {}
    foreach edge {rise fall} {
      set skews  {}
      set slacks {}
      foreach {side kind} {max setup min hold} {
        set end [worst_end -${edge}_from [get_clocks core_clk] -to [get_ports $port] -path_delay $side]
        if {$end eq "" || ![$end is_output_delay]} {
          lappend misses "$port $edge $kind: no timed path"
          lappend skews -
          lappend slacks -
          continue
        }
        lappend skews [format %.1f [pin_skew $end]]
        lappend slacks [format %.1f [ps [$end slack]]]
        lappend $kind [ps [$end slack]]
      }
      lappend row {*}$skews {*}$slacks
    }
    if {[llength $setup] == 2 && [llength $hold] == 2} {
      set setup [tcl::mathfunc::min {*}$setup]
      set hold  [tcl::mathfunc::min {*}$hold]
      if {$setup < 0} { lappend misses [format "%s setup %.1f ps" $port $setup] }
      if {$hold  < 0} { lappend misses [format "%s hold %.1f ps" $port $hold] }
      lappend row [format %.1f $setup] [format %.1f $hold]
    } else {
      lappend row - -
    }
    puts $out [format $tx_row {*}$row]
  }
}

# -----------------------------------------------------------------------------
# Receive lanes
# -----------------------------------------------------------------------------
# The edge is that of the capture flop, so each lane shows its rising and
# its falling capture apart.
set rx_row "%-4s %-4s %9s %9s %9s %9s"
puts $out ""
puts $out "Receive lanes at $corner: slack to the capture flops on each rx_clk edge (ps)"
puts $out [format $rx_row link lane rise_setup rise_hold fall_setup fall_hold]
foreach link $links {
  set rx_clock [get_clocks -quiet rx_clk[expr {$link eq "" ? "" : $link}]]
  foreach port [lane_ports "rx_data$link\[*\]" $link] {
    set row [list [expr {$link eq "" ? 0 : $link}] [lane_index $port]]
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        set end [worst_end -from [get_ports $port] -${edge}_to $rx_clock -path_delay $side]
        if {$end eq "" || ![$end is_check]} {
          lappend misses "$port $edge $kind: no timed path"
          lappend row -
          continue
        }
        set slack [ps [$end slack]]
        if {$slack < 0} { lappend misses [format "%s %s %s %.1f ps" $port $edge $kind $slack] }
        lappend row [format %.1f $slack]
      }
    }
    puts $out [format $rx_row {*}$row]
  }
}
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "lane_report: $miss"
  }
  fail "[llength $misses] lane checks miss at $corner, see $::env(LANE_REPORT)"
}
puts "lane_report: PASS every lane at $corner, see $::env(LANE_REPORT)"
