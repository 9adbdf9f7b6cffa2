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

# -----------------------------------------------------------------------------
# Clock lane
# -----------------------------------------------------------------------------
# Stronger flops and a weaker merge cell on the tx_clk lane delay the clock
# edge at its pin by about 8 ps against the data lanes, which centres the
# lanes in the window at both corners (runs/cube_link-07-launch.rst).
set clock_cells {
  DFFHQNx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL
  DFFLQNx1_ASAP7_75t_SL DFFLQNx2_ASAP7_75t_SL
  AO22x2_ASAP7_75t_SL   AO22x1_ASAP7_75t_SL
}
set resized 0
foreach inst [$block getInsts] {
  if {![string match u_tx_launch.u_clock_merge.* [$inst getName]]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![dict exists $clock_cells $name]} {
    continue
  }
  $inst setDoNotTouch 0
  if {[$inst swapMaster [$db findMaster [dict get $clock_cells $name]]]} {
    incr resized
  }
  $inst setDoNotTouch 1
}
if {[$block findInst u_tx_launch.u_clock_merge.u_merge_cell] ne "NULL"} {
  if {$resized != 5} {
    error "tx_launch_vt: $resized cells of the clock lane resized, 5 expected"
  }
  puts "tx_launch_vt: clock lane resized"
}
