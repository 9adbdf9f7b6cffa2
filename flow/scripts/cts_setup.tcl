# =============================================================================
# cts_setup.tcl : tx launch cluster on leaf buffers of its own
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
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
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(data\[|clk$)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer [[driver_iterm [$bterm getNet]] getInst]
  set merge [[driver_iterm [[$buffer findITerm A] getNet]] getInst]
  foreach flop [lindex [tx_lane_cells $merge] 1] {
    lappend clock_iterms [$flop findITerm CLK]
  }
}

set clock_nets [lsort -unique [lmap iterm $clock_iterms {[$iterm getNet] getName}]]
if {[llength $clock_nets] != 1} {
  error "cts_setup: launch cluster on [llength $clock_nets] clock nets: $clock_nets"
}
set source_net [[lindex $clock_iterms 0] getNet]

# -----------------------------------------------------------------------------
# Leaf buffers
# -----------------------------------------------------------------------------
# The cluster spans about 56 um of pins, too far for one leaf net: the far
# lanes' clock came 11 ps after tx_clk's through the wire alone. It is cut by
# x into TX_LEAF_COUNT groups of whole lanes, each on a leaf buffer below its
# middle. The cells are wired before the tree and kept dont_touch, so the
# tree ends at their root.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lmap item [lsort -integer -decreasing -index 0 $rows] {lindex $item 1}]

proc place_below {inst x row} {
  set site [[$row getSite] getWidth]
  set x0 [lindex [$row getOrigin] 0]
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x0 + (($x - $x0) / $site) * $site}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
}

# Lanes by x, each with its four clock pins
set lanes {}
foreach iterm $clock_iterms {
  dict lappend lanes [lindex [[$iterm getInst] getLocation] 0] $iterm
}
set lane_xs [lsort -integer [dict keys $lanes]]

set count $::env(TX_LEAF_COUNT)

# The leaf and root nets are wide on M4 and M5, so that their wire delay
# spreads little along the cluster.
set width $::env(TX_LEAF_WIDTH)
create_ndr -name tx_leaf_rule -width "M4:M5 *$width" -spacing "M4:M5 *2"

proc tree_buffer {name master x row} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_below $inst $x $row
  return [list $inst $net]
}

# Leaves, each below the middle of its lanes
set leaf_master [$db findMaster $::env(TX_LEAF_BUFFER)]
set nodes {}
set total [llength $lane_xs]
for {set group 0} {$group < $count} {incr group} {
  set xs [lrange $lane_xs [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  lassign [tree_buffer tx_launch_leaf$group $leaf_master $x [lindex $rows 6]] leaf leaf_net
  set members 0
  foreach lane_x $xs {
    foreach iterm [dict get $lanes $lane_x] {
      $iterm disconnect
      $iterm connect $leaf_net
      incr members
    }
  }
  $leaf_net setDoNotTouch 1
  assign_ndr -ndr tx_leaf_rule -net [$leaf_net getName]
  lappend nodes [list $leaf $x]
  puts "cts_setup: $members launch clock pins on [$leaf getName]"
}

# One root below the cluster's middle drives every leaf, so only the leaf
# buffer and its wires differ between a lane and tx_clk.
set xs [lmap node $nodes {lindex $node 1}]
set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
lassign [tree_buffer tx_launch_root [$db findMaster $::env(TX_ROOT_BUFFER)] $x [lindex $rows 7]] root root_net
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
