=============================================================================
cube_link 13: leaf probes and a compact cluster on one leaf, not kept
=============================================================================

1 What was run
==============

This is a sixth try at the transmit window, after runs cube_link-05, 07,
09, 10 and 11. It has two parts.

- Probes on the routed partition of release 1.2 (commit 6bb9288): the
  window at TT was timed again in sta, with sign-off's TT parasitics of
  that layout, after cells of the launch tree were swapped in the timer or
  their derate was set to 1.0. The wires stay as routed, so a probe shows
  what a cell change is worth, not what a new layout would give. The
  report is the per-lane report of ``scripts/lane_report.tcl``.
- A layout: the partition was rebuilt from synthesis, in a build folder of
  its own, with the tx pins at half their pitch, two lanes to a launch tile
  and the whole cluster on one leaf. It was judged by the flow's window
  report at the tree and after routing (SS and FF), by sign-off's slack
  check on the routed layout in the ECO stage (SS, TT and FF), and by the
  per-lane report at TT on those parasitics. It took 12 minutes at eight
  threads. Sign-off was not run on the whole, and the top was not rebuilt.

2 Cause, as the probes show it
==============================

In the kept layout (run cube_link-09), the lanes on ``tx_clk``'s own leaf
have a setup and hold sum of +4.3 to +7.0 ps at TT, and the lanes on the
other three leaves -2.7 to +1.0 ps. The worst path of such a lane at TT
(``tx_data[14]``, falling setup) reads 20.1 ps through its BUFx12f leaf
late and 16.5 ps through ``tx_clk``'s leaf early; the hold path reverses
them. The table gives the worst lane at TT for each probe, in ps.

=======================================  ==========  ==========  ==========  ==========
Launch tree in the timer                 Setup       Hold        Rise sum    Fall sum
=======================================  ==========  ==========  ==========  ==========
as built: BUFx6f root, four BUFx12f      -2.1        -3.2        -2.1        -2.7
leaves (release 1.2)
leaves without derate (1.0 early and     -0.3        -1.6        +1.3        +0.8
late on the four leaf cells alone)
leaves BUFx16f                           -1.8        -3.1        -1.9        -2.3
leaves BUFx24, root BUFx16f or BUFx24    -1.7        -3.1        -1.8        -2.3
leaves INVx13 and the flops' edges       -5.7        -4.1        -7.1        -7.1
swapped (DFFL on the rising edge)
the same with root BUFx16f or BUFx24,    -4.7 to     -3.2 to     -5.8 to     -4.4 to
leaves INVx6 to INVx13                   -5.1        -3.9        -6.5        -5.0
=======================================  ==========  ==========  ==========  ==========

The derate on the two leaf buffers takes about 3.5 ps of an off-leaf
lane's sum at TT, and the ranges of the pin capacitances on the leaf nets
(0.40 to 0.51 fF at each flop's clock pin) and the wires take about as
much again. A stronger leaf gains 0.4 ps. An inverting leaf is slower here,
not faster: its input loads the root (36 fF against 14 fF), whose slew at
the far leaf reached 49 ps, and the inverter's delay follows that slew.

3 Changes tried in the layout
=============================

- ``plan.tcl``: the tx pin pitch 0.648 um in place of 1.296 um, two lanes
  to a tile of 1.296 um, ten rows to a tile.
- ``pin_cells.tcl``: in each tile the two port buffers in the top row, the
  merges in the row below, each lane's cells from the west edge of its half
  of the tile, and the eight launch flops in the eight rows below,
  alternating between the two lanes. ``tx_clk`` shares its tile with
  ``tx_data[16]``, and the cluster spans 22 um instead of 42.
- ``cts_setup.tcl`` and the partition's ``config.mk``: one BUFx16f leaf
  below the middle of the cluster, its net at four times the width on M4
  and M5 (``TX_LEAF_COUNT = 1``, ``TX_LEAF_WIDTH = 4``).

4 Results
=========

The worst lane of each check, in ps. Sign-off's slack is on the routed
layout before the ECO, which leaves the window alone.

=====================================  ===============  ===============  ===============
Figure                                 SS               TT               FF
=====================================  ===============  ===============  ===============
kept, sign-off (run signoff-08)        -6.3 / -16.1     -2.1 / -3.2      -1.2 / met
compact on one leaf, sign-off          -7.8 / -16.2     -5.4 / -3.6      -4.8 / met
kept, flow's window report, sums       -14.7 / -18.4    --               +5.2 / +3.6
(rise / fall)
compact, flow's window report, sums    -14.0 / -19.7    --               +4.1 / +1.1
compact, per-lane report, sums         --               -2.2 / -5.4      --
=====================================  ===============  ===============  ===============

The compact cluster is worse at every corner. At the tree its lanes
already spread by position: at FF the end lanes' falling edges had
-6.5 ps of setup and +10.8 ps of hold, against +1.8 and +4.7 ps in the
middle, so the one leaf's wire still put the far lanes' clock about 6 ps
after ``tx_clk``'s. The wire from the leaf's output to each flop is off the
common path, and the derate and the 132 clock pins' capacitance ranges on
that wire took as much of the sums as the two leaf buffers did in the kept
layout.

The kept layout stays, with its figures in ``signoff/pending``. None of
these changes is in the tree.

5 Not checked
=============

The compact layout was not carried through its ECO stage into sign-off's
other checks, nor into the top, so the top's lane buffers at half the
pitch were not tried. Two leaves on the compact cluster, and a leaf net
wider than four times the minimum, were not tried. The probes swap cells
on the routed wires, so they do not show what a layout built for those
cells would give.
