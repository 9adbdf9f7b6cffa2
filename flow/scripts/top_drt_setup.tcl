# =============================================================================
# top_drt_setup.tcl : tag macro pin edges before detailed route
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# M5 kept off the tag macro pin edges
# -----------------------------------------------------------------------------
# The register file's M4 pins are 24 nm squares at its west edge, and its
# own VDD and VSS rails start 48 nm in, its M4 obstruction 100 nm in. A via
# dropped from M5 onto such a pin leaves too little M4 for the layer's
# 0.002 um2 minimum area, so the router patched the M4 eastward into the
# rails and the obstruction. M5 is blocked over that strip, so each pin is
# reached on M4 from the west and the via up lands outside the macro.
set strip_master fakeregfile_128x64
set strip_outside 0.030
set strip_inside  0.100
set strip_layer   [$tech findLayer M5]

set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $strip_master} {
    continue
  }
  set box [$inst getBBox]
  set outside [expr {round($strip_outside * $dbu)}]
  set inside  [expr {round($strip_inside * $dbu)}]
  switch -- [$inst getOrient] {
    R0 - MX {
      set lx [expr {[$box xMin] - $outside}]
      set ux [expr {[$box xMin] + $inside}]
    }
    R180 - MY {
      set lx [expr {[$box xMax] - $inside}]
      set ux [expr {[$box xMax] + $outside}]
    }
    default {
      error "top_drt_setup: [$inst getName] has orientation [$inst getOrient]"
    }
  }
  odb::dbObstruction_create $block $strip_layer $lx [$box yMin] $ux [$box yMax]
  incr strips
}
puts "top_drt_setup: $strips pin edge strips on [$strip_layer getName]"
