# =============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# =============================================================================

# Run in OpenROAD with CHECK_DEF, CHECK_LEFS, CHECK_CONFIG and CHECK_LEVEL
# (cube_link or cube_router) in the environment. Exits 1 on any miss.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set level  $::env(CHECK_LEVEL)
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc miss {check text} {
  incr ::misses
  puts "FAIL $check: $text"
}

proc pass {check text} {
  puts "pass $check: $text"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set is_top        [expr {$level eq "cube_router"}]
set target_util   [expr {$is_top ? 52.0 : 58.0}]
set util_below    2.0
set util_above    8.0
set top_layer     [expr {$is_top ? "M7" : "M5"}]
set halo          2.0
set max_channel   12.0
set core_margin   2.16
set lane_band     4.32
set chains        [expr {$is_top ? {16 17 18 19} : {0 1 2 3}}]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Cells, macros and partitions over the core. The top may start lower where
# its outline is set by the retry buffer's height (CHECK_TOP_UTIL).
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
# Rows are cut under blocks, so the core is taken as the die less the margin
# of the lowest, leftmost row.
set margin [expr {min([$core xMin], [$core yMin])}]
set core_area [expr {([$die dx] - 2.0 * $margin) * ([$die dy] - 2.0 * $margin)}]
set util [expr {100.0 * $used / $core_area}]
set floor_util $target_util
if {$is_top && [info exists ::env(CHECK_TOP_UTIL)]} {
  set floor_util [expr {min($target_util, $::env(CHECK_TOP_UTIL))}]
}
if {$util < $floor_util - $util_below || $util > $target_util + $util_above} {
  miss utilization [format "%.1f%% against %.0f%%" $util $target_util]
} else {
  pass utilization [format "%.1f%%" $util]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [[[ord::get_db_block] getDieArea] yMax]} { return north }
  if {[$box yMin] <= 0} { return south }
  if {[$box xMin] <= 0} { return west }
  return east
}

proc expected_edge {name is_top} {
  if {$is_top} {
    if {[regexp {^(rx_|tx_)} $name]} { return north }
    if {[regexp {^(host|core_clk$)} $name]} { return south }
    return west
  }
  if {[regexp {^(rx_|tx_)} $name]} { return north }
  return south
}

set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm]
  set expected [expected_edge $name $is_top]
  if {$edge ne $expected} {
    miss pin_sides "$name on the $edge edge, not $expected"
    incr wrong
  }
}
if {$wrong == 0} {
  pass pin_sides "[llength [$block getBTerms]] pins"
}

# North lane order of the partition
if {!$is_top} {
  set order {}
  for {set bit 0} {$bit < 16} {incr bit} { lappend order "rx_data\[$bit\]" }
  lappend order rx_clk
  for {set bit 16} {$bit < 32} {incr bit} { lappend order "rx_data\[$bit\]" }
  for {set bit 0} {$bit < 16} {incr bit} { lappend order "tx_data\[$bit\]" }
  lappend order tx_clk
  for {set bit 16} {$bit < 32} {incr bit} { lappend order "tx_data\[$bit\]" }
  set last -1
  set sorted 1
  foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      miss lane_order "no pin $name"
      set sorted 0
      continue
    }
    set x [[$bterm getBBox] xMin]
    if {$x <= $last} {
      miss lane_order "$name out of PHY order"
      set sorted 0
    }
    set last $x
  }
  if {$sorted} {
    pass lane_order "66 lane and clock pins"
  }
}

# -----------------------------------------------------------------------------
# Macros, partitions and keep-outs
# -----------------------------------------------------------------------------
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  }
}

if {$is_top} {
  set expected {cube_link R0 fakeram_256x128 MY fakeregfile_128x64 R0}
  set links {}
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {![dict exists $expected $master] || [dict get $expected $master] ne $orient} {
      miss macros "[$inst getName] ($master) placed $orient"
    }
    if {$master eq "cube_link"} {
      set box [$inst getBBox]
      lappend links [list [$box xMin] [$box xMax] [$box yMax]]
      # The band of lane buffers lies between the core's top edge and the
      # partitions.
      if {$die_uy - [um [$box yMax]] > $core_margin + $lane_band + 0.5} {
        miss macros "[$inst getName] is not on the north edge"
      }
    }
  }
  if {[llength $links] != 4} {
    miss macros "[llength $links] partitions, not 4"
  }
  set links [lsort -integer -index 0 $links]
  for {set k 1} {$k < [llength $links]} {incr k} {
    set channel [um [expr {[lindex $links $k 0] - [lindex $links [expr {$k - 1}] 1]}]]
    if {$channel < 0 || $channel > $max_channel} {
      miss channels [format "%.2f um between partitions %d and %d" $channel [expr {$k - 1}] $k]
    }
  }
  if {$misses == 0} {
    pass macros "[llength $blocks] blocks in their orientation"
  }
}

# No standard cell within the halo of a block
set crowded 0
foreach inst $blocks {
  set box [$inst getBBox]
  set reach [expr {round(($halo - 0.1) * $dbu)}]
  set lx [expr {[$box xMin] - $reach}]
  set ly [expr {[$box yMin] - $reach}]
  set ux [expr {[$box xMax] + $reach}]
  set uy [expr {[$box yMax] + $reach}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $lx && [$cell_box xMin] < $ux && [$cell_box yMax] > $ly && [$cell_box yMin] < $uy} {
      incr crowded
    }
  }
}
if {$crowded > 0} {
  miss keep_outs "$crowded cells inside a block's halo"
} elseif {[llength $blocks] > 0} {
  pass keep_outs "halos of [llength $blocks] blocks clear"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is walked from its scan_in port through the SI pins to its
# scan_out port. Every scan flip-flop must lie on exactly one chain, and a
# chain on one clock tree.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set next "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A" || $next eq "NULL"} { set next [$iterm getNet] }
      }
    }
    set net $next
  }
  return unknown
}

# Nets reached from a net through buffers and inverters, which repair puts
# on the chain and at its ports
proc reach {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0 && [llength $nets] < 64} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set cell [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { continue }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set on_chain {}
foreach index $chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set out   [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss chains "no ports for chain $index"
    continue
  }
  set nets [reach [$bterm getNet]]
  set length 0
  set roots {}
  while {1} {
    set next ""
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      break
    }
    dict set on_chain [$next getName] $index
    dict set roots [clock_root $next] 1
    incr length
    set qn [[$next findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set nets {}
      break
    }
    set nets [reach $qn]
  }
  if {$length == 0 || [lsearch -exact $nets [$out getNet]] < 0} {
    miss chains "chain $index does not reach scan_out\[$index\]"
  } elseif {[llength [dict keys $roots]] != 1} {
    miss chains "chain $index spans clock trees [dict keys $roots]"
  } else {
    pass chains "chain $index: $length flip-flops on [dict keys $roots]"
  }
}

set loose 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0} {
  miss chains "$loose scan flip-flops on no chain"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set config [open $::env(CHECK_CONFIG)]
set text [read $config]
close $config
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer] || $max_layer ne $top_layer} {
  miss routing_layers "MAX_ROUTING_LAYER is not $top_layer"
} else {
  pass routing_layers "signals up to $top_layer"
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss routing_layers "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets held"
exit 0
