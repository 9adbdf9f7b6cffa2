=============================================================================
cube_link 17: what is left of the tx window at TT, by lane
=============================================================================

1 What was run
==============

Probes only, on the layouts of release 1.4 (run signoff-13, commit db9bb64);
no layout was built and nothing in the tree changed for them:

- the partition timed alone in sta at SS, TT and FF (one corner a session),
  with sign-off's parasitics of the routed partition and the partition's
  constraints, reporting for every lane the setup and hold slack of each
  launch edge against ``tx_clk``, with the worst path of a lane expanded;
- the clock arrival and slew at each of the 132 launch flops' clock pins at
  TT, without derates;
- an Elmore sum over the two launch leaf nets in sign-off's TT SPEF, with
  0.5 fF at each clock pin, against the arrivals the timer gives;
- the leaf nets' wires in the routed DEF, segment by segment;
- the clock lane's NAND2 and rising flop sizes swapped in the timer on the
  routed partition of run signoff-14, one corner a session;
- both levels timed flat at TT (both netlists, sign-off's parasitics of
  each), with the worst falling-edge lanes expanded, and the per-lane
  figures of ``doc/lane_report.rst`` (run signoff-13) summed by lane.

A lane's sum is its setup slack plus its hold slack on one edge: it does not
change when ``tx_clk`` is moved, so a lane can meet the window on that edge
only if its sum is not negative, and all lanes can only if the spread of
their centres ((setup - hold) / 2) is no larger than the smallest sum.

2 Results
=========

Partition alone, the 32 lanes of run signoff-13 in ps:

======  ===================  ====================  ===================  ====================
Corner  rising sums          rising centres'       falling sums         falling centres'
                             spread                                     spread
======  ===================  ====================  ===================  ====================
SS      -5.7 to -4.1         4.2                   -11.6 to -10.9       2.4
TT      +5.0 to +6.1         4.0                   +2.2 to +3.0         2.4
FF      +10.5 to +11.9       4.1                   +7.8 to +8.9         2.4
======  ===================  ====================  ===================  ====================

Top, flat, 128 lanes (``doc/lane_report.rst``, run signoff-13):

======  ===================  ====================  ===================  ====================
Corner  rising sums          rising centres'       falling sums         falling centres'
                             spread                                     spread
======  ===================  ====================  ===================  ====================
SS      -10.5 to -9.2        4.2                   -17.2 to -16.3       2.3
TT      +2.0 to +3.2         4.1                   -0.9 to -0.1         2.4
======  ===================  ====================  ===================  ====================

So at TT the partition's lanes each have room on both edges, but the
falling centres spread by 2.4 ps against a smallest sum of 2.2 ps; at the
top every falling lane is short on its own, and the rising centres spread
by more than the sums.

Where the spread comes from: at TT the rising leaf's clock reaches the
flops at 166.5 ps nearest its driver (``tx_clk``'s flops and lane 16's) and
at 170.0 ps at the cluster's ends (lanes 0 and 31), with clock-pin slews of
27.2 and 30.4 ps; the falling leaf's reach 645.4 to 647.4 ps. The Elmore
sum over the SPEF gives 1.5 to 5.2 ps on the rising leaf and 3.3 to 5.5 ps
on the falling leaf, 137 to 393 ohm from the driver, and so accounts for
the spread. The leaf nets carry their width rule (four times the minimum
on M4 and M5, ``tx_leaf_rule``), but the router wrote every M4 and M5
segment of both leaves tapered, that is at the default width: 24 of 24
M4 segments and 4 of 4 (rising) and 3 of 3 (falling) M5 segments. The
trunk runs along M4 across the cluster at about 24 ohm/um, the
resistance of M4 at its minimum width (20.3 ohm/um in the platform's
layer table, before vias), where the rule's width would give about a
quarter of that. The router tapers a rule's wires near the net's own
pins, and on this leaf every segment is near a clock pin. The installed
router has a per-net switch to keep the full width, whose own usage text
says that routing does not keep to it. It was tried on a copy of the
routed partition of release 1.4 (the two leaves' wires taken out, the
switch set on both, global routing and detailed routing run again with
four threads, 5 minutes): the router warned that the switch was not kept,
drew both leaves on M2 and M3 alone with every segment at the default
width (72 and 90 M2 segments, 37 and 47 M3 segments), and left two
violations. That copy was not timed and was thrown away.

Why the top loses about 3 ps of each sum: the worst falling lane at TT
(``tx_data0[18]``) has 80.1 ps of data path after the leaf (flop 38.2,
merge 14.3, the partition's port buffer 11.0, the top's lane buffer 13.3)
and ``tx_clk0`` 107.8 ps (flop 50.4, NAND2 pair 18.2, port buffer 20.2,
the top's buffer 14.3); in the partition alone they are 69.9 and 95.8 ps.
The 5% derates take a tenth of the two paths' nominal delays from a
lane's sum, about 18.7 ps at the top against 16.5 ps alone, and the top's
buffers and wires add that difference. The clock lane is the slower by design, since the window
is centred with ``tx_clk`` after the data.

A second probe asked whether the clock lane alone can centre both edges
at TT on the present partition. On the routed partition of run signoff-14
(the same layout as release 1.4), with sign-off's parasitics, the clock
lane's cells were swapped in the timer, the constraints read again after
each swap, and the worst lane of each edge read at TT (and at SS and FF
for the first grid): the last NAND2 at xp33 or xp5, the rising pair's
NAND2 at xp67 to x1p5, the falling pair's at xp5 to x2, and the rising
flops at DFFHQNx1 or x2. No combination met both edges at TT. The worst
lane, setup and hold of the rising then the falling edge, in ps:

==========================================  ===============  ===============
Clock lane (last NAND2, rising pair,        rising           falling
falling pair, rising flops)
==========================================  ===============  ===============
xp33, x1, x1, DFFHQNx2 (as built)           +0.67 / +0.94    +1.41 / -1.21
xp33, x1, xp5, DFFHQNx2                     +0.55 / +0.94    +0.56 / -0.30
xp33, x1p5, xp5, DFFHQNx2                   +0.55 / +0.40    +0.51 / -0.20
xp5, x1, x1, DFFHQNx2                       -2.95 / +5.63    +0.32 / +0.14
xp5, x1, xp5, DFFHQNx1                      -5.50 / +7.76    -0.37 / +0.90
==========================================  ===============  ===============

Each step of a cell moves an edge by 0.5 to 3 ps and moves the other edge
too, through the shared last NAND2, so the falling edge's 1.2 to 1.4 ps
cannot be taken without losing the rising edge's.

3 Decision
==========

Nothing was changed. The partition would meet TT with its centres' spread
halved and the edges centred again; a trunk at the rule's width would
give about that, but the router does not draw one here. At the top the
falling lanes are short at TT on their own, so centring cannot close it;
it would take a shorter path after the leaf on both lanes, which the
launch study (run cube_link-08) did not weigh, since it timed the
partition's lanes alone. The items stay in ``signoff/pending`` with these
causes.

4 Not checked
=============

No layout with the trunk drawn by hand (as special wiring, or from a
driver below the cluster so that the trunk runs away from the pins) was
built. A launch study of the
top's whole lane, both buffers included, was not run.
