# =============================================================================
# abstract.tcl : partition LEF and one corner's timing view
# =============================================================================

# One corner per session, so the view takes no other corner's clock to
# output. The SDC has no set_driving_cell, which would count the port's
# driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl

# -----------------------------------------------------------------------------
# Placed partition
# -----------------------------------------------------------------------------
if {![info exists ::env(ABSTRACT_PARASITICS)]} {
  load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_SDC)
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Routed partition
# -----------------------------------------------------------------------------
# The constraints are read after extraction and with the tree marked built,
# so the south budgets count from the tree's mean arrival.
if {[info exists ::env(ABSTRACT_PARASITICS)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
