# =============================================================================
# top_cts_repair.tcl : macro gates on the tree, then timing repair
# =============================================================================

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock gates
# -----------------------------------------------------------------------------
# Each gate that top_cts_setup.tcl took off the clock is hung on the net of
# its half of the tree whose arrival, plus the gate's own delay, is nearest
# the registers' target arrival. The trunk's own nets count, because a gate
# and its macro take about 100 ps at SS.
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The tree builder may use the kit's clock inverters (CKINVDC) as well as
# its buffers and inverters.
proc tree_nets {net parity} {
  set nets [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINVDC)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set next [expr {$kind eq "BUF" ? $parity : !$parity}]
      lappend nets {*}[tree_nets $output $next]
    }
  }
  return $nets
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend gates $inst
  }
}

# The tap of a gate is the nearest in x.
set ::taps {}
for {set k 0} {[$block findInst core_clk_tap$k] ne "NULL"} {incr k} {
  lappend ::taps [$block findInst core_clk_tap$k]
}

proc nearest_tap {inst} {
  set x [lindex [$inst getLocation] 0]
  set best 0
  for {set k 1} {$k < [llength $::taps]} {incr k} {
    set best_x [lindex [[lindex $::taps $best] getLocation] 0]
    if {abs([lindex [[lindex $::taps $k] getLocation] 0] - $x) < abs($best_x - $x)} {
      set best $k
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# The partitions' branches are brought to the latest of them, and each
# column's registers to TOP_LEAF_OFFSET after it, by buffers ahead of the
# branch or tap. The offset puts the top's registers inside the partitions'
# own leaves, whose spread with the derates takes most of the skew limit.
proc tap_registers {k} {
  set pins {}
  foreach item $::column_nets($k) {
    foreach iterm [[lindex $item 0] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [[$iterm getInst] getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "top_cts_repair: no register clock pins to take the mean of"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Puts a delay buffer in front of a tree buffer, next to it.
proc delay_ahead {inst index} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name [$inst getName]_delay$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set held [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$inst getOrient]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $output setDoNotTouch 1
}

set link_branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cube_link"} {
    lappend link_branches [list [$inst getName] [$block findInst core_clk_[$inst getName]]]
  }
}
set latest 0.0
foreach item $link_branches {
  set latest [expr {max($latest, [pin_arrival [lindex $item 0]/core_clk])}]
}
foreach item $link_branches {
  lassign $item link branch
  for {set index 0} {$index < 4 && [pin_arrival $link/core_clk] < $latest - $::env(TOP_DELAY_STEP) / 2.0} {incr index} {
    delay_ahead $branch $index
    estimate_parasitics -placement
  }
  puts [format "top_cts_repair: %s/core_clk at %.1f ps after %d delay buffers" $link [pin_arrival $link/core_clk] $index]
}

set target [expr {$latest + $::env(TOP_LEAF_OFFSET)}]
for {set k 0} {$k < [llength $::taps]} {incr k} {
  set ::column_nets($k) [tree_nets [$block findNet core_clk_tap${k}_clk] 0]
  set pins [tap_registers $k]
  for {set index 0} {$index < 8 && [mean_arrival $pins] < $target - $::env(TOP_DELAY_STEP) / 2.0} {incr index} {
    delay_ahead [lindex $::taps $k] $index
    estimate_parasitics -placement
  }
  puts [format "top_cts_repair: tap %d, %d registers at %.1f ps mean after %d delay buffers (target %.1f)" \
    $k [llength $pins] [mean_arrival $pins] $index $target]
}
set register_mean $target

# Each gate gets a feed buffer of its own, which stands beside the tree
# buffer it hangs on and drives the long wire to the gate. Hung straight on
# a delay buffer, the gates' wires slowed that buffer's whole column by up
# to 70 ps. The feed's delay is read with it beside its column's tap.
proc place_beside {inst net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $inst setLocation $x $y
      $inst setOrient [[$iterm getInst] getOrient]
      $inst setPlacementStatus PLACED
      return
    }
  }
}

set macro_target [expr {$register_mean + $::env(TOP_MACRO_OFFSET)}]
set feeds {}
foreach gate $gates {
  set tap [lindex $::taps [nearest_tap $gate]]
  set tap_net [[$tap findITerm Y] getNet]
  set name [$gate getName]_feed
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$feed findITerm Y] connect $output
  [$gate findITerm CLK] connect $output
  set held [$tap_net isDoNotTouch]
  $tap_net setDoNotTouch 0
  [$feed findITerm A] connect $tap_net
  $tap_net setDoNotTouch $held
  place_beside $feed $tap_net
  dict set feeds $gate $feed
}
estimate_parasitics -placement
foreach gate $gates {
  set feed [dict get $feeds $gate]
  set macro_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/GCLK]] \
    -filter "direction==input"] 0]
  set delay($gate) [expr {[get_property $macro_pin arrival_max_rise] - [pin_arrival [$feed getName]/A]}]
}

