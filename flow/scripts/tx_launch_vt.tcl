# =============================================================================
# tx_launch_vt.tcl : transmit launch cluster moved to SLVT
# =============================================================================

# The cluster is found from the pins: the cell that drives each tx port and
# the cells behind it, down to and including the launch flip-flops.
set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc launch_cone {inst depth} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return {}
  }
  set cone [list $inst]
  if {[$master isSequential] || $depth == 0} {
    return $cone
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL"} {
      set cone [concat $cone [launch_cone $driver [expr {$depth - 1}]]]
    }
  }
  return $cone
}

set cluster {}
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(data|clk)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "NULL"} {
    set cluster [concat $cluster [launch_cone $driver 3]]
  }
}

set moved 0
foreach inst [lsort -unique $cluster] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set fast [$db findMaster "${stem}SL"]
  if {$fast ne "NULL" && [$inst swapMaster $fast]} {
    $inst setDoNotTouch 1
    incr moved
  }
}
puts "tx_launch_vt: $moved cells of the launch cluster in SLVT"
