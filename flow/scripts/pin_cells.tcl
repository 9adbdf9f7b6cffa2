# =============================================================================
# pin_cells.tcl : rx capture and tx launch cells at their pins
# =============================================================================

# Runs before the first global placement. Each lane's cells are stacked in the rows
# under its north pin and fixed there, so the placer and repairs leave them.
set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::pin_rows {}
foreach row [$block getRows] {
  lappend ::pin_rows [list [lindex [$row getOrigin] 1] $row]
}
set ::pin_rows [lmap item [lsort -integer -decreasing -index 0 $::pin_rows] {lindex $item 1}]

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] tx_lanes.tcl]

# -----------------------------------------------------------------------------
# Launch tiles and their taps
# -----------------------------------------------------------------------------
# The tx pins are taken in x order, two lanes a tile: a tile starts on the
# site at or below half a pitch west of its first pin and spans two pitches,
# and the lane in its west half is slot 0, the other slot 1 (the last tile of
# an odd count holds one lane). A tap in the cluster's rows moves into the
# last two sites of the nearest tile, which the tile keeps free, so every
# tile is placed alike.
set ::tile_lanes $::plan_tx_tile_lanes
set ::tile_pitch [expr {round($::plan_tx_pitch * $::dbu) * $::tile_lanes}]
set tile_site [[[lindex $::pin_rows 0] getSite] getWidth]
set tile_x0   [[[lindex $::pin_rows 0] getBBox] xMin]
set tx_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^tx_(data\[|clk$)} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend tx_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
  }
}
set ::tile_starts {}
set ::tile_slots  {}
set index 0
foreach item [lsort -integer -index 0 $tx_pins] {
  lassign $item x name
  set slot [expr {$index % $::tile_lanes}]
  if {$slot == 0} {
    set left [expr {$x - $::tile_pitch / (2 * $::tile_lanes)}]
    set start [expr {$tile_x0 + (($left - $tile_x0) / $tile_site) * $tile_site}]
  }
  dict set ::tile_starts $name $start
  dict set ::tile_slots  $name $slot
  incr index
}
set tile_lefts [lsort -integer -unique [dict values $::tile_starts]]
set cluster_left  [lindex $tile_lefts 0]
set cluster_right [expr {[lindex $tile_lefts end] + $::tile_pitch}]

set moved 0
set tap_rows [lmap row [lrange $::pin_rows 0 [expr {$::plan_tx_rows - 1}]] {lindex [$row getOrigin] 1}]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y ni $tap_rows || $x < $cluster_left - $::tile_pitch || $x > $cluster_right} {
    continue
  }
  set tile [expr {max(0, min([llength $tile_lefts] - 1, round(double($x - $cluster_left) / $::tile_pitch)))}]
  set width  [[$inst getMaster] getWidth]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $tile_lefts $tile] + $::tile_pitch - $width}] $y
  $inst setPlacementStatus $status
  incr moved
}
puts "pin_cells: $moved taps moved into the launch tiles"

