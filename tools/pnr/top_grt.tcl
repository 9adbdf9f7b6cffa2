# =============================================================================
# top_grt.tcl : router settings of the top before global route
# =============================================================================

# No noise cures. They buffered 6,619 nets over the partitions at the last
# global route, against no limit that sign-off holds, and those buffers
# overflowed the band and delayed the clock. Slew, capacitance and fanout
# repair stay.
set_signoff_parts -noise_cures 0
