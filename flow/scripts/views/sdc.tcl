# =============================================================================
# sdc.tcl : stand-alone constraints of one mode
# =============================================================================

set corners $::env(VIEW_CORNERS)
set sdc     $::env(VIEW_SDC)
set name    $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$::env(VIEW_MODE).sdc

# -----------------------------------------------------------------------------
# Every corner with its parasitics
# -----------------------------------------------------------------------------
# With every corner loaded, each port budget's reference pin is the register
# nearest the mean arrival at all of them, so that one file serves each
# corner.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints as read and written
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -digits 6 $name.body

set body [open $name.body]
set text [read $body]
close $body
file delete $name.body

# The drivers name the library of the first corner, which a session at
# another corner does not have. The cell name alone finds it at every corner.
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text

set file [open $name w]
puts $file "# $::env(VIEW_DESIGN) $::env(VIEW_MODE) mode, written by the timer from $::env(VIEW_SDC_NAME) on $::env(VIEW_ORIGIN)"
puts -nonewline $file $text
close $file
