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
# Lane cells
# -----------------------------------------------------------------------------
# The sizes are those of the launch study's best structure at TT
# (runs/cube_link-08-launch-study.rst). The data lanes take stronger falling
# flops and a weaker merge. The clock lane takes the strongest flops, and
# its AO22 becomes a NAND2 pair into a last NAND2, whose stages alternate in
# sense, which delays and centres the tx_clk edges on the data lanes.
proc resize_cells {pattern sizes} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match $pattern [$inst getName]] || ![dict exists $sizes $name]} {
      continue
    }
    $inst setDoNotTouch 0
    if {![$inst swapMaster [[ord::get_db] findMaster [dict get $sizes $name]]]} {
      error "tx_launch_vt: [$inst getName] not resized"
    }
    $inst setDoNotTouch 1
    incr resized
  }
  return $resized
}

# Only the partition holds the cluster; the top sees it as one cell.
set merge [$block findInst u_tx_launch.u_clock_merge.u_merge_cell]
if {$merge ne "NULL"} {
  set lane_sizes [dict create \
    DFFLQNx1_ASAP7_75t_SL $::env(TX_DATA_FALL_FLOP) \
    AO22x2_ASAP7_75t_SL   $::env(TX_DATA_MERGE)]
  set resized [resize_cells {u_tx_launch.lane?*.u_lane_merge.*} $lane_sizes]

  set clock_sizes [dict create \
    DFFHQNx1_ASAP7_75t_SL $::env(TX_CLOCK_RISE_FLOP) \
    DFFLQNx1_ASAP7_75t_SL $::env(TX_CLOCK_FALL_FLOP)]
  set clock_resized [resize_cells {u_tx_launch.u_clock_merge.*} $clock_sizes]

  if {$resized != 96 || $clock_resized != 4} {
    error "tx_launch_vt: $resized lane cells and $clock_resized clock lane flops resized, 96 and 4 expected"
  }

  # Clock lane merge
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 Y} {
    dict set nets $pin [[$merge findITerm $pin] getNet]
  }
  $merge setDoNotTouch 0
  odb::dbInst_destroy $merge
  set first [$db findMaster $::env(TX_CLOCK_NAND_FIRST)]
  set rise_pair  [odb::dbInst_create $block $first u_tx_launch.u_clock_merge.u_merge_rise]
  set other_pair [odb::dbInst_create $block $first u_tx_launch.u_clock_merge.u_merge_other]
  set last [odb::dbInst_create $block [$db findMaster $::env(TX_CLOCK_NAND_LAST)] \
    u_tx_launch.u_clock_merge.u_merge_cell]
  set inner_rise  [odb::dbNet_create $block u_tx_launch.u_clock_merge.merge_rise]
  set inner_other [odb::dbNet_create $block u_tx_launch.u_clock_merge.merge_other]
  [$rise_pair findITerm A] connect [dict get $nets A1]
  [$rise_pair findITerm B] connect [dict get $nets A2]
  [$rise_pair findITerm Y] connect $inner_rise
  [$other_pair findITerm A] connect [dict get $nets B1]
  [$other_pair findITerm B] connect [dict get $nets B2]
  [$other_pair findITerm Y] connect $inner_other
  [$last findITerm A] connect $inner_rise
  [$last findITerm B] connect $inner_other
  [$last findITerm Y] connect [dict get $nets Y]
  foreach inst [list $rise_pair $other_pair $last] {
    $inst setDoNotTouch 1
  }
  puts "tx_launch_vt: lane cells resized, clock lane merged by a NAND2 pair"
}
