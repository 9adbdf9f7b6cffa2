=============================================================================
cube_link 07: the transmit launch cluster rebuilt
=============================================================================

1 What was run
==============

The partition was rebuilt from its floorplan with the plan of run 05, and
sign-off's slack check (``signoff run signoff/cube_link.toml --only slack``)
was run on each routed result. The per-lane report was run at SS and FF on
the last one. Ideal lanes were timed alone by ``make launch-study``.

2 Cause
=======

Timed alone, with no wires and ideal clocks, the best lane at SS still
misses the window by about 4 ps once the port buffer that sign-off needs is
in the lane (doc/specification.rst, section 5.2). The rest of the miss of
run 05 came from the layout: scan flops as launch flops, the cluster split
over two leaves, and tx_clk's lane being the same as the data lanes, so that
nothing centered the lanes in the window.

3 Changes
=========

The launch flops stay plain flops (``scan_swap.tcl``). The tx_clk lane takes
DFFHQNx2 and DFFLQNx2 flops, an AO22x1 merge cell and a BUFx2 pin buffer,
which delay its edges by about 5 ps against the data lanes
(``tx_launch_vt.tcl``, ``pin_cells.tcl``). The clock of the cluster was tried
in four shapes (``cts_setup.tcl``).

====================================  =========  =========  =========  =========
Cluster clock                         Setup SS   Hold SS    Setup TT   Setup FF
====================================  =========  =========  =========  =========
two leaves, run 06                    -22.8 ps   -15.7 ps   -12.5 ps   -7.8 ps
one leaf of 132 pins                  -19.9      -9.5       -16.7      -15.1
four leaves under two levels          -13.4      -14.7      -7.9       -4.7
four leaves under one root (kept)     -12.5      -12.1      -7.9       -5.0
eight leaves under one root           -14.3      -11.1      -10.1      -7.8
====================================  =========  =========  =========  =========

One leaf net across the 56 um of pins put the far lanes' clock 11 ps after
tx_clk's at FF through the wire alone (16.5 ps against 5.3 ps). Under one
root, only the leaf buffer and its short net differ between a lane and
tx_clk.

4 What remains
==============

The per-lane report of the kept layout gives data minus tx_clk over the
lanes between -37 and +19 ps at SS, against the -25 to +7 ps that the window
leaves, so the spread itself is too wide there and no delay on tx_clk can
help. At FF every lane fits if tx_clk's falling edge comes 5.0 to 5.4 ps
later and its rising edge 2.6 to 6.2 ps later, which leaves no margin for
the extra delay's own derate. The window therefore stays open at every
corner, and at SS it is a risk of the specification's budget.

5 Not checked
=============

Only the slack check of sign-off was run on these layouts. The whole run of
the partition and the top's runs follow in later records.
