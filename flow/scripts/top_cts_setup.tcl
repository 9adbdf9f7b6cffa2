# =============================================================================
# top_cts_setup.tcl : core_clk trunk, column taps and partition branches
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock gates
# -----------------------------------------------------------------------------
# A macro clock pin loads its gate with 25 fF, which an x1 gate drives in
# about 190 ps at SS. Each gate that drives a macro clock pin is taken to x4.
set macro_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq "cube_link"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^ICGx\d+_(ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> suffix]} {
        $gate swapMaster [$db findMaster ICGx4_$suffix]
        lappend macro_gates $gate
      }
    }
  }
}
puts "top_cts_setup: [llength $macro_gates] macro clock gates at x4"

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places an instance on the row segment nearest (x, y), at a site. Rows are
# cut by the macro halos, and the clock pin lies beside a retry buffer. The
# clock tree stage legalizes the cell afterwards.
proc place_on_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set near_x [expr {min(max($x, [$box xMin] + $width), [$box xMax] - $width)}]
    set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x $near_x
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {$best_x - $width / 2}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master_name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_on_row $inst $x $y
  return $output
}

# -----------------------------------------------------------------------------
# Columns and pins
# -----------------------------------------------------------------------------
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cube_link"} {
    lappend links [list [[$inst getBBox] xMin] $inst]
  }
}
set links [lmap item [lsort -integer -index 0 $links] {lindex $item 1}]

set port_net [[$block findBTerm core_clk] getNet]
lassign [center [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] port_x port_y
set mux [$block findInst u_core_clock_mux.u_mux]
set mux_net [[$mux findITerm Y] getNet]
set core [$block getCoreArea]
set trunk_y [expr {[$core yMin] + [um $::env(TOP_TRUNK_Y)]}]

# The placer pulls the root multiplexer towards the partitions. It goes back
# to the clock pin, where the trunk starts.
place_on_row $mux $port_x [expr {[$core yMin] + [um 1.0]}]

# -----------------------------------------------------------------------------
# Sinks of the top
# -----------------------------------------------------------------------------
# The macro clock gates are taken off the clock here and hung on the built
# tree by top_cts_repair.tcl, at the level where the macros meet the
# registers, because the tree builder taps a gate with one macro behind it
# early. The registers are cut by x into one group a column, of equal counts,
# since the placer gathers most of them in the middle columns and unequal
# groups would get trees of unequal depth.
set registers {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[lsearch -exact $macro_gates $inst] >= 0} {
    $iterm disconnect
    continue
  }
  lappend registers [list [lindex [$inst getLocation] 0] $iterm]
}
set registers [lmap item [lsort -integer -index 0 $registers] {lindex $item 1}]

set group_count [llength $links]
set total [llength $registers]
set groups {}
for {set k 0} {$k < $group_count} {incr k} {
  lappend groups [lrange $registers [expr {$k * $total / $group_count}] \
    [expr {($k + 1) * $total / $group_count - 1}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------
# Both trunks run from the clock pin to the middle of the band and then east
# and west, one for the top's registers behind the root multiplexer and one
# for the partitions' core_clk pins, which have multiplexers of their own.
set trunk_buffer $::env(TOP_TRUNK_BUFFER)
set tap_buffer   $::env(TOP_TAP_BUFFER)
set trunk_nets   {}
set tap_nets     {}

set top_root [clock_buffer core_clk_trunk $trunk_buffer $mux_net [expr {$port_x - [um 3]}] $trunk_y]
set link_root [clock_buffer core_clk_link_trunk $trunk_buffer $port_net [expr {$port_x + [um 3]}] $trunk_y]
lappend trunk_nets $top_root $link_root

set half_count [expr {$group_count / 2}]
for {set half 0} {$half < 2} {incr half} {
  set first [expr {$half * $half_count}]
  set last  [expr {($half + 1) * $half_count - 1}]
  set side  [lindex {west east} $half]

  # Register taps, with their half of the trunk between them
  set tap_points [lmap group [lrange $groups $first $last] {centroid $group}]
  set half_x [expr {([lindex $tap_points 0 0] + [lindex $tap_points end 0]) / 2}]
  set top_half [clock_buffer core_clk_$side $trunk_buffer $top_root $half_x $trunk_y]
  lappend trunk_nets $top_half
  for {set k $first} {$k <= $last} {incr k} {
    lassign [lindex $tap_points [expr {$k - $first}]] tap_x tap_y
    set tap [clock_buffer core_clk_tap$k $tap_buffer $top_half $tap_x $tap_y]
    foreach iterm [lindex $groups $k] {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tap_nets $tap
    puts "top_cts_setup: [llength [lindex $groups $k]] registers on [$tap getName]"
  }

  # Partition branches, each just below its core_clk pin
  set members [lrange $links $first $last]
  set link_x [expr {([[[lindex $members 0] getBBox] xMin] + [[[lindex $members end] getBBox] xMax]) / 2}]
  set link_half [clock_buffer core_clk_link_$side $trunk_buffer $link_root $link_x $trunk_y]
  lappend trunk_nets $link_half
  foreach link $members {
    set pin [$link findITerm core_clk]
    lassign [center [$pin getBBox]] pin_x pin_y
    $pin disconnect
    set branch [clock_buffer core_clk_[$link getName] $tap_buffer $link_half $pin_x \
      [expr {[[$link getBBox] yMin] - [um 1.0]}]]
    $pin connect $branch
    lappend trunk_nets $branch
  }
}

# The trunk is held, so that neither the tree builder nor repair buffers it
# again. Double width and spacing lower its resistance.
create_ndr -name top_trunk_rule -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr top_trunk_rule -net [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# -----------------------------------------------------------------------------
# cfg_clk
# -----------------------------------------------------------------------------
set cfg_net [[[$block findInst u_cfg_clock_mux.u_mux] findITerm Y] getNet]
$cfg_net rename cfg_clk_root
$cfg_net setSigType CLOCK

# The builder takes the tap nets alone, so the trunk is not buffered again.
set ::env(CTS_ARGS) [list -clk_nets [concat [lmap net $tap_nets {$net getName}] cfg_clk_root] \
  -sink_clustering_enable -repair_clock_nets -max_skew $::env(TOP_TAP_SKEW)]

# Clock wires are priced on M5, where the trunks run.
set_wire_rc -clock -layer M5
