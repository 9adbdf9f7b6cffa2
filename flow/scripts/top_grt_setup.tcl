# =============================================================================
# top_grt_setup.tcl : macro ties, tree balance and layers before global route
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Layer adjustments
# -----------------------------------------------------------------------------
# East-west wires between the two halves of the die cross the middle columns
# in the gap between the retry buffers and the partitions, and along the
# retry buffers' pin edges, where the macros already take most M2 and M4
# tracks. The overflow was there alone, on M2, M4 and M6, each edge one
# track over the stock 25% reserve. The horizontal layers keep less in
# reserve, and the rest stay at the stock value.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# -----------------------------------------------------------------------------
# Macro ties shared
# -----------------------------------------------------------------------------
# The floorplan gives every tied macro pin a tie cell of its own, 105 at each
# tag macro, all in the halo at its pin edge. Detailed routing could not
# reach them there. Each tie now serves up to 16 pins of one macro, and the
# others are removed.
set tie_fanout 16
set removed 0
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {^fake}]
foreach item $macros {
  set inst [lindex $item 1]
  set shared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName] -> kind]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }
    if {![dict exists $shared $kind] || [lindex [dict get $shared $kind] 1] >= $tie_fanout} {
      dict set shared $kind [list $net 1]
      continue
    }
    lassign [dict get $shared $kind] tie_net count
    $iterm disconnect
    $iterm connect $tie_net
    dict set shared $kind [list $tie_net [incr count]]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "top_grt_setup: $removed macro tie cells removed"

# -----------------------------------------------------------------------------
# Tree balanced on global routes
# -----------------------------------------------------------------------------
# The tree stage balances the four columns and the macro gates on estimated
# clock wires, which left one column 30 ps late and a retry buffer 40 ps
# early once the wires had layers. Both are balanced again here, on a first
# global route, by the same delay buffers and feed buffers.
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc column_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINVDC)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[column_registers $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc column_mean {k} {
  set pins [column_registers [[ord::get_db_block] findNet core_clk_tap${k}_clk]]
  if {![llength $pins]} {
    error "top_grt_setup: no register clock pins under core_clk_tap$k"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc route_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# A load can be a held macro gate feed, which is released for the move.
proc move_loads {from to} {
  set held [$to isDoNotTouch]
  $to setDoNotTouch 0
  $from setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $to
      $inst setDoNotTouch $inst_held
    }
  }
  $to setDoNotTouch $held
}

# The last delay buffer ahead of a tap is taken out, or one more is put in.
proc remove_delay {tap} {
  set block [ord::get_db_block]
  set net [[$tap findITerm A] getNet]
  set delay [driver_of $net]
  if {$delay eq "NULL" || ![string match [$tap getName]_delay* [$delay getName]]} {
    return 0
  }
  set input [[$delay findITerm A] getNet]
  set held [$input isDoNotTouch]
  move_loads $net $input
  $input setDoNotTouch 0
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input setDoNotTouch $held
  return 1
}

proc add_delay {tap} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  set net [$input getNet]
  for {set index 0} {[$block findInst [$tap getName]_delay$index] ne "NULL"} {incr index} {}
  set name [$tap getName]_delay$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  $net setDoNotTouch $held
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$tap getOrient]
  $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
route_estimate

set taps {}
for {set k 0} {[$block findInst core_clk_tap$k] ne "NULL"} {incr k} {
  lappend taps [$block findInst core_clk_tap$k]
}
set step $::env(TOP_DELAY_STEP)
for {set round 0} {$round < 3} {incr round} {
  set means [lmap tap $taps {column_mean [lsearch $taps $tap]}]
  set target [expr {([tcl::mathop::+ {*}$means] - [tcl::mathfunc::max {*}$means] \
    - [tcl::mathfunc::min {*}$means]) / ([llength $means] - 2)}]
  puts "top_grt_setup: column means [lmap mean $means {format %.1f $mean}], target [format %.1f $target]"
  set changed 0
  foreach tap $taps mean $means {
    if {$mean > $target + $step / 2.0} {
      incr changed [remove_delay $tap]
    } elseif {$mean < $target - $step} {
      add_delay $tap
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  route_estimate
}
set target [expr {[tcl::mathop::+ {*}[lmap tap $taps {column_mean [lsearch $taps $tap]}]] / [llength $taps]}]

# Each macro gate's feed goes to the tree net of its half whose arrival,
# plus the feed's and gate's delay as now read, is nearest the registers.
proc half_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![string match *_feed_clk [$output getName]]} {
      lappend nets {*}[half_nets $output]
    }
  }
  return $nets
}

set moves {}
foreach side {west east} {
  set nets [half_nets [$block findNet core_clk_${side}_clk]]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set feed [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match *_feed [$feed getName]]} {
        continue
      }
      set gate_name [string range [$feed getName] 0 end-5]
      set macro_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] \
        -filter "direction==input"] 0]
      set delay [expr {[get_property $macro_pin arrival_max_rise] - [late_arrival [$feed getName]/A]}]
      set best $net
      set best_error 1e9
      set old_error [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
      foreach candidate $nets {
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} {
          continue
        }
        set error [expr {abs([late_arrival [$driver getName]/Y] + $delay - $target)}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      lappend moves [list $feed $net $best $best_error $old_error [get_full_name $macro_pin] \
        [$feed getLocation]]
    }
  }
}
proc move_feed {feed from to x y} {
  set input [$feed findITerm A]
  foreach net [list $from $to] {
    dict set held $net [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  $feed setDoNotTouch 0
  $input disconnect
  $input connect $to
  foreach net [list $from $to] {
    $net setDoNotTouch [dict get $held $net]
  }
  $feed setLocation $x $y
  $feed setDoNotTouch 1
}

foreach move $moves {
  lassign $move feed old best error
  if {$best ne $old} {
    move_feed $feed $old $best {*}[[driver_of $best] getLocation]
  }
  puts [format "top_grt_setup: %s on %s, off by %.1f ps" [$feed getName] [$best getName] $error]
}
detailed_placement

# The estimate above reads the feed's wire to its gate where the feed stood.
# A feed moved far from its gate gets a longer wire, so every move is timed
# again on a new global route and taken back where it left its macro further
# from the registers than before.
route_estimate
set returned 0
foreach move $moves {
  lassign $move feed old best error old_error macro_pin location
  if {$best eq $old} {
    continue
  }
  set actual [expr {abs([get_property [get_pins $macro_pin] arrival_max_rise] - $target)}]
  if {$actual > $old_error} {
    move_feed $feed $best $old {*}$location
    incr returned
    puts [format "top_grt_setup: %s back on %s, off by %.1f ps on %s" [$feed getName] \
      [$old getName] $actual [$best getName]]
  }
}
if {$returned} {
  detailed_placement
}

# -----------------------------------------------------------------------------
# Clock tree held
# -----------------------------------------------------------------------------
# Repair after global route would otherwise buffer and size the tree's nets
# one by one, which moves the balanced arrivals.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr held
}
puts "top_grt_setup: $held clock nets held"

# -----------------------------------------------------------------------------
# Router settings
# -----------------------------------------------------------------------------
if {[info exists ::env(ROUTER_GRT_TCL)] && $::env(ROUTER_GRT_TCL) ne ""} {
  source $::env(ROUTER_GRT_TCL)
}
source [file join [file dirname [info script]] hold_repair.tcl]
