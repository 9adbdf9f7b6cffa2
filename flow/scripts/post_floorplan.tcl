# =============================================================================
# post_floorplan.tcl : scan swap, then the SLVT launch cluster
# =============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] tx_launch_vt.tcl]
