=============================================================================
cube_link 03: clock trees, launch leaves and repair after the tree
=============================================================================

1 What was run
==============

The trees were built by the tree builder from the placed partition of
run 02, with the tx launch cluster wired to its own leaf buffers before the
tree (``cts_setup.tcl``). After the tree the functional constraints are read
again with the tree marked built, so the south budgets count from the mean
arrival, and setup and hold are repaired (``cts_repair.tcl``). Hold is then
repaired once more under the shift constraints. The rx and tx windows are
reported per lane at each corner in a session of their own
(``window_report.tcl``). Nine trees were built. The figures below are at
SS unless marked.

2 Cause and fix
===============

Tree 1 hung all 132 launch flops on one BUFx16f. Its net spans the 57 um of
the tx pins and carries 73 fF, so the far flops saw 70 ps of clock slew at
SS, and sign-off failed the clock slew limit at TT (60 ps) on 96 pins. A
BUFx24 and a leaf net of double width and spacing on M4 and M5 brought the
worst pin to 63.8 ps (52 pins over), because the driver's own edge (50 ps)
is most of it. The cluster is now cut in two by x, 66 flops on each BUFx24
leaf, and one BUFx12f drives both leaves, so data and ``tx_clk`` still share
the whole tree above that buffer. The builder then reports 40 ps at the
worst register::

  [INFO CTS-0901]  Latency 229.9 - 244.9 ps, skew 15.1 ps, largest slew at a register 40.0 ps

Sign-off found 32 hold misses in shift mode (-23 ps at SS) from the rx FIFO
write pointer into its synchronizer. In shift mode ``scan_clk`` drives both
trees, so each crossing becomes a path of one clock across the 90 ps between
the two insertions. The flow timed only the functional mode. A second hold
repair under ``cube_link_shift.sdc`` now follows the functional one. Its
clock, port delays and case analysis are then taken off, and the functional
constraints are read again.

The tree moves the clock multiplexers, which ``scan_mode`` also drives, and
the layout after it broke the slew limit on that net again (0.37 ns). The
repair hook runs the test-net repair of run 02 again before timing repair.

Sign-off also failed ``port_buffers`` on ``tx_clk`` and the 32 lanes, whose
merge cells drove the pins directly. Each merge now drives its pin through a
BUFx4f in SLVT placed beside it in the top row (run 02's pin script), the
same in every lane and in ``tx_clk``.

3 Before and after
==================

The figures of the first and the last tree are listed below. Latency is from
the ``core_clk`` or ``rx_clk`` pin to the register clock pins, read after
routing with extracted parasitics and the derates, so the range includes
their 10% difference.

====================================  ============  ===================
Figure                                Tree 1        Last tree
====================================  ============  ===================
tx leaves                             1 x BUFx16f   BUFx12f, 2 x BUFx24
clock pin slew, worst (TT, sign-off)  68.2 ps       32.4 ps
core_clk latency, tree builder        235 - 257 ps  230 - 245 ps
core_clk latency, SS                  196 - 267 ps  194 - 258 ps
core_clk latency, FF                  113 - 154 ps  113 - 148 ps
rx_clk latency, tree builder          153 - 157 ps  146 - 150 ps
rx_clk latency, SS                    119 - 168 ps  116 - 159 ps
rx_clk latency, FF                    --            68 - 91 ps
hold buffers, functional              2,961         2,876
hold buffers, shift                   --            403
hold buffers, global route            --            207
cells without taps, after tree        25,447        25,785
utilization, after tree               64.0%         63.9%
worst core register path, routed      +8.5 ps       +50.5 ps
====================================  ============  ===================

The rx windows are met at both corners, in every lane (setup and hold slack
in ps, after routing):

==========  ================  ================
Corner      Setup             Hold
==========  ================  ================
SS          +124.3 to +144.7  +107.0 to +113.8
FF          +163.5 to +171.9  +130.2 to +133.9
==========  ================  ================

4 Left open
===========

The tx window is missed in every lane at every corner (run 04). Most of the
2,876 functional hold buffers pad direct flop-to-flop paths up to
``HOLD_SLACK_MARGIN`` (15 ps). The ``core_clk`` leaves sit 194 to 258 ps
after the pin at SS, against the plan's 200 ps.