# Fixed cells (taps) of the top rows, as x ranges by row index
set ::fixed_spans {}
set lowest [lindex [[lindex $::pin_rows [expr {$::plan_tx_rows - 1}]] getOrigin] 1]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $lowest} {
    continue
  }
  for {set index 0} {$index < $::plan_tx_rows} {incr index} {
    if {[lindex [[lindex $::pin_rows $index] getOrigin] 1] == [$box yMin]} {
      dict lappend ::fixed_spans $index [list [$box xMin] [$box xMax]]
    }
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Cells wanted in a row, as {x_centre inst}, by row index
set ::wanted {}

proc want_at_pin {inst x row_index} {
  dict lappend ::wanted $row_index [list $x $inst]
}

# Moves a left edge out of any tap that it overlaps, to the given side
proc clear_taps {left width row_index side} {
  if {![dict exists $::fixed_spans $row_index]} {
    return $left
  }
  foreach span [dict get $::fixed_spans $row_index] {
    lassign $span span_left span_right
    if {$left < $span_right && $left + $width > $span_left} {
      set left [expr {$side eq "right" ? $span_right : $span_left - $width}]
    }
  }
  return $left
}

# Each row is packed from the west in pin order, then pushed back from the
# east edge, so cells stay on sites, clear of taps and of each other.
proc place_wanted {} {
  dict for {row_index items} $::wanted {
    set row   [lindex $::pin_rows $row_index]
    set site  [[$row getSite] getWidth]
    set box   [$row getBBox]
    set x0    [$box xMin]
    set items [lsort -integer -index 0 $items]

    set lefts {}
    set cursor $x0
    foreach item $items {
      lassign $item x inst
      set width [[$inst getMaster] getWidth]
      set left [expr {max($cursor, $x - $width / 2)}]
      set left [expr {$x0 + (($left - $x0 + $site - 1) / $site) * $site}]
      set left [clear_taps $left $width $row_index right]
      lappend lefts $left
      set cursor [expr {$left + $width}]
    }

    set limit [$box xMax]
    for {set index [expr {[llength $items] - 1}]} {$index >= 0} {incr index -1} {
      set inst  [lindex $items $index 1]
      set width [[$inst getMaster] getWidth]
      set left  [lindex $lefts $index]
      if {$left + $width > $limit} {
        set left [expr {$x0 + (($limit - $width - $x0) / $site) * $site}]
        set left [clear_taps $left $width $row_index left]
        lset lefts $index $left
      }
      set limit $left
    }

    foreach item $items left $lefts {
      set inst [lindex $item 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
}

# -----------------------------------------------------------------------------
# Receive capture flops
# -----------------------------------------------------------------------------
# Rising-edge flop in the top row, falling-edge flop below it
set captured 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_data\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set x [pin_x $bterm]
  set flops {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [list [regexp {^SDFL} [[$inst getMaster] getName]] $inst]
    }
  }
  foreach item [lsort -integer -index 0 $flops] {
    want_at_pin [lindex $item 1] $x [lindex $item 0]
    incr captured
  }
}
puts "pin_cells: $captured capture flops at the rx pins"

# -----------------------------------------------------------------------------
# Transmit launch cluster
# -----------------------------------------------------------------------------
# In each tile the port buffers take the top row and the merge cells the row
# below, each lane's cells from the west edge of its half of the tile, so
# every lane has the same offsets from its pin. The launch flops take the
# eight rows below, alternating between the slots, in the order of the
# merge's inputs: slot 0's flops from the tile's west edge and slot 1's
# ending at its free sites. Sign-off wants a buffer at every port that
# switches, so each merge drives its port through an SLVT buffer of its own.
# tx_clk's is weaker, to delay its edge. tx_clk's lane, with its NAND2 pair
# and last NAND2, is in slot 0, and its last NAND2 sits beside its buffer.
# With TX_FEEDBACK_BUFFER set, each slot's four feedback buffers take a row
# of its own under the flops.
proc place_in_tile {inst left row_index} {
  set row [lindex $::pin_rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set lane_buffer  [[ord::get_db] findMaster $::env(TX_PORT_BUFFER)]
set clock_buffer [[ord::get_db] findMaster $::env(TX_CLOCK_PORT_BUFFER)]
set half [expr {$::tile_pitch / $::tile_lanes}]
set free [expr {$::tile_pitch - 2 * $tile_site}]
set launched 0
set fed 0
set feedback_master "NULL"
if {[info exists ::env(TX_FEEDBACK_BUFFER)] && $::env(TX_FEEDBACK_BUFFER) ne ""} {
  set feedback_master [[ord::get_db] findMaster $::env(TX_FEEDBACK_BUFFER)]
  if {$feedback_master eq "NULL"} {
    error "pin_cells: no cell $::env(TX_FEEDBACK_BUFFER)"
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(data\[|clk$)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_iterm [$bterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set merge [$driver getInst]
  set buffer_master [expr {[$bterm getName] eq "tx_clk" ? $clock_buffer : $lane_buffer}]

  regsub -all {\W+} [$bterm getName] _ stem
  set stem [string trimright $stem _]
  set merge_net [odb::dbNet_create $block ${stem}_merge]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_buffer]
  $merge setDoNotTouch 0
  $driver disconnect
  $driver connect $merge_net
  [$buffer findITerm A] connect $merge_net
  [$buffer findITerm Y] connect [$bterm getNet]

  lassign [tx_lane_cells $merge] merges flops
  set lane_merges $merges
  set tile [dict get $::tile_starts [$bterm getName]]
  set slot [dict get $::tile_slots  [$bterm getName]]
  set left [expr {$tile + $slot * $half}]
  if {[llength $merges] > 1 && $slot != 0} {
    error "pin_cells: [$bterm getName] has a merge of [llength $merges] cells in slot $slot"
  }
  # Port buffer in the top row, with tx_clk's last NAND2 beside it
  place_in_tile $buffer $left 0
  set cursor [expr {$left + [[$buffer getMaster] getWidth]}]
  if {[llength $merges] > 1} {
    place_in_tile [lindex $merges end] $cursor 0
    set merges [lrange $merges 0 end-1]
  }
  set cursor $left
  foreach inst $merges {
    place_in_tile $inst $cursor 1
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }
  set row_index [expr {2 + $slot}]
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    place_in_tile $flop [expr {$slot == 0 ? $tile : $tile + $free - $width}] $row_index
    incr row_index $::tile_lanes
    incr launched
  }

  # Each launch flop's QN drives its merge input and one feedback buffer,
  # which alone drives the next-state logic that synthesis made for that
  # flop. Every QN net then has the same two pins at the same offsets in
  # every lane, where synthesis had left each a different gate or two, placed
  # anywhere. The buffers take the slot's own row under the flops, from the
  # same edge as the slot's flops.
  if {$feedback_master ne "NULL"} {
    set width [$feedback_master getWidth]
    set row_index [expr {$::plan_tx_rows - $::tile_lanes + $slot}]
    set cursor [expr {$slot == 0 ? $tile : $tile + $free - [llength $flops] * $width}]
    set index 0
    foreach flop $flops {
      set net [[$flop findITerm QN] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $lane_merges [$iterm getInst]] < 0} {
          lappend loads $iterm
        }
      }
      if {![llength $loads] || [llength [$net getBTerms]]} {
        error "pin_cells: [$flop getName] has no next-state load on its QN, or drives a port"
      }
      set feedback [odb::dbInst_create $block $feedback_master ${stem}_feedback$index]
      set feedback_net [odb::dbNet_create $block ${stem}_next$index]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feedback_net
      }
      [$feedback findITerm A] connect $net
      [$feedback findITerm Y] connect $feedback_net
      $net setDoNotTouch 1
      place_in_tile $feedback $cursor $row_index
      set cursor [expr {$cursor + $width}]
      incr index
      incr fed
    }
  }
}
puts "pin_cells: $launched launch flops at the tx pins, $fed of them with a feedback buffer"

place_wanted
