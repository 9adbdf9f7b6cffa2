# =============================================================================
# hold_repair.tcl : hold repair options of a level's stages
# =============================================================================

# Hold repair pads endpoints that already meet its margin unless told not
# to. A level that sets HOLD_PADDING to 0 gives every hold repair the
# router's options against that (from the make include), the stock global
# route stage's repair included, which its helper calls without arguments.
set ::hold_args {}
if {[info exists ::env(HOLD_PADDING)] && $::env(HOLD_PADDING) == 0} {
  set ::hold_args $::env(ROUTER_NO_HOLD_PADDING)
}
if {![llength [info procs stock_repair_timing_helper]]} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args {*}$::hold_args
  }
}