foreach gate $gates {
  set feed [dict get $feeds $gate]
  set best ""
  set best_error 1e9
  set side [expr {[nearest_tap $gate] < [llength $::taps] / 2 ? "west" : "east"}]
  foreach item [tree_nets [$block findNet core_clk_${side}_clk] 0] {
    lassign $item net parity
    if {$parity || [string match *_feed_clk [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/Y
      }
    }
    if {$driver eq ""} {
      continue
    }
    set error [expr {abs([pin_arrival $driver] + $delay($gate) - $macro_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set feed_input [$feed findITerm A]
  set old [$feed_input getNet]
  set old_held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $feed_input disconnect
  $old setDoNotTouch $old_held
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  $feed_input connect $best
  $best setDoNotTouch $held
  place_beside $feed $best
  $feed setDoNotTouch 1
  [[$feed findITerm Y] getNet] setDoNotTouch 1
  puts [format "top_cts_repair: %s fed from %s (feed and gate %.1f ps, off by %.1f ps)" \
    [$gate getName] [$best getName] $delay($gate) $best_error]
}

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree is complete.
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# The tx windows reach the top through the partitions' lumped Liberty arcs,
# whose 5% derate on the whole partition clock path reads a hold miss of
# about 77 ps that no cell of the top can mend. They are signed in flat
# timing, so the top's repairs leave them out.
set_false_path -to [get_ports tx_data*]
estimate_parasitics -placement

# The chain-3 ends count from the partitions' rx_clk registers, which only
# flat timing sees.
source [file join [file dirname [info script]] top_chain_budgets.tcl]
chain_budgets $::env(TOP_LINK_LATENCY_DIR) $::scan_delay
report_clock_latency -include_internal_latency -clock core_clk
report_clock_skew -include_internal_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
# As in the partition: the chains were stitched by place before the tree, and
# a link between two leaves asks for a hold buffer against the derate below
# their common buffer.
source [file join [file dirname [info script]] scan_restitch.tcl]

# -----------------------------------------------------------------------------
# Input port buffers back at their pins
# -----------------------------------------------------------------------------
# The net from an input port to its buffer is held, so no repair touches it,
# yet placement pulls the buffer toward its loads. The scan_in buffers, whose
# chains start across the die from their pins, lay up to 440 um from them,
# and scan_in[13]'s wire broke the slew limit at its buffer (0.437 ns
# against 0.32 at SS, run signoff-10). Each buffer farther from its pin than
# TOP_PORT_BUFFER_REACH moves beside it, so the long wire lies behind the
# buffer, where the repairs below see it; the final legalization places it.
proc pull_port_buffers {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set core  [$block getCoreArea]
  set pulled 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set pin [$bterm getBBox]
    set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $px) + abs($y - $py) <= $reach} {
      continue
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation \
      [expr {max([$core xMin], min($px - $width / 2, [$core xMax] - $width))}] \
      [expr {max([$core yMin], min($py - $height / 2, [$core yMax] - $height))}]
    puts "top_cts_repair: [$bterm getName]'s buffer [$inst getName] moved to its pin"
    incr pulled
  }
  return $pulled
}
puts "top_cts_repair: [pull_port_buffers $::env(TOP_PORT_BUFFER_REACH)] input port buffers moved back to their pins"

# -----------------------------------------------------------------------------
# Test nets
# -----------------------------------------------------------------------------
# The inverted scan_mode net reaches both clock multiplexers and the reset
# bypass across the whole die.
source [file join [file dirname [info script]] test_nets.tcl]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper

# -----------------------------------------------------------------------------
# Shift mode hold
# -----------------------------------------------------------------------------
# In shift mode scan_clk drives the cfg_clk tree and the much later core_clk
# tree, so the register port's crossings and the cfg_clk chain's end become
# paths of one clock with the difference of the insertions as hold skew.
# They are repaired under the shift constraints alone, and the functional
# ones are read again afterwards. The functional clocks are dropped first,
# because the tx_clk clocks on the output ports would otherwise stay behind
# as false hold misses that no buffer can mend.
proc drop_clocks {clocks} {
  foreach clock $clocks {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  delete_clock $clocks
}

drop_clocks [all_clocks]
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# Delay buffers go ahead of the cfg_clk multiplexer's scan input until the
# cfg_clk registers reach the core_clk registers' mean arrival. Hold buffers
# alone would have to carry the whole difference on the crossings' data, and
# broke their one-period bound in functional mode by 143 ps. The functional
# cfg_clk tree is not changed.
proc tree_registers {net} {
  set pins {}
  foreach item [tree_nets $net 0] {
    foreach iterm [[lindex $item 0] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [[$iterm getInst] getName]/CLK
      }
    }
  }
  return $pins
}

proc delay_before {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  $net setDoNotTouch $held
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [[$iterm getInst] getOrient]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $output setDoNotTouch 1
}

set core_registers {}
for {set k 0} {$k < [llength $::taps]} {incr k} {
  lappend core_registers {*}[tap_registers $k]
}
set cfg_registers [tree_registers [$block findNet cfg_clk_root]]
set scan_input [[$block findInst u_cfg_clock_mux.u_mux] findITerm B1]
set core_mean [mean_arrival $core_registers]
for {set index 0} {$index < 48 && [mean_arrival $cfg_registers] < $core_mean - $::env(TOP_DELAY_STEP) / 2.0} {incr index} {
  delay_before $scan_input cfg_clk_scan_delay$index
  estimate_parasitics -placement
}
puts [format "top_cts_repair: %d cfg_clk registers at %.1f ps mean in shift mode after %d delay buffers (core_clk %.1f)" \
  [llength $cfg_registers] [mean_arrival $cfg_registers] $index $core_mean]
# Routing took up to 19 ps from the shift-mode hold of the host inputs,
# whose capture flops sit late on the tree, so these get a wider margin.
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$::hold_args
report_worst_slack -min

# The shift bounds on the link outputs name no clock, so they outlive the
# clocks and would cut the functional tx window. They are removed by name.
drop_clocks [all_clocks]
unset_path_exceptions -from [get_pins {u_link*/tx_clk u_link*/tx_data[*]}] -to [get_ports {tx_clk* tx_data*}]
unset_case_analysis [get_ports {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports tx_data*]   ;# as above
chain_budgets $::env(TOP_LINK_LATENCY_DIR) $::scan_delay

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
