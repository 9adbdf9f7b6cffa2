# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_repair.tcl]

set block [ord::get_db_block]
set report_dir $::env(ECO_DIR)

# -----------------------------------------------------------------------------
# Constraints and sign-off parasitics
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# The tx window is set by the fixed launch cluster and the lane buffers,
# which no repair may resize or buffer around, so this session leaves the
# window out. Sign-off still judges it.
set_false_path -to [get_ports -quiet tx_data*]

read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# At the top, the chain-3 ends count from the partitions' rx_clk registers,
# as in the tree stage (top_chain_budgets.tcl).
if {[info exists ::env(TOP_LINK_LATENCY_DIR)]} {
  source [file join [file dirname [info script]] top_chain_budgets.tcl]
  chain_budgets $::env(TOP_LINK_LATENCY_DIR) $::scan_delay
}

# Cells at the pins stay as placed
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED}} {
    $inst setDoNotTouch 1
  }
}

proc worst_slack {side corner} {
  set end [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  return [expr {$end eq "" ? "none" : [format %.1f [get_property $end slack]]}]
}

set out [open $report_dir/eco_slack.rpt w]
foreach corner {slow fast} {
  puts $out [format "before %-5s setup %8s ps  hold %8s ps" $corner \
    [worst_slack max $corner] [worst_slack min $corner]]
}
close $out

# -----------------------------------------------------------------------------
# Net and cell snapshot
# -----------------------------------------------------------------------------
# A net whose pins change or move loses its wires and is routed again.
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_key $net]
  }
}
set before_masters {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_args -verbose

# Shift mode hold on the same parasitics. Its constraints go last, because
# nothing after them needs the functional ones. The functional clocks go
# first, since the forwarded tx clocks would otherwise stay behind as hold
# misses that no buffer can mend.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
delete_clock [all_clocks]
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
# The repair pads endpoints that meet hold narrowly even when none misses
# the margin, and in this pass it cannot see the functional setup paths: in
# run cube_link-12 it slowed a shared input buffer and broke a functional
# setup path by 18 ps. So the pass runs only when shift hold misses the
# margin at a corner.
set out [open $report_dir/eco_slack.rpt a]
set shift_short 0
foreach corner {slow fast} {
  set slack [worst_slack min $corner]
  puts $out [format "shift  %-5s hold %8s ps" $corner $slack]
  if {$slack ne "none" && $slack < $::env(ECO_HOLD_MARGIN)} {
    set shift_short 1
  }
}
close $out
if {$shift_short} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_args -verbose
} else {
  puts "eco: shift-mode hold meets the margin at both corners, so it is not repaired"
}

# -----------------------------------------------------------------------------
# Partition chain outputs
# -----------------------------------------------------------------------------
# A partition's timing view is written in functional mode and has no arc
# from its scan clock, so in shift mode the top times no path from the
# partition's last chain flop to its scan output; flat timing does, and put
# such ports short of the tester's hold (runs signoff-09 and signoff-11).
# Each scan output that a partition drives gets one delay cell ahead of its
# port buffer.
proc chain_source {iterm} {
  set inst [$iterm getInst]
  while {[[$inst getMaster] getType] ne "BLOCK"} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
  }
  return $inst
}

# A port that flat timing finds short gets a longer delay cell of its own,
# named in ECO_CHAIN_DELAY_PORTS as port=cell. An entry that names no port,
# no cell, or a port that no partition chain ends on stops the stage.
set port_masters {}
if {[info exists ::env(ECO_CHAIN_DELAY_PORTS)]} {
  foreach pair $::env(ECO_CHAIN_DELAY_PORTS) {
    lassign [split $pair =] port cell
    set master [[ord::get_db] findMaster $cell]
    if {$port eq "" || $master eq "NULL" || [$block findBTerm $port] eq "NULL"} {
      error "eco: ECO_CHAIN_DELAY_PORTS entry '$pair' names no port or no cell"
    }
    dict set port_masters $port $master
  }
}

set delayed 0
if {[info exists ::env(ECO_CHAIN_DELAY)] && $::env(ECO_CHAIN_DELAY) ne ""} {
  set default_master [[ord::get_db] findMaster $::env(ECO_CHAIN_DELAY)]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set delay_master $default_master
    if {[dict exists $port_masters [$bterm getName]]} {
      set delay_master [dict get $port_masters [$bterm getName]]
    }
    set port_driver "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_driver $iterm
      }
    }
    if {$port_driver eq "NULL" || [chain_source $port_driver] eq "NULL"} {
      continue
    }
    set port_buffer [$port_driver getInst]
    set input [$port_buffer findITerm A]
    set net [$input getNet]
    set name [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set buffer [odb::dbInst_create $block $delay_master ${name}_chain_delay]
    set output [odb::dbNet_create $block ${name}_chain_delay_out]
    set held [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $port_buffer setDoNotTouch $held
    lassign [$port_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$bterm getName] delayed by [$delay_master getName]"
    dict unset port_masters [$bterm getName]
    incr delayed
  }
}
if {[dict size $port_masters]} {
  error "eco: ECO_CHAIN_DELAY_PORTS names ports that no partition chain ends on: [dict keys $port_masters]"
}
puts "eco: $delayed partition chain outputs delayed"

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_masters $name]} {
    continue
  }
  if {[dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_key $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

source_step_tcl PRE DETAIL_ROUTE
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# Timing after the patch is judged by sign-off on fresh parasitics.
set added [expr {[llength [$block getInsts]] - [dict size $before_masters]}]
set out [open $report_dir/eco_slack.rpt a]
puts $out "cells added $added, nets routed again $rerouted"
close $out

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
