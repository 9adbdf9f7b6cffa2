# =============================================================================
# floorplan.tcl : frozen die and core, with the area plan
# =============================================================================

source [file join [file dirname [info script]] plan.tcl]

# The stage's own timing repair runs before any later stage bars cells, and
# would otherwise move the netlist to SLVT.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set is_top [expr {[$block findBTerm core_rst_n] ne "NULL"}]

set macro_area [plan_macro_area]

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
# Its width is a quarter of the top's core, so the plan of the whole block is
# made here from both synthesized netlists.
if {!$is_top} {
  set link_area [plan_cell_area]
  set top_area  [plan_read_area $::env(PLAN_TOP_AREA_FILE)]
  set plan [plan_outline $link_area $top_area $macro_area]
  dict set plan link_cell_area $link_area
  dict set plan top_cell_area  $top_area

  lassign $::plan_frozen_link width height
  set margin $::plan_link_margin
  set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  dict set plan link_util [expr {$link_area / $core_area}]
}

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The partitions are taken at the size of their abstract.
if {$is_top} {
  set top_area  [plan_cell_area]
  set link_area [plan_read_area $::env(PLAN_LINK_AREA_FILE)]
  lassign [plan_master_size $::plan_link_master] link_width link_height
  set plan [plan_outline $link_area $top_area $macro_area $link_width $link_height]
  dict set plan link_cell_area $link_area
  dict set plan top_cell_area  $top_area

  lassign $::plan_frozen_top width height
  set margin $::plan_top_margin
  set used [expr {$top_area + $macro_area + $::plan_links * $link_width * $link_height}]
  dict set plan frozen_top_util [expr {$used / (($width - 2 * $margin) * ($height - 2 * $margin))}]
}

dict set plan frozen_width  $width
dict set plan frozen_height $height

plan_print $plan $::env(REPORTS_DIR)/floorplan_plan.txt

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
