# =============================================================================
# timing.tcl : timing model of one corner
# =============================================================================

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set name   $::env(VIEW_DIR)/${design}_$corner

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# The model rests on exactly the parasitics that are handed off
read_spef $name.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The constraints are read with the tree marked built, so that the port
# budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $name.lib
