# =============================================================================
# cts_setup.tcl : tx launch cluster on leaf buffers of its own
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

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
  foreach pin {A1 B1 A2 B2} {
    set flop [[driver_iterm [[$merge findITerm $pin] getNet]] getInst]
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
# The cluster is cut by x into TX_LEAF_COUNT groups in pin order, each on a
# strong leaf buffer below its middle. With more than one group, a buffer of
# their own drives all the leaves, so data and tx_clk share the clock path
# up to it. The cells are wired before the tree and kept dont_touch, so the
# tree ends at the first of them.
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
  $inst setDoNotTouch 1
}

proc mean_x {iterms} {
  set sum 0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set by_x {}
foreach iterm $clock_iterms {
  lappend by_x [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
}
set clock_iterms [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]

set leaf_master [$db findMaster $::env(TX_LEAF_BUFFER)]
set count $::env(TX_LEAF_COUNT)
set leaf_source $source_net
if {$count > 1} {
  set root [odb::dbInst_create $block [$db findMaster $::env(TX_ROOT_BUFFER)] tx_launch_root]
  set leaf_source [odb::dbNet_create $block tx_launch_root_clk]
  $leaf_source setSigType CLOCK
  [$root findITerm A] connect $source_net
  [$root findITerm Y] connect $leaf_source
  place_below $root [mean_x $clock_iterms] [lindex $rows 7]
}

# The leaf nets span the cluster, so their far pins come near the clock
# slew limit. Double width and spacing on the clock layers lower their
# resistance.
create_ndr -name tx_leaf_rule -width {M4:M5 *2} -spacing {M4:M5 *2}

set total [llength $clock_iterms]
for {set group 0} {$group < $count} {incr group} {
  set members [lrange $clock_iterms [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
  set suffix [expr {$count > 1 ? $group : ""}]
  set leaf [odb::dbInst_create $block $leaf_master tx_launch_leaf$suffix]
  set leaf_net [odb::dbNet_create $block tx_launch_clk$suffix]
  $leaf_net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $leaf_source
  [$leaf findITerm Y] connect $leaf_net
  place_below $leaf [mean_x $members] [lindex $rows 6]
  $leaf_net setDoNotTouch 1
  assign_ndr -ndr tx_leaf_rule -net [$leaf_net getName]
  puts "cts_setup: [llength $members] launch clock pins on [$leaf getName]"
}
$leaf_source setDoNotTouch [expr {$count > 1}]
