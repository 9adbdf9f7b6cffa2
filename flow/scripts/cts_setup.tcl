# =============================================================================
# cts_setup.tcl : tx launch cluster on leaf buffers of its own
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] tx_lanes.tcl]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# -----------------------------------------------------------------------------
# Cells at the pins
# -----------------------------------------------------------------------------
# The tree builder stops on a dont_touch register, so the fixed cells are
# freed here and held again after the tree.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
  }
}

# -----------------------------------------------------------------------------
# Launch cluster
# -----------------------------------------------------------------------------
# The four launch flops of every lane and of tx_clk, found from the merge
# cell behind each port's buffer.
set clock_iterms {}
set lane_merges {}
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(data\[|clk$)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer [[driver_iterm [$bterm getNet]] getInst]
  set merge [[driver_iterm [[$buffer findITerm A] getNet]] getInst]
  lappend lane_merges $merge
  foreach flop [lindex [tx_lane_cells $merge] 1] {
    lappend clock_iterms [$flop findITerm CLK]
  }
}

# -----------------------------------------------------------------------------
# Feedback trims
# -----------------------------------------------------------------------------
# Each edge of a lane leaves through one of two arcs, its true or its
# complement flop, chosen by the other edge's bit. A flop whose arc is the
# earlier of its edge's two takes a heavier feedback buffer, which brings
# the two arcs closer: every data lane's fall_true flop, which starts the
# data's earliest falling-edge path, and tx_clk's rise_comp and fall_comp
# flops, which start the clock's earliest path of each edge. The trims are
# made here, once the placement is done, because a new placement moves the
# lanes by more than the trims do (run cube_link-18). TX_FEEDBACK_DATA_TRIMS
# and TX_FEEDBACK_CLOCK_TRIMS hold pairs of flop and buffer.
proc feedback_trims {name} {
  set trims [dict create]
  foreach {flop cell} $::env($name) {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "cts_setup: no cell $cell in $name"
    }
    dict set trims $flop $master
  }
  return $trims
}
set data_trims  [feedback_trims TX_FEEDBACK_DATA_TRIMS]
set clock_trims [feedback_trims TX_FEEDBACK_CLOCK_TRIMS]

proc feedback_of {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {_feedback\d+$} [$inst getName]]} {
      return $inst
    }
  }
  error "cts_setup: [$flop getName] has no feedback buffer"
}

set trimmed 0
foreach merge $lane_merges {
  lassign [tx_lane_cells $merge] merges flops
  set trims [expr {[llength $merges] > 1 ? $clock_trims : $data_trims}]
  set buffers [lmap flop $flops {feedback_of $flop}]
  # The buffers share one row; they are packed again from the edge of the
  # tile that the lane's flops keep, in their order.
  set flop_left  [tcl::mathfunc::min {*}[lmap flop $flops {[$flop getBBox] xMin}]]
  set flop_right [tcl::mathfunc::max {*}[lmap flop $flops {[$flop getBBox] xMax}]]
  set left       [tcl::mathfunc::min {*}[lmap buffer $buffers {[$buffer getBBox] xMin}]]
  set y          [lindex [[lindex $buffers 0] getLocation] 1]
  foreach flop $flops buffer $buffers {
    regexp {[^.]+$} [$flop getName] flop_name
    if {[dict exists $trims $flop_name]} {
      if {![$buffer swapMaster [dict get $trims $flop_name]]} {
        error "cts_setup: [$buffer getName] not trimmed"
      }
      incr trimmed
    }
  }
  set span 0
  foreach buffer $buffers {
    incr span [[$buffer getMaster] getWidth]
  }
  set cursor [expr {$left == $flop_left ? $left : $flop_right - $span}]
  foreach buffer [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $buffers] {
    $buffer setPlacementStatus PLACED
    $buffer setLocation $cursor $y
    $buffer setPlacementStatus FIRM
    set cursor [expr {$cursor + [[$buffer getMaster] getWidth]}]
  }
}
puts "cts_setup: $trimmed feedback buffers trimmed"

set clock_nets [lsort -unique [lmap iterm $clock_iterms {[$iterm getNet] getName}]]
if {[llength $clock_nets] != 1} {
  error "cts_setup: launch cluster on [llength $clock_nets] clock nets: $clock_nets"
}
set source_net [[lindex $clock_iterms 0] getNet]

