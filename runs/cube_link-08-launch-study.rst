=============================================================================
cube_link 08: the widened transmit launch study
=============================================================================

1 What was run
==============

``make launch-study`` was run at commit 6bcf70b, in the timer that sign-off
runs, with one thread for each corner and two corners at a time. It took
2 min 22 s. Ideal lanes were timed alone at SS, TT and FF with a 30 ps
clock slew at the leaf and no wires. The partition's constraints set 5 fF
on every output (``set_load 5 [all_outputs]``), which is also the study's
own load, so one timing at each corner covers both. The report is
``build/checks/launch_study.txt``.

The study timed 2,624 lane structures (the merge, its pin mapping and the
pin buffer) as 78,720 half lanes at each corner. A half lane holds one
structure with the flop pair of one edge, so each edge's arcs are timed once
and the data and ``tx_clk`` lanes are combined afterwards, each edge with
its own best flop sizes. The candidates were:

- rising flops DFFHQNx1, x2 and x3,
- falling flops DFFLQNx1 to x3 on the leaf, or DFFHQNx1 to x3 on an inverted
  leaf of INVx2 to INVx13 that drives 66 flop clock pins,
- merges AO22x1, AO22x2, AOI22xp33, AOI22xp5, AOI22x1 and NAND2 pairs of
  every two drives from xp33 to x2, each with the rising pair on either pin
  of each term,
- pin buffers BUFx2 to BUFx24 and HB1xp67 to HB4xp67.

The inverter's delay is read at the flops' clock pins and taken out before
the 5% derate, because it is common to data and clock and the timer's
reconvergence credit removes it. Its slew stays in the flops' arcs. Leaves
over 60 ps of clock-pin slew at TT were dropped, as the report shows.

::

  INVx4    slew  61.5 ps  delay  33.6 ps  (over 60 ps, dropped)
  INVx5    slew  51.2 ps  delay  28.9 ps
  INVx13   slew  28.3 ps  delay  17.0 ps

The present structure gives the figures of the earlier study (-4.5 ps at SS,
+0.3 ps at FF), which checks the new way of reading the arcs.

2 Results
=========

The best structures and the present one are listed below, with the slack of
the worst edge in ps.

=============================================  ======  ======  ======
Structure                                      SS      TT      FF
=============================================  ======  ======  ======
Best at the worst corner, also best at SS      -2.4    -0.5    +0.5
Best at TT alone                               -8.7    +3.2    +4.0
Best at FF alone                               -12.8   -0.4    +5.7
Best without an inverted leaf                  -2.6    -1.8    -0.8
Best with the data lane's merge on ``tx_clk``  -3.3    +0.2    +0.5
Present layout                                 -4.5    -1.3    +0.3
=============================================  ======  ======  ======

The cells of each structure are given below, as rising flops, falling flops,
merge and buffer. Every AO22 and NAND2 pair takes ``rise_true`` with
``fall_comp`` and ``rise_comp`` with ``fall_true``, and ``a`` and ``b`` are
the NAND2s that feed pins A and B of the last one.

==============  ==============================================  ==============================================
Structure       Data lane                                       ``tx_clk`` lane
==============  ==============================================  ==============================================
Worst corner    DFFHQNx1, DFFHQNx1 on INVx13, AO22x1 (A1, B1    DFFHQNx2, DFFHQNx2 on INVx13, NAND2xp67 pair
                rising), BUFx3                                  into NAND2xp33 (a.A, b.A rising), BUFx2
TT alone        DFFHQNx1, DFFLQNx2, AO22x1 (A1, B1 rising),     DFFHQNx3, DFFLQNx3, NAND2x1 pair into
                BUFx3                                           NAND2xp5 (a.A, b.A rising), BUFx4
FF alone        DFFHQNx2, DFFLQNx2, AO22x2 (A1, B1 rising),     DFFHQNx2, DFFLQNx2, NAND2xp67 pair into
                BUFx3                                           NAND2xp5 (a.A, b.A rising), HB1xp67
No leaf         DFFHQNx2, DFFLQNx2, NAND2xp5 pair into          DFFHQNx3, DFFLQNx2, AO22x1 (A2, B2 rising),
inverter        NAND2xp33 (a.B, b.A rising), BUFx3              BUFx4
Present         DFFHQNx1, DFFLQNx1, AO22x2 (A1, B1 rising),     DFFHQNx2, DFFLQNx2, AO22x1 (A1, B1 rising),
                BUFx4f                                          BUFx2
==============  ==============================================  ==============================================

The best structure gains 2.1 ps at SS, 0.8 ps at TT and 0.2 ps at FF over
the present one. Both edges limit it at SS (rising -2.4 ps, falling
-2.1 ps). The inverted leaf is worth 1.3 ps at both TT and FF over the best
structure without it, and only 0.2 ps at SS. No AOI22 structure reached the
ten best pairs. No structure closes the window at SS.

3 Not tried
===========

The Q-output flops DFFHQx4 and DFFLQx4, the CKINVDC inverters, and INVx1 and
smaller on the leaf were not timed. A leaf inverter on the falling flops of
``tx_clk`` alone, or on the data lanes alone, was not tried, because its
delay would not be common. Other Vt, XOR2 merges and merges of more than
two stages were left out.

4 Not checked
=============

The ideal model leaves out the wires, the leaf's own net across the 56 um
of pins, and the spread between leaves. The inverted leaf assumes that
every lane's falling flops hang on one inverter. The present four leaves do
not give that, and on two or more inverted leaves only the root would be
common. The leaf's load is counted as 66 flops of the lane's own flop size.
No layout, synthesis or sign-off check was run on any of these structures,
and the RTL and layout scripts are unchanged. The logic of each structure
was checked only as a truth table of the Liberty functions.
