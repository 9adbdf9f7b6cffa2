# =============================================================================
# plan.tcl : outline and column geometry shared by the hooks
# =============================================================================

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set ::plan_link_util      0.58
set ::plan_top_util       0.52
set ::plan_aspect         3.0
set ::plan_links          4
set ::plan_channel        0.0
set ::plan_link_margin    1.08
set ::plan_top_margin     2.16
set ::plan_macro_halo     2.16
set ::plan_lane_pairs     4

# Pitch of a link's 33 tx pins. Two lanes share one launch tile of two
# pitches (1.296 um, 24 sites and 27 M5 tracks), so that the cluster spans
# about 22 um; each pin keeps the M5 track nearest its place, within half a
# track. The tile's rows, top first: the port buffers, the merges, then the
# two lanes' eight launch flops, alternating.
set ::plan_tx_pitch       0.648
set ::plan_tx_tile_lanes  2
set ::plan_tx_rows        10
# With a feedback buffer behind each launch flop (TX_FEEDBACK_BUFFER), each
# slot's four take one more row under the flops.
if {[info exists ::env(TX_FEEDBACK_BUFFER)] && $::env(TX_FEEDBACK_BUFFER) ne ""} {
  incr ::plan_tx_rows $::plan_tx_tile_lanes
}
set ::plan_retry_master   fakeram_256x128
set ::plan_tag_master     fakeregfile_128x64
set ::plan_link_master    cube_link

# Outlines frozen at RTL freeze (runs cube_link-07 and cube_router-09). The
# search below still runs and is reported, but no longer sets the die.
set ::plan_frozen_link    {118.800 58.320}
set ::plan_frozen_top     {493.776 164.720}

# Grids: x on sites and M5 tracks, y on row pairs and M4 tracks.
set ::plan_x_grid         0.432
set ::plan_y_grid         2.16
set ::plan_row_pair       0.54

# Rows for the lane pins' buffers above the partitions, behind the macro halo.
# The band is kept a whole number of y grid steps, 4.32 um as set.
set ::plan_lane_band [expr {$::plan_macro_halo + $::plan_lane_pairs * $::plan_row_pair}]