# -----------------------------------------------------------------------------
# Leaf buffers
# -----------------------------------------------------------------------------
# The clock pins are cut by launch edge: a lane is only ever compared with
# tx_clk on one edge, so with every rising-edge flop on one leaf and every
# falling-edge flop on another, each comparison shares its clock path up to
# the leaf's output. Leaves cut by x (run cube_link-09) left a lane on
# another leaf than tx_clk's with both leaf buffers off the common path, and
# one leaf for the whole cluster (runs cube_link-10 and cube_link-13) spread
# the lanes by its wire. The cells are wired before the tree and kept
# dont_touch, so the tree ends at their root.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap item [lsort -integer -decreasing -index 0 $rows] {lindex $item 1}]

# The tree's buffers are placed FIRM at set rows and site offsets below
# the cluster, so that the placement of the rest of the partition never
# moves them. Left to the legalizer, they went wherever the rows had room,
# and where a leaf's driver sat decided how the router joined it to its
# trunk: a falling leaf just below tx_clk's tile fed that tile's flops
# apart from the trunk, 2 ps ahead of every other lane (run cube_link-18).
# Movable cells in the way are left to the legalizer; fixed cells (taps)
# are stepped over to the east.
proc place_below {inst x row shift} {
  set block [ord::get_db_block]
  set site [[$row getSite] getWidth]
  set x0 [lindex [$row getOrigin] 0]
  set y  [lindex [$row getOrigin] 1]
  set width [[$inst getMaster] getWidth]
  set left [expr {$x0 + (($x - $width / 2 - $x0) / $site + $shift) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isFixed]} {
        continue
      }
      set box [$other getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $left + $width && [$box xMax] > $left} {
        set left [expr {$x0 + (([$box xMax] - $x0 + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
}

# The leaf and root nets carry a rule of wider wires on M4 and M5; the
# router draws the segments near clock pins at the default width
# (run cube_link-17).
set width $::env(TX_LEAF_WIDTH)
create_ndr -name tx_leaf_rule -width "M4:M5 *$width" -spacing "M4:M5 *2"

proc tree_buffer {name master x row shift} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_below $inst $x $row $shift
  return [list $inst $net]
}

# Rows below the cluster's last row, and offsets east of its middle in
# sites, of the rising leaf, the falling leaf and the root
# (TX_TREE_ROWS, TX_TREE_SHIFTS)
lassign $::env(TX_TREE_ROWS) rise_row fall_row root_row
lassign $::env(TX_TREE_SHIFTS) rise_shift fall_shift root_shift
set tree_rows   [dict create H $rise_row L $fall_row]
set tree_shifts [dict create H $rise_shift L $fall_shift]

# Leaves by launch edge (DFFH and DFFL), each below the middle of the
# cluster.
set leaf_master [$db findMaster $::env(TX_LEAF_BUFFER)]
set nodes {}
set edge_groups {}
foreach iterm $clock_iterms {
  dict lappend edge_groups [string index [[[$iterm getInst] getMaster] getName] 3] $iterm
}
set all_xs [lmap iterm $clock_iterms {lindex [[$iterm getInst] getLocation] 0}]
set x [expr {([tcl::mathfunc::min {*}$all_xs] + [tcl::mathfunc::max {*}$all_xs]) / 2}]
set group 0
foreach edge [lsort [dict keys $edge_groups]] {
  set row [lindex $rows [expr {$::plan_tx_rows + [dict get $tree_rows $edge]}]]
  lassign [tree_buffer tx_launch_leaf$group $leaf_master $x $row [dict get $tree_shifts $edge]] leaf leaf_net
  set members 0
  foreach iterm [dict get $edge_groups $edge] {
    $iterm disconnect
    $iterm connect $leaf_net
    incr members
  }
  $leaf_net setDoNotTouch 1
  assign_ndr -ndr tx_leaf_rule -net [$leaf_net getName]
  lappend nodes [list $leaf $x]
  puts "cts_setup: $members launch clock pins (DFF$edge) on [$leaf getName] at [$leaf getLocation]"
  incr group
}
set count $group

# One root below the cluster's middle drives both leaves.
set xs [lmap node $nodes {lindex $node 1}]
set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
lassign [tree_buffer tx_launch_root [$db findMaster $::env(TX_ROOT_BUFFER)] $x \
  [lindex $rows [expr {$::plan_tx_rows + $root_row}]] $root_shift] root root_net
foreach node $nodes {
  [[lindex $node 0] findITerm A] connect $root_net
}
$root_net setDoNotTouch 1
assign_ndr -ndr tx_leaf_rule -net [$root_net getName]
[$root findITerm A] connect $source_net
foreach inst [$block getInsts] {
  if {[string match tx_launch_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "cts_setup: launch tree of one root and $count leaves"
