=============================================================================
cube_link 11: launch leaves by edge, not kept
=============================================================================

1 What was run
==============

This is a fifth try at the transmit window, after runs cube_link-09 and
cube_link-10. The partition of commit 0744c56 was rebuilt from its
placement in a build folder of its own, with the launch cluster's clock cut
by launch edge instead of by lanes, and carried through routing and the ECO
stage in 5 minutes at eight threads. It was judged on the routed partition
by the flow's window report with its own extraction, at SS and FF, one
corner a session. Sign-off was not run on it, and it was not kept.

2 Cause
=======

The window compares each data lane with tx_clk on one launch edge at a
time, so a rising lane edge and a rising tx_clk edge both leave rising-edge
flops, and the falling edges both leave falling-edge flops. Run
cube_link-10 put all 132 flops on one leaf, whose wire spread the lanes.
With every rising-edge flop on one leaf and every falling-edge flop on
another, each comparison keeps its whole clock path common up to the leaf
output, as on one leaf, while each leaf net carries half the load.

3 Changes tried
===============

``cts_setup.tcl`` took a setting that groups the 66 rising-edge and the 66
falling-edge clock pins onto two BUFx16f leaves at the middle of the
cluster, fed from the one root as before. Each leaf net kept the wide rule
on M4 and M5. The worst lane of each column of the window report is listed
below, in ps.

=======================  ===========  ==========  ===========  ==========
Corner and cluster       Rise setup   Rise hold   Fall setup   Fall hold
=======================  ===========  ==========  ===========  ==========
SS, four leaves (kept)   -5.9         -10.1       -4.2         -16.1
SS, two edge leaves      -10.1        -10.9       -7.5         -18.1
FF, four leaves (kept)   +2.5         +1.3        -1.2         +2.8
FF, two edge leaves      -1.0         +1.6        -4.3         +1.2
=======================  ===========  ==========  ===========  ==========

The end lanes lost setup (``tx_data[30]`` -10.1 ps and ``tx_data[0]``
-8.5 ps rising at SS) and the middle lanes lost hold (``tx_data[16]``
-18.1 ps falling), which is the wire of a 42 um leaf net again. At TT the
launch flops' outputs spread over 5.3 ps between lanes, against 5.1 ps
with four leaves, so the leaf derate that was saved came back as wire.
tx_clk's own flops also moved about 2 ps earlier against the lanes.

4 Results
=========

The four-leaf cluster of run cube_link-09 stays, with its sign-off figures
in ``signoff/pending``. The edge split is not in the tree.

5 Not checked
=============

TT was not timed on this layout, since the flow's window report runs at SS
and FF. Sign-off, the top and flat timing were not run on it. Leaves by
edge and by half of the cluster, four in all, were not tried, because a
lane and tx_clk on different halves would again have both leaf buffers off
the common path.
