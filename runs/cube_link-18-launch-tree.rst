=============================================================================
cube_link 18: the launch tree fixed in place, and the launch arcs trimmed
=============================================================================

1 What was run
==============

The rebuild of the partition for the mended RTL (release 1.8, run
signoff-19) moved its tx window by under 1 ps, and at the top the falling
lanes then missed setup at FF by up to 0.8 ps in 52 of 128 lanes, where
release 1.7 met FF. This run looked for where the lanes had moved, and
built the cure. All timing below uses sign-off's parasitics of the routed
partition, the partition's constraints, 5% derates and one corner a session.

- Probes on the routed partition of release 1.8: the clock arrival at each
  of the 132 launch flops' clock pins at TT, without derates; the worst
  path of lanes 0 and 16 at SS, TT and FF at the top, expanded; the launch
  tree's buffer positions in the routed DEFs of releases 1.5 to 1.8, and
  the wires of both leaf nets.
- Three layouts of the partition from its tree stage with the launch
  tree's buffers placed FIRM at set positions (layouts A, B and C below),
  each built with four threads in a build folder of its own on the
  placement of release 1.8, then timed by sign-off's parasitics and slack
  check on the routed layout before the ECO (which leaves the cluster
  alone) and by ``make check-lanes``.
- A timer probe on layout A (OpenSTA, ``replace_cell`` on the linked
  netlist with the same SPEF, the constraints read again after each swap):
  the clock lane's three NAND2 sizes, its flops and pin buffer, the data
  lanes' flops, merge and pin buffer, and the feedback buffer behind each
  launch flop, about 60 variants at each corner, and four more on layout
  D below.
- Five layouts with feedback trims made before placement (layouts D to
  F and two variants of D), built from the floorplan, and the kept layout
  with the trims made at the tree stage on release 1.8's placement (layout
  G), timed as above.

The top's figures are estimated as the partition's plus the top's own
difference, per column of the lane report (worst top lane minus worst
partition lane). That difference is set by the top's lane buffers, which
are FIRM one to a pin, and it moved by at most 0.1 ps over releases 1.5
to 1.8.

2 Cause
=======

``cts_setup.tcl`` placed the root and the two leaf buffers PLACED in the
three rows under the cluster, and the legalizer moved them wherever the
rows had room, which follows the rest of the placement:

=======  ============================  ============================  ============================
Release  rising leaf (x, y in um)      falling leaf                  root
=======  ============================  ============================  ============================
1.7      88.506, 53.730                88.830, 52.650                88.668, 52.380
1.8      88.560, 52.380                88.560, 52.650                88.722, 52.920
=======  ============================  ============================  ============================

Where a leaf's driver sits decides how the router joins the driver to the
leaf's trunk. In release 1.8 the falling leaf was the nearer of the two,
1.7 um under the lowest falling flops and under tx_clk's tile. Its net left
the driver in three branches: an M3 wire straight up into that tile, which
holds tx_clk's falling flops and lane 16's, and an M4 stub to two M5 feeds
at x 88.476 and 90.588 um that drive two halves of the M4 trunk, which
carry the other 31 lanes. At TT the clock reached tx_clk's falling flops
and lane 16's at 642.6 ps, lanes 15 and 17 at 644.8 and 644.5 ps and the
cluster's ends at 646.2 and 645.7 ps. Every other falling lane's clock
thus came 1.9 to 3.7 ps after tx_clk's, the data came out late on the
falling edge at every corner, and lane 16
came out 2.5 to 2.8 ps earlier than its neighbours. Without lane 16 the
falling edge's hold would have had 1.3 to 1.7 ps more at every corner. The
rising leaf, 3 um under its flops, reached one continuous trunk through a
single M5 feed at x 88.380 um, with tx_clk's rising flops at 169.3 ps
among the lanes' 168.3 to 170.7 ps. In release 1.7 the rising leaf was the
nearer one, and lane 16 was then the outlier of the rising edge.

