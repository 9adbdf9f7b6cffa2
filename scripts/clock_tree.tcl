# =============================================================================
# clock_tree.tcl : core_clk and rx_clk insertion and skew, flat
# =============================================================================

# Run as sta -exit scripts/clock_tree.tcl with the variables of
# flat_design.tcl. Exits 1 when a tree misses its limits.

set check clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

# Insertion and skew limits (ps)
set limits {
  core_clk  {595 100}
  rx_clk*   {350  80}
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Each sink is the clock pin of a flop or a memory macro, taken on the edge
# that it acts on.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while {$found eq "" && [$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Early and late arrival of the clock's own propagated edge at the pin,
# less the time of the source edge that made it, in ps. The timer's tag
# names both (core_clk ^ (clock prop)), and the source paths of a generated
# clock, tagged genclk, are left out.
proc insertion {pin clock} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ [get_name $clock] (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} {
        set source [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict lappend found $side [ps [expr {[$path arrival] - $source}]]
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]
}

# The timer counts a memory's read clock among the registers but not its
# write clock, so both are added and the doubles dropped.
proc sinks {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter is_memory]] {
    if {[get_property $pin direction] eq "input" && [insertion $pin $clock] ne ""} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

# Sinks of the top are named "top", those inside a partition by its instance.
proc region {pin} {
  set cell [$pin instance]
  if {[get_property $cell is_memory]} {
    return macros
  }
  set parent [lindex [split [get_full_name $cell] /] 0]
  expr {[llength [get_cells -quiet $parent -filter is_hierarchical]] ? $parent : "top"}
}

# Sinks of one clock as {region pin early late}, arrivals read as they stand
proc measure {clock} {
  set found {}
  foreach pin [sinks $clock] {
    set times [insertion $pin $clock]
    if {$times eq ""} {
      lappend ::misses "[get_name $clock] has no arrival at [get_full_name $pin]"
      continue
    }
    lappend found [list [region $pin] [get_full_name $pin] {*}$times]
  }
  return $found
}

proc in_region {entries region} {
  expr {$region eq "all" ? $entries : [lsearch -all -inline -exact -index 0 $entries $region]}
}

# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------
set misses {}
set clocks {}
foreach clock [all_clocks] {
  set limit [lindex [dict filter $limits script {pattern values} { string match $pattern [get_name $clock] }] 1]
  if {$limit ne ""} {
    dict set clocks [get_name $clock] $limit
  }
}

# The derated spread, late arrival of the latest sink less early arrival of
# the earliest, is taken with the constraints' derates. The path iterators
# read arrivals as they stand, so a search brings them up to date first.
find_timing_paths -path_delay max -group_path_count 1
set derated {}
foreach name [dict keys $clocks] {
  dict set derated $name [measure [get_clocks $name]]
}

# -----------------------------------------------------------------------------
# Skew between launch and capture registers
# -----------------------------------------------------------------------------
# report_clock_skew adds the uncertainty into its figure, and for hold it
# takes the reconvergence credit off the skew instead of giving it (a flop
# that feeds itself shows twice its credit). The judged figure is therefore
# rebuilt from its lines as the latency difference less the credit. Its
# -clocks option fails in this timer, so every clock is reported at once.
proc pair_skews {side} {
  sta::redirect_string_begin
  report_clock_skew -$side -digits 3
  set text [sta::redirect_string_end]
  set found {}
  set starts [lmap block [regexp -all -inline -indices {Clock \S+} $text] { lindex $block 0 }]
  foreach first $starts next [concat [lrange $starts 1 end] [string length $text]] {
    set chunk [string range $text $first [expr {$next - 1}]]
    regexp {^Clock (\S+)} $chunk -> clock
    if {[regexp {No launch/capture paths} $chunk]} {
      dict set found $clock ""
      continue
    }
    set number {(-?[0-9.]+)}
    if {![regexp "$number source latency (\\S+) \\S+\\s+$number target latency (\\S+) \\S+\\s+$number clock uncertainty\\s+$number CRPR\\s+-+\\s+$number $side skew" \
            $chunk -> source source_pin target target_pin uncertainty credit reported]} {
      fail "report_clock_skew -$side for $clock is not understood: [string range $chunk 0 200]"
    }
    if {abs($source + $target + $uncertainty + $credit - $reported) > 0.01} {
      fail "report_clock_skew -$side for $clock does not add up"
    }
    set judged [expr {max(abs($source + $target) - abs($credit), 0.0)}]
    dict set found $clock [list $source_pin $target_pin $source [expr {-$target}] $uncertainty \
      [expr {abs($credit)}] $reported $judged]
  }
  return $found
}

proc is_gate {pin} {
  set cell [get_cells -quiet [file dirname $pin]]
  expr {$cell ne "" && [string match ICG* [get_property $cell ref_name]]}
}

set pair_rows {}
foreach side {setup hold} {
  set skews [pair_skews $side]
  dict for {name limit} $clocks {
    set skew_limit [lindex $limit 1]
    if {![dict exists $skews $name] || [dict get $skews $name] eq ""} {
      lappend misses "$name has no $side launch and capture pair in report_clock_skew"
      continue
    }
    lassign [dict get $skews $name] source_pin target_pin source target uncertainty credit reported judged
    set gate [expr {[is_gate $target_pin] || [is_gate $source_pin]}]
    set note [expr {$gate ? "clock gate, not judged" : ""}]
    lappend pair_rows [list $name $side $source $target $credit $uncertainty $reported $judged $skew_limit \
      $source_pin $target_pin $note]
    if {!$gate && $judged > $skew_limit} {
      lappend misses [format "%s %s skew %.1f ps with derates over %d ps, %s to %s" \
        $name $side $judged $skew_limit $source_pin $target_pin]
    }
  }
}

# The limits are for registers. report_clock_skew gives one pair a clock,
# and where that pair ends at a clock gate, which sits early on its branch
# on purpose and whose enable is judged by slack, it hides the registers'
# own worst pair. The worst register pair of each clock and check is taken
# from the path ends too, with gating checks, paths from ports and
# path-delay ends left out. A path end's clock skew carries the uncertainty
# and, for hold, the credit with the wrong sign, as report_clock_skew does.
# The credit is therefore recovered from it and the launch pin's own arrival,
# and each end is judged by the skew that works against its check: the late
# launch less the early capture for setup, the late capture less the early
# launch for hold, each less the credit.
proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate direction] eq "input" && [active_edge $candidate] ne ""} {
      return $candidate
    }
  }
  return ""
}

