# =============================================================================
# tx_lanes.tcl : cells of a transmit lane behind its merge
# =============================================================================

proc tx_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc tx_input_driver {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "tx_lanes: [$inst getName] pin $pin is not connected"
  }
  return [tx_driver $net]
}

# Merge cells and launch flops of the lane whose last merge cell is given.
# The flops come as rise_true, rise_comp, fall_comp, fall_true, the order of
# the rows they take under the pin. A data lane merges in one AO22, and the
# clock lane in a NAND2 pair into a last NAND2.
proc tx_lane_cells {merge} {
  if {[string match AO22* [[$merge getMaster] getName]]} {
    set merges [list $merge]
    set flops [lmap pin {A1 B1 A2 B2} {tx_input_driver $merge $pin}]
  } else {
    set rise_pair [tx_input_driver $merge A]
    set other_pair [tx_input_driver $merge B]
    set merges [list $rise_pair $other_pair $merge]
    set flops [list [tx_input_driver $rise_pair A] [tx_input_driver $other_pair A] \
                    [tx_input_driver $rise_pair B] [tx_input_driver $other_pair B]]
  }
  foreach flop $flops {
    if {$flop eq "NULL" || ![[$flop getMaster] isSequential]} {
      error "tx_lanes: a merge input of [$merge getName] has no launch flop"
    }
  }
  return [list $merges $flops]
}
