# =============================================================================
# abstract.tcl : partition LEF and one corner's timing view
# =============================================================================

# One corner per session, so the view takes no other corner's clock to
# output. The SDC has no set_driving_cell, which would count the port's
# driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_SDC)

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
