=============================================================================
cube_router 09: hold, shift mode and core_clk skew at the top
=============================================================================

1 What was run
==============

The top was rebuilt from its floorplan on the partition of run cube_link-07
and the lane band of run cube_router-08, and sign-off's slack check was run
on each routed result. The flat checks (``make check-flat``,
``make check-lanes-top``, ``make check-clocks``) were run on the sign-off
outputs of the last layout, which the whole run at commit 7372045 judged.

2 Causes and changes
====================

The shift-mode hold repair of the clock tree stage left the host inputs a
few ps short after routing, and a wider margin for them cost the same
inputs 12 ps of functional setup. The inputs' shift hold was measured from
an input that may change at the scan_clk edge itself, against the top's
whole insertion. The shift constraints now take 1 ns of tester hold at the
inputs, in the sign-off configuration and in the SDC alike, and the shift
repair keeps a margin of its own (35 ps).

Functional hold into ``u_link1/req_flit`` read 5.7 ps short at FF in sign-off
where the flow read it met. The hold margin at the top rises from 25 to 40 ps.

Flat timing gave 102.3 ps of core_clk skew over both levels at SS and 109.3 at
FF. The earliest sinks were the retry buffers and the top's registers, the
latest the partitions' launch clusters. The top's registers now aim 250 ps
past the partitions' pins rather than 220.

3 Before and after
==================

The table below gives sign-off's worst slack outside the tx window and the
flat clock figures, in ps.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
hold, func, FF                      -5.7            met
hold, shift, SS / FF                -12.6 / -37.1   met
setup, func, SS                     met             met
core_clk skew, flat, SS / FF        102.3 / 109.3   50.7 / 72.4
core_clk insertion, flat, SS        429.6           432.1
==================================  ==============  ==============

4 What remains
==============

Flat, the tx window misses by 18.7 ps setup and 12.6 ps hold at SS and by
7.6 ps setup at FF, against 12.5, 12.1 and 5.0 ps in the partition alone.
The top's lane buffers are the same cell for the lanes and tx_clk, so the
partition's weaker tx_clk buffer now drives one buffer input rather than
the pin, and part of the clock lane's delay is lost. A weaker tx_clk buffer
at the top would restore it, and was not tried. Placed cells rose to 154,536
(census on the routed top), mostly hold buffers.

5 Not checked
=============

Flat timing was run in functional mode at SS and FF only, not in shift mode
or at TT.
