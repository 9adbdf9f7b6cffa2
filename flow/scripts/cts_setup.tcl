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

proc place_below {inst x row} {
  set site [[$row getSite] getWidth]
  set x0 [lindex [$row getOrigin] 0]
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x0 + (($x - $x0) / $site) * $site}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
}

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

# Leaves by launch edge (DFFH and DFFL), each below the middle of the
# cluster, the rising edge's in the first row under it.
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
  lassign [tree_buffer tx_launch_leaf$group $leaf_master $x [lindex $rows [expr {$::plan_tx_rows + $group}]]] leaf leaf_net
  set members 0
  foreach iterm [dict get $edge_groups $edge] {
    $iterm disconnect
    $iterm connect $leaf_net
    incr members
  }
  $leaf_net setDoNotTouch 1
  assign_ndr -ndr tx_leaf_rule -net [$leaf_net getName]
  lappend nodes [list $leaf $x]
  puts "cts_setup: $members launch clock pins (DFF$edge) on [$leaf getName]"
  incr group
}
set count $group

# One root below the cluster's middle drives both leaves.
set xs [lmap node $nodes {lindex $node 1}]
set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
lassign [tree_buffer tx_launch_root [$db findMaster $::env(TX_ROOT_BUFFER)] $x [lindex $rows [expr {$::plan_tx_rows + $count}]]] root root_net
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
