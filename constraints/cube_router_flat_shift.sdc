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
# Scan flops (scan_clk)
# =============================================================================
# While scan_en is 1 every scan flop takes SI, so no D input captures in
# shift. With the constant taken off above, the timer would time the D
# inputs as well, among them the crossings between levels and clock trees,
# so they are cut here. The plain flops of the tx launch cluster still
# capture D in shift and keep their checks.
# make check-shift-cuts proves this cut and the two below from the cells'
# Liberty functions and the SRAM outputs' cones in both netlists.
set scan_data {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_data [get_pins [get_full_name $cell]/D]
}
set_false_path -to $scan_data

# =============================================================================
# SRAM inputs (scan_clk)
# =============================================================================
# scan_en also opens the SRAMs' clock gates, so the macros are written with
# whatever the chains hold while they shift. Their contents are never read
# back into a chain, since every D input is cut above, so the macros' input
# checks in shift guard nothing and are cut too.
set macro_inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        lappend macro_inputs $pin
    }
}
set_false_path -to $macro_inputs

# scan_en holds every clock gate's SE at 1 while shifting, so the gates'
# ENA inputs have no effect and their gating checks are cut.
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_enables [get_pins [get_full_name $cell]/ENA]
}
set_false_path -to $gate_enables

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
