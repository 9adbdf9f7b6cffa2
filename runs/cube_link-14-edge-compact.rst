=============================================================================
cube_link 14: the compact cluster on one leaf for each launch edge
=============================================================================

1 What was run
==============

This is a seventh try at the transmit window. It joins the compact cluster
of run cube_link-13 (two lanes a tile at half the pin pitch, 22 um) with
the leaves by launch edge of run cube_link-11, which on the 42 um cluster
had spread the lanes by their wire. The partition was built from synthesis
in build folders of their own, twice:

- ``edge``: the cluster change alone (commit 847d45a), with four threads;
  rebuilt once more with six threads, which gave the same sign-off figures;
- ``edge + placement``: with the placement setting of run cube_router-13 as
  well (commit 5ac9d77), with eight threads, as a release run builds it.

Each was judged by sign-off's slack check on the routed layout in the ECO
stage (SS, TT and FF) and by the per-lane report of
``scripts/lane_report.tcl`` on those parasitics. A search over the
``tx_clk`` lane's cells then ran in the timer on the second layout. The top
was built on the first partition through its detailed route, and its lane
buffers fit one to a pin at the new pitch. The figures of the whole design
are those of the release run that follows (run signoff-09).

2 Cause
=======

A lane is compared with ``tx_clk`` on one launch edge at a time. With the
rising-edge flops of every lane and of ``tx_clk`` on one leaf and the
falling-edge flops on another, each comparison shares the clock path up to
its leaf's output, as the lanes on ``tx_clk``'s own leaf did in the kept
cluster, where they met the window at TT and FF. On 42 um the two leaves'
wire spread the lanes by 10 ps and more at SS (run cube_link-11); on 22 um,
with each leaf net carrying half the cluster's clock pins, the wire takes
less of the window than the two leaf buffers took from a lane on another
leaf (run cube_link-13).

3 Changes
=========

- ``plan.tcl`` and ``pin_cells.tcl``: the compact tiles of run cube_link-13.
- ``cts_setup.tcl``: the 66 rising-edge launch clock pins (DFFH) on one
  BUFx16f leaf and the 66 falling-edge pins (DFFL) on another, in the first
  two rows below the middle of the cluster, under one BUFx6f root; the
  leaf and root nets at four times the width on M4 and M5. The setting
  ``TX_LEAF_COUNT`` is gone.

4 Results
=========

Sign-off's slack on the routed partition before its ECO, which leaves the
window alone, as setup / hold of the worst lane, in ps:

================================  ===============  ===============  ===============
Layout                            SS               TT               FF
================================  ===============  ===============  ===============
release 1.2 (run signoff-08)      -6.3 / -16.1     -2.1 / -3.2      -1.2 / met
compact on one leaf (run 13)      -7.8 / -16.2     -5.4 / -3.6      -4.8 / met
edge                              -4.3 / -13.8     -1.0 / -3.0      -0.03 / met
edge + placement                  -5.1 / -13.4     -1.1 / -2.3      -0.04 / met
================================  ===============  ===============  ===============

The per-lane report gives each lane's sum of setup and hold slack on each
edge, the part of the window that no centring can add to. The worst lane's
sums, rise / fall, in ps:

================================  ===============  ===============  ===============
Layout                            SS               TT               FF
================================  ===============  ===============  ===============
release 1.2 (run signoff-08)      -14.8 / -18.2    -2.1 / -2.7      +5.2 / +3.6
edge                              -10.7 / -13.6    +0.6 / +0.3      +6.8 / +6.7
edge + placement                  -10.2 / -12.8    +1.2 / +1.1      +7.5 / +6.8
================================  ===============  ===============  ===============

At TT every lane now has a positive sum, which no layout before had. The
window still misses there because the lanes' centres differ: on the rising
edge the middle lanes (``tx_data[13]`` to ``[18]``) leave their flops about
3 to 4 ps earlier against ``tx_clk`` than the end lanes, and single lanes
differ by 1 to 3 ps from their neighbours. One shift of ``tx_clk`` for each
edge, the best that a trim of its lane can do, would leave the second
layout at -1.2 ps (rise) and -0.7 ps (fall) at TT, +2.1 ps at FF and -7.0 /
-8.0 ps at SS.

5 Trim of the ``tx_clk`` lane
=============================

The timer swapped the ``tx_clk`` lane's cells on the second layout and its
TT, FF and SS parasitics: the rising flops DFFHQNx3, the falling flops
DFFLQNx1 to x3, the first NAND2 pair NAND2xp67 or x1, the last NAND2
NAND2xp5 or xp67, and the pin buffer BUFx3, BUFx4, BUFx4f or BUFx5, where
the buffer and the last NAND2 fit the half tile (36 sets). After each swap
the constraints were read again, because the timer kept ``tx_clk``'s old
latency after a cell swap until its clocks were defined anew (seen here: a
swap and its undo gave the swapped figures twice). The cells in the layout
(DFFHQNx3, DFFLQNx3, NAND2x1 pair into NAND2xp5, BUFx4) gave the best
worst slack over TT and FF, -2.3 ps; the next best, NAND2xp67 with BUFx5,
gave -2.6 ps at TT and -1.1 ps at FF. The available steps move both edges
by 1 to 5 ps at once, too coarse for the 1.1 ps that the rising edge
wants. The lane keeps its cells.

6 Trim of the top's ``tx_clk`` buffer
=====================================

The top built on the first partition kept the BUFx3 on each ``tx_clk`` pin
that run cube_router-10 chose against the old cluster. Flat timing of both
levels (the per-lane report at the top, 128 lanes, on the ECO stage's
parasitics) read -0.5 / -6.0 ps at TT and -4.8 / -20.4 ps at SS, each
corner's hold on the lanes whose clock is latest against ``tx_clk``. The
timer then swapped the four buffers, the other cells and wires kept
(estimates, as in run cube_router-10), worst setup / hold in ps:

============  ==============  ==============  ==============
tx_clk cell   SS              TT              FF
============  ==============  ==============  ==============
BUFx3         -4.8 / -20.4    -0.5 / -6.0     not run
BUFx4f        -6.3 / -19.1    -1.4 / -5.0     -0.2 / -0.9
BUFx5         not run         +1.1 / -7.5     not run
BUFx6f        not run         -2.7 / -3.6     -1.0 / +0.1
BUFx8         not run         +1.5 / -7.8     +2.4 / -3.8
============  ==============  ==============  ==============

BUFx6f, the widest that leaves a site between it and its neighbours' BUFx4f
at the new pitch, is best at TT and even with BUFx4f at FF; BUFx8's input
loads the partition's pin buffer and undoes its drive. The top takes
BUFx6f (commit 894970f), and its figures are those of run signoff-09.

7 Kept
======

Not kept. The changes went into commit 847d45a with those of run
cube_router-13 and commit 894970f, and their release run (signoff-09)
failed at the top on three other items; they were reverted (commit
1fa8803). The cluster's best figures, from that run, are listed in
``signoff/pending``.

8 Not checked
=============

A trim of each lane's own cells by its position, which the spread of the
centres asks for, was not tried: the tiles stay alike. Leaves placed inside
the cluster, and a leaf net wider than four times the minimum, were not
tried. The search swapped cells on the routed wires, so its figures are
those of the layout's parasitics with other cells, not of a layout built
for them.
