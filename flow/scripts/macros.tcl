# =============================================================================
# macros.tcl : partitions and SRAM macros in their columns
# =============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set columns [plan_columns]

# Partitions abreast under the lane band, retry buffers upright at each
# column's west side facing east, tag macros at the east side facing west.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set index [plan_link_index $name]
  if {$index < 0 || $index >= $::plan_links} {
    continue
  }
  set column [lindex $columns $index]

  switch -- $master \
    $::plan_link_master {
      place_macro -macro_name $name -orientation R0 \
        -location [list [dict get $column link_x] [dict get $column link_y]]
    } \
    $::plan_retry_master {
      place_macro -macro_name $name -orientation MY \
        -location [list [dict get $column retry_x] [dict get $column retry_y]]
    } \
    $::plan_tag_master {
      place_macro -macro_name $name -orientation R0 \
        -location [list [dict get $column tag_x] [dict get $column tag_y]]
    } \
    default {
      continue
    }

  $inst setPlacementStatus FIRM
  puts "macros: $name ($master) in column $index"
}

# Every block must have found its column.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isPlaced]} {
    error "macros: [$inst getName] has no column"
  }
}
