# =============================================================================
# top_place_repair.tcl : setup repair of the placed top
# =============================================================================

# The stock placement only repairs slew and load, so long crossbar and host
# nets end up on chains of small slew buffers. Setup is repaired here, ahead
# of legalization, on the placement's wire estimate and ideal clocks. Hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