proc end_skew {end side uncertainty clock} {
  set start [get_property $end startpoint]
  set launch_pin [clock_pin $start]
  if {$launch_pin eq ""} {
    fail "no clock pin found for the launch of [get_full_name $start]"
  }
  set launch [insertion $launch_pin $clock]
  if {$launch eq ""} {
    fail "no arrival of [get_name $clock] at [get_full_name $launch_pin]"
  }
  set capture [ps [$end target_clk_delay]]
  set timer [ps [$end clk_skew]]
  if {$side eq "setup"} {
    set source [lindex $launch 1]
    set credit [expr {$source - $capture + $uncertainty - $timer}]
    set skew [expr {$source - $capture - $credit}]
  } else {
    set source [lindex $launch 0]
    set credit [expr {$source - $capture - $uncertainty - $timer}]
    set skew [expr {$capture - $source - $credit}]
  }
  if {$credit < -0.05} {
    fail [format "%s credit of %.2f ps recovered below zero at %s" $side $credit [get_full_name [get_property $end endpoint]]]
  }
  return [list $skew [get_full_name $launch_pin]]
}
set register_rows {}
foreach side {setup hold} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set skews [pair_skews $side]
  dict for {name limit} $clocks {
    if {![dict exists $skews $name] || [dict get $skews $name] eq ""} {
      lappend misses "$name has no $side uncertainty from report_clock_skew"
      continue
    }
    set uncertainty [expr {abs([lindex [dict get $skews $name] 4])}]
    set skew_limit [lindex $limit 1]
    set worst ""
    set count 0
    foreach end [find_timing_paths -path_delay $delay -path_group $name -group_path_count 200000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$end is_check] || [$end is_gated_clock] || [$end is_output_delay] || [$end is_path_delay]} {
        continue
      }
      set start [get_property $end startpoint]
      if {[$start is_top_level_port] || [is_gate [get_full_name [get_property $end endpoint]]]} {
        continue
      }
      incr count
      lassign [end_skew $end $side $uncertainty [get_clocks $name]] skew launch_pin
      if {$worst eq "" || $skew > [lindex $worst 0]} {
        set worst [list $skew $launch_pin [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      lappend misses "$name has no $side register pair among its path ends"
      continue
    }
    lappend register_rows [list $name $side $count {*}$worst $skew_limit]
    if {[lindex $worst 0] > $skew_limit} {
      lassign $worst skew start end
      lappend misses [format "%s %s register skew %.1f ps with derates over %d ps, %s to %s" \
        $name $side $skew $skew_limit $start $end]
    }
  }
}