A wire delay of this kind is the same at every corner, while the clock
lane's cells that centre the lanes on tx_clk scale with the corner, so the
rebuild's offset could not be taken back by a cell size without losing
SS or TT.

3 Layouts of the tree
=====================

Worst lane of the partition, in ps, as setup / hold of the rising then the
falling edge. Rows are counted below the cluster's last row, and offsets
in sites east of its middle.

====================================  ====================  ====================  ====================
Layout (rising, falling leaf, root)   SS                    TT                    FF
====================================  ====================  ====================  ====================
release 1.8 (run signoff-19)          -2.8/-8.2 -1.2/-13.3  +1.2/-1.1 -0.3/-0.4   +2.7/+3.2 +0.2/+4.8
A: rows 5, 4, 3; offsets 0, +5, 0     -2.8/-7.8 +0.1/-14.3  +1.2/-1.0 +1.1/-1.4   +2.7/+3.2 +1.7/+3.8
B: rows 5, 8, 7; offsets 0            -2.8/-7.8 -1.1/-15.2  +1.2/-0.8 +0.1/-2.1   +2.7/+3.3 +0.8/+3.1
C: rows 6, 9, 11; offsets 0, +5, 0    -3.6/-7.8 -0.6/-14.9  +0.7/-0.8 +0.5/-1.8   +2.2/+3.6 +1.0/+3.4
====================================  ====================  ====================  ====================

In layout A each leaf reaches its trunk through one feed: at TT tx_clk's
falling flops see 649.8 ps within the lanes' 649.5 to 651.5 ps, and lane
16 sits with its neighbours. A keeps release 1.8's rising edge and has
release 1.7's falling edge, but the falling hold at SS and TT was still
0.2 ps short of release 1.7's.

4 Trims
=======

