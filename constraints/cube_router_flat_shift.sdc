# =============================================================================
# cube_router_flat_shift.sdc : shift mode corrections for flat timing
# =============================================================================

# Read after cube_router_shift.sdc when the partitions' own netlists are
# linked in place of their timing views.

# =============================================================================
# Clock gates (scan_clk)
# =============================================================================
# With scan_en held at 1 the timer switches every ICG to its conditional
# CLK to GCLK arc, which the ASAP7 library gives for the falling edge only,
# so every rising flop behind a gate loses its clock and about 14,700
# endpoints go unconstrained. scan_en is static while the chains shift, so
# its constant is taken off again and the gates use their full arcs. The
# scan enable's own paths stay untimed, as they are in sign-off.
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Link outputs (scan_clk)
# =============================================================================
# The top's bound from each partition pin to its port names pins that are
# no startpoints in the flat netlist, so the tx ports are timed from their
# launch flops against the tester's output delays. The tester does not
# sample them during shift, so their hold against its edge is cut and the
# setup budget is kept.
foreach link {0 1 2 3} {
    set_false_path -hold -to [get_ports "tx_clk$link tx_data$link\[*\]"]
}
