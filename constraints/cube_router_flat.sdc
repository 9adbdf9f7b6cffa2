# =============================================================================
# cube_router_flat.sdc : partition crossings for flat timing
# =============================================================================

# Read after cube_router_func.sdc when the partitions' own netlists are linked
# in place of their timing views. The top's constraints never see the paths
# inside a partition, so the partition's own exceptions are restated here on
# the top's clock names.

# =============================================================================
# Receive FIFO and deskew control (rx_clk0 to rx_clk3, core_clk)
# =============================================================================
foreach link {0 1 2 3} {
    set rx_clock  [get_clocks rx_clk$link]
    set rx_period [get_property $rx_clock period]

    # rx_clk and core_clk are asynchronous, and every path between them in
    # the partition is a synchronized crossing (FIFO Gray pointers and words,
    # deskew toggles, static slips, carried resets). As in
    # cube_link_func.sdc, each is bounded to one rx_clk period and has no
    # hold check.
    set_max_delay $rx_period -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
    set_max_delay $rx_period -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock   ;# read pointer and toggles back
    set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $rx_clock   ;# no hold across the crossing
}
