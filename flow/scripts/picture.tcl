# =============================================================================
# picture.tcl : layout picture from a DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.1 $::env(PICTURE_PNG)
