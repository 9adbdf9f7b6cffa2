# =============================================================================
# layout.tcl : abstract, netlists and parasitics of one level
# =============================================================================

set design $::env(VIEW_DESIGN)
set name   $::env(VIEW_DIR)/$design

# The extraction needs the cell libraries: without them the same wiring was
# cut into other pieces, and the partition's clock tree came out 6 ps faster
# in its model than in the flow's own view.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Fill, decap and tap cells have no Liberty view and no signal pin, so the
# logical netlist leaves them out. Tie cells drive logic and stay in both.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $name.v
write_verilog -include_pwr_gnd $name.physical.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $name.spef

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $name.lef

# Layers left to the chip lose their blanket obstruction. Only the power
# straps stay on them: as pins on the grid's pin layer, and as obstructions
# on the others, so that the chip's wires keep clear of them.
set free_layers [expr {[info exists ::env(VIEW_FREE_LAYERS)] ? $::env(VIEW_FREE_LAYERS) : ""}]
if {[llength $free_layers] > 0} {
  set file [open $name.lef]
  set text [read $file]
  close $file

  set straps {}
  foreach layer $free_layers {
    set pattern "\n    LAYER $layer ;\n     RECT \[^\n\]*;"
    if {![regsub $pattern $text "" text]} {
      error "views layout: $name.lef has no blanket obstruction on $layer"
    }
    set rects {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
      }
    }
    set pins 0
    foreach term [$block getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} { incr pins }
        }
      }
    }
    if {$pins == 0 && [llength $rects] > 0} {
      append straps "\n    LAYER $layer ;\n[join $rects \n]"
    }
  }
  regsub "\n  END\nEND $design" $text "$straps\n  END\nEND $design" text

  set file [open $name.lef w]
  puts -nonewline $file $text
  close $file
}
