# =============================================================================
# post_floorplan.tcl : scan swap, then the SLVT launch cluster
# =============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

# The top drives its tx pins from the partitions, so it has no launch
# cluster of its own and the clock lane's cells are not there to resize.
if {[[ord::get_db_block] findBTerm core_rst_n] eq "NULL"} {
  source [file join [file dirname [info script]] tx_launch_vt.tcl]
}