Each edge of a lane leaves through one of two arcs, its true flop or its
complement flop, chosen by the other edge's bit, and the arcs differ: at FF
the top's falling setup path starts at a data lane's fall_comp flop and
tx_clk's fall_comp flop, and the falling hold path at a data lane's
fall_true flop and tx_clk's fall_true flop. A heavier feedback buffer
behind the flop of the earlier arc slows that arc alone. The probe on
layout A, in ps as in section 3 (estimates, since each swap keeps the old
cell's parasitics):

=========================================  ====================  ====================  ====================
Swap on layout A                           SS                    TT                    FF
=========================================  ====================  ====================  ====================
none                                       -2.8/-7.8 +0.1/-14.3  +1.2/-1.0 +1.1/-1.4   +2.7/+3.2 +1.7/+3.8
tx_clk's fall_comp feedback HB2xp67        -2.8/-7.9 +0.4/-14.3  +1.2/-1.0 +1.3/-1.4   +2.7/+3.2 +1.8/+3.8
data lanes' fall_true feedback HB2xp67     -2.8/-7.8 -0.6/-13.9  +1.2/-1.0 +0.6/-1.1   +2.7/+3.2 +1.7/+4.1
data lanes' fall_true feedback HB3xp67     -2.8/-7.8 -1.1/-13.7  +1.2/-1.0 +0.2/-0.9   +2.7/+3.2 +1.3/+4.2
both, HB3xp67                              -2.8/-7.9 -0.8/-13.7  +1.2/-1.0 +0.4/-0.9   +2.7/+3.2 +1.4/+4.2
clock lane's second NAND2 at x1p5          -2.3/-7.8 -0.5/-13.5  +1.7/-1.0 +0.7/-1.1   +3.1/+3.1 +1.4/+4.0
=========================================  ====================  ====================  ====================

On the layout of the next row's trims (layout D below), tx_clk's rise_comp
feedback at HB2xp67 raised the rising setup by 0.2 to 0.3 ps at every
corner with the hold unchanged; at HB3xp67 it lost 0.2 ps of rising hold
at TT. The clock lane's second NAND2 at x1p5 does not fit in its half
tile beside the first (0.756 um against 0.648 um). No size of the other
cells swapped (the clock lane's flops, last NAND2 and pin buffer, the data
lanes' flops, merge and pin buffer) kept both edges within release 1.7's
figures.

Layouts D to F made the trims before placement, in ``pin_cells.tcl``,
and were placed again:

====================================================  ====================  ====================  ====================
Trims before placement, on layout A's tree            SS                    TT                    FF
====================================================  ====================  ====================  ====================
D: data fall_true HB3, tx_clk fall_comp HB3           -3.0/-8.2 -0.3/-13.6  +1.1/-1.0 +0.7/-0.8   +2.6/+3.2 +1.7/+4.3
D, falling leaf 10 sites east                         -3.1/-8.3 -0.5/-13.8  +1.0/-1.1 +0.6/-1.0   +2.5/+3.1 +1.6/+4.1
D, both trims at HB2                                  -2.7/-8.5 -0.5/-14.0  +1.2/-1.3 +0.7/-1.2   +2.7/+3.1 +1.7/+4.0
E: D, tx_clk rise_comp HB2 and fall_comp HB2          -2.6/-8.0 -1.0/-13.9  +1.3/-0.9 +0.2/-1.0   +2.8/+3.4 +1.3/+4.1
F: D, tx_clk rise_comp HB2                            -2.7/-8.2 -0.6/-14.0  +1.3/-1.0 +0.5/-1.2   +2.8/+3.2 +1.5/+3.9
====================================================  ====================  ====================  ====================

Each new placement moved the lanes by up to 0.5 ps against the probe's
estimate of the same trims, as much as the trims themselves, so the trims
went to the tree stage, where the placement is that of release 1.8 and the
probe holds.

5 Fix
=====

``cts_setup.tcl`` places the launch tree's buffers FIRM at layout A's
rows and offsets (``TX_TREE_ROWS``, ``TX_TREE_SHIFTS``), stepping over
fixed cells, and leaves movable cells in the way to the legalizer. It
then swaps the feedback buffer of every data lane's fall_true flop for
HB3xp67 and those of tx_clk's rise_comp and fall_comp flops for HB2xp67
and HB3xp67 (``TX_FEEDBACK_DATA_TRIMS``, ``TX_FEEDBACK_CLOCK_TRIMS``), and
packs each lane's feedback row again from the edge that its flops keep
(commit f6f1b03).

Built from the tree stage on release 1.8's placement (layout G), in ps:

=================================  ====================  ====================  ====================
Partition, worst lane              SS                    TT                    FF
=================================  ====================  ====================  ====================
release 1.7 (run signoff-17)       -3.1/-5.8 +0.5/-14.1  +0.7/+0.9 +1.4/-1.2   +2.0/+5.3 +2.1/+3.9
release 1.8 (run signoff-19)       -2.8/-8.2 -1.2/-13.3  +1.2/-1.1 -0.3/-0.4   +2.7/+3.2 +0.2/+4.8
G, kept                            -2.3/-8.2 -0.8/-13.6  +1.5/-1.0 +0.5/-0.8   +2.9/+3.4 +1.5/+4.3
=================================  ====================  ====================  ====================

Layout G came within 0.3 ps of the probe's estimate of its trims on
layout A. By the top's difference of section 1, the top's flat window would read
-6.1 / -16.9 ps at SS, -1.1 / -2.3 ps at TT and +0.5 / +2.4 ps at FF
(setup / hold, worst of both edges), against -6.9 / -17.4, -1.6 / -2.7
and +0.7 / +2.7 ps in release 1.7.

6 Decision
==========

Kept (commit f6f1b03). The release run that follows builds both levels
from synthesis with it and gives the signed figures.

7 Not checked
=============

The lanes still spread by about 2 ps along each trunk, which the router
draws at the default width near the clock pins (run cube_link-17). Which
positions of the tree give one feed per leaf was tried at the three
layouts above only; a change of the cluster's rows or of the router may
need them chosen again. The probe was not run at the top.
