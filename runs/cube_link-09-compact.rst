=============================================================================
cube_link 09: the compacted launch cluster
=============================================================================

1 What was run
==============

This is the third layout of the transmit launch cluster, after runs
cube_link-05 and cube_link-07. The partition was rebuilt from its floorplan
with the compacted tx pins and the lane cells of the launch study's best
structure at TT (run cube_link-08), and the cluster's clock was tried in
three shapes. Each shape was judged on the routed partition by the flow's
window report (``window_report.tcl`` on the routed database with the flow's
own extraction, at SS, TT and FF, one corner a session). The kept shape was
then carried through the ECO stage, where sign-off's ``slack`` check timed
the routed layout (commit ff3a7db).

2 Cause
=======

In run cube_link-07 the 33 lanes of a link spread over 57 um of pins, and
each leaf of the cluster clock spanned about 14 um. The lanes that shared
tx_clk's leaf met the window at TT, and the others missed by up to 8 ps.
The launch study showed that the structure that is best at TT leaves
3.2 ps at TT and 4.0 ps at FF for ideal lanes, where the present cells left
none at TT.

3 Changes
=========

The tx pins of a link are placed at 1.296 um (27 M5 tracks, 24 sites)
about the middle of their share of the north edge, which takes the cluster
from 57 to 42 um. Each lane takes one tile of that width under its pin,
with its merge cells and pin buffer in the top row and its four flops in
the four rows below, and the taps of the cluster's rows move into the last
two sites of the nearest tile (``pin_cells.tcl``). Every tile is placed
alike. The lane cells are resized and the tx_clk lane's AO22 is rebuilt as
a NAND2 pair into a NAND2 (``tx_launch_vt.tcl``), as listed in section 5.2
of the specification. The top's lane buffers keep one row, one to a pin,
with the same offset under every pin (``top_link_ports.tcl``).

The window slack of the worst lane for each clock shape is listed below, in
ps, as setup and hold.

==============================  ==============  ==============  ==============
Cluster clock                   SS              TT              FF
==============================  ==============  ==============  ==============
run cube_link-07 (sign-off)     -12.5 / -12.1   -7.9 / met      -5.0 / met
one leaf, M4 and M5 at 4 W      -10.9 / -12.1   -8.4 / +0.5     -8.9 / +4.7
three leaves                    -7.1 / -15.8    -3.5 / -2.9     -2.6 / +1.9
four leaves (kept)              -6.1 / -16.0    -2.0 / -3.2     -1.2 / +1.4
==============================  ==============  ==============  ==============

One leaf over the whole cluster put the far lanes' clock 6 ps after the
middle lanes' through the wire alone, even at four times the width. With
four leaves, the lanes on tx_clk's own leaf meet the window at TT and FF
with 0.7 to 4 ps to spare. A lane on another leaf has both leaf buffers off
the common path, and their 5% derate takes about 6 ps of its window, which
leaves its falling edge 2 to 3 ps short at TT.

The partition's tree-stage repair keeps the tx ports. Left out of it, the
window read -10.2 / -14.3 ps at SS, -4.6 / -2.7 ps at TT and -2.3 ps setup
at FF, because the repair also sizes the launch flops' next-state gates,
which load each flop's output with the merge input.

4 Results
=========

Sign-off's slack check on the routed partition (before the ECO, which
leaves the window alone) gives the misses below.

=============  ===========  ===========  =====================================
Corner         Setup        Hold         Worst lane
=============  ===========  ===========  =====================================
SS             -6.1 ps      -16.2 ps     tx_data[30] setup, tx_data[12] hold
TT             -2.1 ps      -3.2 ps      tx_data[24] setup, tx_data[14] hold
FF             -1.3 ps      met          tx_data[24] setup
=============  ===========  ===========  =====================================

Against run cube_link-07 the setup miss fell from 12.5 to 6.1 ps at SS,
from 7.9 to 2.1 ps at TT and from 5.0 to 1.3 ps at FF. The hold miss at SS
grew from 12.1 to 16.2 ps, as the study predicted for the structure that is
best at TT. The window is still open at every corner.

5 Not checked
=============

A trim of tx_clk against the lanes of the other leaves, and moving every
lane's falling flops onto one shared leaf, were not tried. The next-state
gates were not placed in the tiles, so their wires still differ between
lanes. The top's figures come from flat timing in later records.
