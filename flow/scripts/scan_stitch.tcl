# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# All pins are fixed at the floorplan, so the flow skips its first global
# placement; the chains need locations, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock tree of a flip-flop: the first driver on its clock that is not a
# buffer, an inverter or a clock gate, or else the port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      return [$cell getName]
    }
    set next "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A" || $next eq "NULL"} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return "unknown"
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# First stage of a synchronizer: its data comes from a flip-flop of another
# clock tree. Scan flip-flops have only QN, so the walk back from D passes
# the inverters and buffers that synthesis put behind it.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return "NULL"
}

proc is_sync_first {inst root_of} {
  set source [data_source $inst]
  if {$source eq "NULL" || ![[$source getMaster] isSequential]} {
    return 0
  }
  set source_name [$source getName]
  if {![dict exists $root_of $source_name]} {
    return 1
  }
  return [expr {[dict get $root_of $source_name] ne [dict get $root_of [$inst getName]]}]
}

# -----------------------------------------------------------------------------
# Flip-flops by clock tree
# -----------------------------------------------------------------------------
set root_of {}
set groups {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root $inst]
  dict set root_of [$inst getName] $root
  dict lappend groups $root $inst
}

set is_top [expr {[$block findBTerm core_rst_n] ne "NULL"}]
set first_chain [expr {$is_top ? 16 : 0}]
set chain_count 4

set roots [lsort [dict keys $groups]]
if {[llength $roots] > $chain_count} {
  error "scan_stitch: [llength $roots] clock trees for $chain_count chains"
}

# One chain for each tree, the rest to the largest trees by flip-flop count
set chains_of {}
foreach root $roots {
  dict set chains_of $root 1
}
for {set spare [expr {$chain_count - [llength $roots]}]} {$spare > 0} {incr spare -1} {
  set best ""
  set best_load 0
  foreach root $roots {
    set load [expr {double([llength [dict get $groups $root]]) / [dict get $chains_of $root]}]
    if {$load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr chains_of $best
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Each tree's flip-flops are cut into upright stripes of equal count, one a
# chain, and each stripe is walked in rows of alternating direction. Falling-
# edge flip-flops come after rising-edge ones at the top, so that no lockup
# latch is needed. scan_in and scan_out are timed on the rising edge, so in
# a partition, whose falling-edge flip-flops all sit at the north pins, the
# chain climbs the west half of its stripe on rising-edge flip-flops, takes
# the falling-edge ones and comes down the east half.
set row_height 5.0

# In a partition the rows are walked from north to south, so that each chain
# ends at the south edge beside its scan_out pin and never on a cell fixed
# at the north pins, whose output cannot be buffered.
set ::walk_south [expr {!$is_top}]

proc serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $::dbu / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$::walk_south ? {-decreasing} : {}}] $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc hop {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set chains {}
foreach root $roots {
  set by_x {}
  foreach inst [dict get $groups $root] {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
  set count [dict get $chains_of $root]
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set stripe [lrange $by_x $first $last]
    set rising  [lsearch -all -inline -regexp [lmap inst $stripe {list [[$inst getMaster] getName] $inst}] {^SDFH}]
    set falling [lsearch -all -inline -regexp [lmap inst $stripe {list [[$inst getMaster] getName] $inst}] {^SDFL}]
    set rising  [lmap item $rising {lindex $item 1}]
    set falling [lmap item $falling {lindex $item 1}]
    if {$::walk_south} {
      set half [expr {[llength $rising] / 2}]
      set climb   [lreverse [serpentine [lrange $rising 0 [expr {$half - 1}]] $row_height]]
      set descent [serpentine [lrange $rising $half end] $row_height]
      set falling [serpentine $falling $row_height]
      # The falling-edge flip-flops are walked in whichever direction gives
      # the shorter hops at both joins, because a launch flop's output
      # cannot be buffered and a long hop slows its lane.
      if {[llength $falling] > 0 && [llength $climb] > 0 && [llength $descent] > 0} {
        set ahead [expr {[hop [lindex $climb end] [lindex $falling 0]] + [hop [lindex $falling end] [lindex $descent 0]]}]
        set back  [expr {[hop [lindex $climb end] [lindex $falling end]] + [hop [lindex $falling 0] [lindex $descent 0]]}]
        if {$back < $ahead} {
          set falling [lreverse $falling]
        }
      }
      set order [concat $climb $falling $descent]
    } else {
      set order [concat [serpentine $rising $row_height] [serpentine $falling $row_height]]
    }

    # A chain never ends on a synchronizer's first stage: the last flip-flop
    # that is none is moved to the end.
    for {set back [expr {[llength $order] - 1}]} {$back >= 0} {incr back -1} {
      if {![is_sync_first [lindex $order $back] $root_of]} {
        break
      }
    }
    if {$back < 0} {
      error "scan_stitch: chain on $root holds only synchronizer first stages"
    }
    if {$back < [llength $order] - 1} {
      set last [lindex $order $back]
      set order [lreplace $order $back $back]
      lappend order $last
    }
    lappend chains [list $root $order]
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index $first_chain
foreach chain $chains {
  lassign $chain root order
  set previous [port_net "scan_in\[$index\]"]
  # Launch cells under dont_touch are opened just for their scan pin.
  foreach inst $order {
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    $inst setDoNotTouch $dont_touch
  }

  # The scan output leaves its tie cell for the last flip-flop.
  set out_port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous

  puts $report [format "chain %2d  root %-24s flops %5d  last %s" \
    $index $root [llength $order] [[lindex $order end] getName]]
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts [format "scan_stitch: chain %d on %s, %d flip-flops" $index $root [llength $order]]
  incr index
}
close $report