proc plan_floor {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc plan_ceil {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "plan: no LEF master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc plan_macro_area {} {
  lassign [plan_master_size $::plan_retry_master] retry_width retry_height
  lassign [plan_master_size $::plan_tag_master] tag_width tag_height
  return [expr {$::plan_links * ($retry_width * $retry_height + $tag_width * $tag_height)}]
}

# Standard-cell area of the loaded netlist, from the LEF outlines. Flip-flops
# count at the size of their scan twins, which replace them after the
# floorplan.
proc plan_cell_area {} {
  set db  [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
      set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc plan_read_area {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {stdcell_area_um2\s+([0-9.]+)} $text -> area]} {
    error "plan: no stdcell_area_um2 in $file"
  }
  return $area
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Steps the top's height up until the core meets its utilization, then further
# until the band under the partitions holds the upright retry buffer. With
# link_width and link_height given, the partitions are fixed and the core must
# also be wide enough for them. The lane band is added to the height found,
# and the width follows it, so the partitions keep the size that the search
# gives them and the extra width stays free at the east end.
proc plan_outline {link_area top_area macro_area {link_width 0} {link_height 0}} {
  lassign [plan_master_size $::plan_retry_master] retry_width retry_height
  # One row pair more, for the partition's snap to the rows
  set band_needed [expr {$retry_height + 2 * $::plan_macro_halo + $::plan_row_pair}]
  set fixed [expr {$link_width > 0}]
  set util_met 0

  for {set height 20.0} {$height < 2000.0} {set height [expr {$height + $::plan_y_grid}]} {
    set width [plan_floor [expr {$::plan_aspect * $height}] $::plan_x_grid]
    set core_width  [expr {$width - 2 * $::plan_top_margin}]
    set core_height [expr {$height - 2 * $::plan_top_margin}]
    set free_width  [expr {$core_width - ($::plan_links - 1) * $::plan_channel}]

    if {$fixed} {
      if {$free_width < $::plan_links * $link_width} {
        continue
      }
      set part_width  $link_width
      set part_height $link_height
    } else {
      set part_width [plan_floor [expr {$free_width / $::plan_links}] $::plan_x_grid]
      set part_core_width [expr {$part_width - 2 * $::plan_link_margin}]
      set part_core_height [expr {$link_area / $::plan_link_util / $part_core_width}]
      set part_height [plan_ceil [expr {$part_core_height + 2 * $::plan_link_margin}] $::plan_row_pair]
    }

    set band [expr {$core_height - $part_height}]
    set used [expr {$top_area + $macro_area + $::plan_links * $part_width * $part_height}]
    set util [expr {$used / ($core_width * $core_height)}]

    if {$util > $::plan_top_util} {
      continue
    }
    if {!$util_met} {
      set util_met 1
      set band_at_target $band
    }
    if {$band >= $band_needed} {
      set height [expr {$height + $::plan_lane_band}]
      set width  [plan_floor [expr {$::plan_aspect * $height}] $::plan_x_grid]
      set core_width  [expr {$width - 2 * $::plan_top_margin}]
      set core_height [expr {$height - 2 * $::plan_top_margin}]
      set util [expr {$used / ($core_width * $core_height)}]
      return [dict create \
        top_width $width top_height $height \
        core_width $core_width core_height $core_height \
        link_width $part_width link_height $part_height \
        band $band band_needed $band_needed band_at_target $band_at_target \
        lane_band $::plan_lane_band \
        top_util $util shortfall [expr {$::plan_top_util - $util}]]
    }
  }
  error "plan: no outline found"
}

proc plan_print {plan file} {
  set handle [open $file w]
  foreach key [dict keys $plan] {
    puts $handle [format "%-16s %10.3f" $key [dict get $plan $key]]
  }
  close $handle
  foreach key [dict keys $plan] {
    puts [format "plan: %-16s %10.3f" $key [dict get $plan $key]]
  }
}

# -----------------------------------------------------------------------------
# Columns
# -----------------------------------------------------------------------------
# One column a link, west to east. Returns, for each, the partition origin
# (under the lane band) and the lower-left corners of its retry buffer and tag
# macro.
proc plan_columns {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]

  lassign [plan_master_size $::plan_link_master] link_width link_height
  lassign [plan_master_size $::plan_retry_master] retry_width retry_height
  lassign [plan_master_size $::plan_tag_master] tag_width tag_height
  set halo $::plan_macro_halo

  set columns {}
  for {set k 0} {$k < $::plan_links} {incr k} {
    set column_lx [expr {$core_lx + $k * ($link_width + $::plan_channel)}]
    set column_ux [expr {$column_lx + $link_width}]
    set link_x [plan_floor $column_lx $::plan_x_grid]
    set link_y [plan_floor [expr {$core_uy - $::plan_lane_band - $link_height}] $::plan_row_pair]
    set retry_x [plan_ceil [expr {$column_lx + $halo}] $::plan_x_grid]
    set retry_y [plan_ceil [expr {$core_ly + $halo}] $::plan_y_grid]
    set tag_x [plan_floor [expr {$column_ux - $halo - $tag_width}] $::plan_x_grid]
    set tag_y $retry_y
    lappend columns [dict create \
      column_lx $column_lx column_ux $column_ux \
      link_x $link_x link_y $link_y \
      retry_x $retry_x retry_y $retry_y \
      tag_x $tag_x tag_y $tag_y]
  }
  return $columns
}

# Link number of an instance: the first number in its name (u_link2, u_tag2)
proc plan_link_index {name} {
  if {[regexp {(\d+)} $name -> index]} {
    return $index
  }
  return -1
}
