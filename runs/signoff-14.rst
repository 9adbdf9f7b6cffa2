=============================================================================
Sign-off 14: release 1.5
=============================================================================

1 What was run
==============

A clean clone of commit bd5ec70 ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=4 views``, with sign-off 1.6d. Against release 1.4 (commit
db9bb64) the commit changes one setting: the top's ECO puts an ``HB4xp67``
in place of an ``HB3xp67`` at ``scan_out[3]``, the end of ``u_link0``'s
chain 3, as the timer swap of run signoff-13 proposed. The run took 2 h 44
min: the layouts of both levels 32 min, the partition's sign-off 20 min,
the top's 59 min, the own checks 46 min and the views 7 min. Its last
line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back.

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``
alone, as in release 1.4: the partition with 25 checks passed and only its
tx window open, the top with 26 passed and only its view-based tx rows and
``levels`` open. Four threads rebuilt the layouts of release 1.4: every
figure of sign-off and of the own checks below equals that run's but for
the shift-mode hold that the new cell mends.

=================================  ========================  ========================
Figure                             release 1.4 (signoff-13)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -3.1 / -14.1 ps           -3.1 / -14.1 ps
partition tx, TT                   met (+0.7) / -1.2 ps      met (+0.7) / -1.2 ps
partition tx, FF                   met (+2.0 / +3.9 ps)      met (+2.0 / +3.9 ps)
top tx via views, SS               -75.0 / -91.1 ps          -75.0 / -91.1 ps
top tx via views, TT               -53.5 / -56.3 ps          -53.5 / -56.3 ps
top tx via views, FF               -41.1 / -39.6 ps          -41.1 / -39.6 ps
top tx flat, SS                    -6.9 / -17.4 ps           -6.9 / -17.4 ps
top tx flat, TT                    -1.6 / -2.7 ps            -1.6 / -2.7 ps
top tx flat, FF                    met (+0.7 / +2.7 ps)      met (+0.7 / +2.7 ps)
core paths flat, SS (setup/hold)   +36.0 / +23.4 ps          +36.0 / +23.4 ps
core paths flat, FF hold           +7.5 ps                   +7.5 ps
flat shift-mode hold, SS           -0.03 ps                  +8.1 ps (scan_out[3]:
                                                             +18.1 ps)
flat shift-mode hold, TT / FF      +5.2 / +7.5 ps            +8.3 / +7.5 ps
flat, rx_clk3 group setup, SS      -28.5 ps                  -28.5 ps
core_clk insertion, SS             423.9 ps                  423.9 ps
core_clk sink spread, SS           58.6 ps                   58.6 ps
core_clk register skew, derated    94.8 / 85.2 ps            94.8 / 85.2 ps
power, whole block (TT workload)   82.4 mW                   82.4 mW
placed cells, both levels          129,348 (125.6%)          129,348 (125.6%)
=================================  ========================  ========================

The top's flat tx figures are those of ``make lane-report``
(``doc/lane_report.rst``); ``make check-flat`` reads the TT setup as
-1.5 ps in both runs.

3 Misses
========

Flat shift-mode timing now meets in every group at SS, TT and FF; the
worst hold at SS is +8.1 ps on ``scan_out[2]``, and ``scan_out[3]`` has
+18.1 ps, against +17.8 ps in the timer swap of run signoff-13.

Flat timing in functional mode at SS misses setup in the ``rx_clk3`` group
by 28.5 ps on one path: ``scan_in[15]``, the chain-3 input of ``u_link3``,
to the scan input of ``u_link3/u_rx_fifo.entry[4][1]``. The chains hold in
functional mode, and the constraints time their ends there all the same,
on the clock of the flops they meet, with 50 ps outside
(``constraints/cube_router_func.sdc``). The path crosses the die from the
west-edge pin to the farthest partition through six BUFx3 repair buffers
of the top (about 670 ps at SS) and the partition's input buffer (80 ps),
and its capture flop sits 28 ps ahead of the mean ``rx_clk3`` arrival that
the input budget counts from. The same miss is in run signoff-13's flat
report, whose records said wrongly that every other group met; in run
signoff-12 the path had +101.7 ps. The top's own flow and sign-off time it
through the partition's view, and the top then holds no register of
``rx_clk3``, so the 50 ps budget counts from the clock's port: sign-off's
top run passes the path by 133.3 ps (``timing/func/SS/sta.tsv``). Flat
timing counts the budget from the mean arrival at the partition's
``rx_clk3`` registers, 163 ps later, as the specification's port budgets
do, so only flat timing sees the miss, and the top's repair left it.
It is listed under ``flat_timing``. A timer swap of the six buffers was
tried on this run's flat netlist, but the timer stopped with a
segmentation fault on the first timing query each time, so no figure was
had.

The tx window misses at SS at both levels and at TT by 1.2 ps (partition)
and 1.6 / 2.7 ps (top flat), as listed; run cube_link-17 gives the cause
by lane.

4 Decision
==========

Kept as release 1.5 (tag ``v1.5`` on commit bd5ec70): the shift-mode hold
miss is gone, and nothing else moved.
