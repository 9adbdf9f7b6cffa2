=============================================================================
cube_link 10: one launch leaf on M4 and M5, not kept
=============================================================================

1 What was run
==============

This is a fourth try at the transmit window after run cube_link-09. The
partition of commit 3617836 was rebuilt from its placement in a build
folder of its own, with the launch cluster's clock on one leaf buffer, then
routed. Each try was judged on the routed partition by the flow's window
report with its own extraction, at SS, TT and FF, one corner a session. No
try was carried through the ECO stage or sign-off, and none was kept.

2 Cause
=======

In run cube_link-09 the lanes on tx_clk's own leaf meet the window at TT,
and the others lose about 6 ps of it, because their leaf buffer and
tx_clk's are both off the common path and take 5% of derate each. The loss
per leaf is listed below, timed on sign-off's TT parasitics of run
cube_link-09 as the sum of setup and hold slack of the falling edge. The
rising edge loses about as much.

==========================  ===================  =======================
Leaf                        Lanes                Fall setup + hold (ps)
==========================  ===================  =======================
tx_launch_leaf2 (tx_clk)    16 to 22             +4.3 to +5.1
tx_launch_leaf0             0 to 7               -1.5 to -2.4
tx_launch_leaf1             8 to 15              -1.5 to -2.3
tx_launch_leaf3             23 to 31             -1.9 to -2.8
==========================  ===================  =======================

With a fall sum near -2 ps no centring of tx_clk can meet the window on
three of the four leaves. Only a leaf shared by every lane removes the
loss, if its wire does not spread the lanes instead. The one-leaf shape of
run cube_link-09 spread them by about 6 ps.

3 Changes tried
===============

Every try put all 132 launch clock pins on one BUFx24 below the middle of
the cluster. The router was asked to keep the launch clock nets on M4 and
M5, where the leaf's wide rule holds (a per-net layer range in the
router's own global-route settings). The worst lane of each try is listed
below, in ps, as setup and hold.

======================================  ===============  ===============  ===============
Try                                     SS               TT               FF
======================================  ===============  ===============  ===============
run cube_link-09, kept (flow, final)    -5.9 / -16.1     -2.0 / -3.2      -1.2 / +1.3
one leaf, rule width 0.408 um, free     -15.7 / -13.7    -14.8 / -1.5     -15.4 / +2.4
one leaf, 0.408 um, M4 and M5 only      -24.7 / -12.8    -24.8 / -0.4     -26.1 / +3.8
one leaf, 0.120 um, M4 and M5 only      -17.4 / -12.8    -17.0 / -0.7     -17.9 / +3.3
======================================  ===============  ===============  ===============

Left free, the leaf net ran 21 um on M2 and 27 um on M3 at minimum width.
Held to M4 and M5, it took 43 um of M4 and 20 um of M5. The extracted wire still delayed the far
lanes' clock pins by up to 29 ps after the leaf buffer's output at TT, and
the setup slack of the end lanes fell 15 to 25 ps below the middle lanes'
at every corner. The wide wire's capacitance, and the slower clock edge at
the far flops (their falling launch took 54 ps, against 42 ps in run
cube_link-09), cost more than the shared leaf gave back.

4 Results
=========

The four-leaf cluster of run cube_link-09 stays. Its sign-off figures
(-6.1 / -16.2 ps at SS, -2.1 / -3.2 ps at TT and -1.3 ps setup at FF)
remain the best of the four attempts and stand in ``signoff/pending``.

5 Not checked
=============

A centring trim of tx_clk was worked out from the TT figures but not run.
It brings the worst TT lane from -3.2 to about -2.4 ps, since the falling
edge's sum cannot be moved. An H-shaped leaf wire of matched lengths, and
placing the next-state gates inside the tiles, were not tried.