# Insertion and skew are judged on the tree's own delays, without derates.
unset_timing_derate
find_timing_paths -path_delay max -group_path_count 1

set out [open $::env(FLAT_REPORT) w]
puts $out "Clock trees of $top at $corner"
puts $out "Insertion runs from the clock's port to each sink's clock pin on the"
puts $out "propagated tree, with the parasitics read, on the edge the sink acts on,"
puts $out "as the late arrival without derates. The derated spread is the late"
puts $out "arrival of the latest sink less the early arrival of the earliest, with"
puts $out "the constraints' derates."
puts $out "parasitics  [expr {[llength $spef_pairs] ? $spef_pairs : "none"}]"

set row "%-9s %-8s %6s %9s %9s %7s %8s  %s"
dict for {name limit} $clocks {
  lassign $limit insertion_limit skew_limit
  set sinks [measure [get_clocks $name]]
  if {![llength $sinks]} {
    lappend misses "$name reaches no sink"
    continue
  }

  puts $out ""
  puts $out [format $row clock sinks count earliest latest skew derated "latest sink"]
  foreach region [concat [lsort -dictionary -unique [lmap sink $sinks { lindex $sink 0 }]] all] {
    set sorted [lsort -real -index 3 [in_region $sinks $region]]
    lassign [lindex $sorted 0]   -> first_pin -> first
    lassign [lindex $sorted end] -> last_pin  -> last
    set spread [in_region [dict get $derated $name] $region]
    set spread [expr {[tcl::mathfunc::max {*}[lmap sink $spread { lindex $sink 3 }]]
                    - [tcl::mathfunc::min {*}[lmap sink $spread { lindex $sink 2 }]]}]
    puts $out [format $row $name $region [llength $sorted] [format %.1f $first] [format %.1f $last] \
      [format %.1f [expr {$last - $first}]] [format %.1f $spread] $last_pin]
  }
  set skew [expr {$last - $first}]
  puts $out "$name earliest sink $first_pin"
  puts $out [format "%s insertion %.1f ps against %d, skew %.1f ps against %d" \
    $name $last $insertion_limit $skew $skew_limit]

  if {$last > $insertion_limit} {
    lappend misses [format "%s insertion %.1f ps over %d ps at %s" $name $last $insertion_limit $last_pin]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.1f ps over %d ps" $name $skew $skew_limit]
  }
}
puts $out ""
puts $out "Skew between launch and capture registers, with the constraints' derates and"
puts $out "reconvergence credit (ps). Judged is the latency difference less the credit,"
puts $out "without the uncertainty. Timer is the figure that report_clock_skew prints."
set row "%-9s %-6s %8s %8s %7s %6s %8s %8s %6s  %s"
puts $out [format $row clock check source target credit unc timer judged limit note]
foreach entry $pair_rows {
  lassign $entry name side source target credit uncertainty reported judged skew_limit source_pin target_pin note
  puts $out [format $row $name $side [format %.1f $source] [format %.1f $target] [format %.1f $credit] \
    [format %.1f $uncertainty] [format %.1f $reported] [format %.1f $judged] $skew_limit $note]
  puts $out "          $source_pin to $target_pin"
}
puts $out ""
puts $out "Worst register pair of each clock and check, from the path ends, with derates,"
puts $out "less the credit and without the uncertainty (ps)"
set row "%-9s %-6s %8s %8s %6s  %s"
puts $out [format $row clock check ends skew limit "startpoint to endpoint"]
foreach entry $register_rows {
  lassign $entry name side count skew start end skew_limit
  puts $out [format $row $name $side $count [format %.1f $skew] $skew_limit "$start to $end"]
}
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $misses]} {
  foreach miss [lrange $misses 0 9] {
    puts "clock_tree: $miss"
  }
  fail "[llength $misses] clock tree checks miss at $corner, see $::env(FLAT_REPORT)"
}
puts "clock_tree: PASS every tree at $corner, see $::env(FLAT_REPORT)"
