=============================================================================
Sign-off 13: release 1.4
=============================================================================

1 What was run
==============

A clean clone of commit db9bb64 ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=4 views``, with sign-off 1.6d. Four threads reproduce the partition
of record cube_link-16, which was built with four. Against release 1.3
(commit 15433dc) the commit adds the chain-end delay of run signoff-12 and
the feedback buffers and tx_clk cells of record cube_link-16. The run
shared the machine with run signoff-12 until that run's own checks ended.
Its last line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 15 of 19 passed (failed: check-scan check-lanes lane-report check-flat)

Every view was written and read back. ``check-scan`` stopped on a
``CKINVDCx16`` inverter that timing repair had put on one of the top's
chains, a cell the scan tracer did not know. With the tracer taught that
cell (commit after this run's), ``make check-scan`` rerun on this run's
layouts passes on all 24 chains, so the own checks stand at 16 of 19.

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``
alone: the partition with 25 checks passed and only its tx window open, the
top with 26 passed and only its view-based tx rows and ``levels`` open.

=================================  ========================  ========================
Figure                             release 1.3 (signoff-11)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -5.0 / -13.4 ps           -3.1 / -14.1 ps
partition tx, TT                   -0.6 / -2.1 ps            met (+0.7) / -1.2 ps
partition tx, FF                   met (+0.3 / +2.0 ps)      met (+2.0 / +3.9 ps)
top tx via views, SS               -77.6 / -89.5 ps          -75.0 / -91.1 ps
top tx flat, SS                    -9.1 / -16.8 ps           -6.9 / -17.4 ps
top tx flat, TT                    -2.3 / -2.7 ps            -1.6 / -2.7 ps
top tx flat, FF                    -0.7 / +1.1 ps            met (+0.7 / +2.7 ps)
rx window flat, SS                 +124.8 / +102.6 ps        +124.7 / +105.7 ps
core paths flat, SS (setup/hold)   +48.0 / +25.5 ps          +36.0 / +23.4 ps
core paths flat, FF hold           +8.2 ps                   +7.5 ps
flat shift-mode hold, SS           -11.7 ps                  -0.03 ps
flat shift-mode hold, TT / FF      +6.2 / +8.2 ps            +5.2 / +7.5 ps
core_clk insertion, SS             424.0 ps                  423.9 ps
core_clk sink spread, SS           63.2 ps                   58.6 ps
core_clk register skew, derated    92.7 / 92.5 ps            94.8 / 85.2 ps
static IR drop, top                1.57%                     1.51%
static IR drop, partition          0.27%                     0.26%
power, whole block (TT workload)   81.2 mW                   82.4 mW
placed cells, both levels          131,298 (127.5%)          129,348 (125.6%)
=================================  ========================  ========================

The top's tx window meets at FF in flat timing for the first time, in all
128 lanes. The partition's power rose from 8.53 to 8.85 mW with its 132
feedback buffers.

The census by class (``make check-census``):

==========================  =========  ===========  ===========
Class                       cube_link  cube_router  both levels
==========================  =========  ===========  ===========
synthesized logic           19,774     25,232       104,328
scan                        155        718          1,338
clock tree                  302        290          1,498
hold buffers                918        1,145        4,817
repair and slew buffers     801        9,661        12,865
lane and port buffers       779        910          4,026
ties                        12         428          476
placed cells                22,741     38,384       129,348
==========================  =========  ===========  ===========

394 hold buffers sit on the top's SRAM input pins, against 1,324 in run
signoff-11; the run does not show why, and no setting of the macro clocks
changed.

3 Misses
========

Flat timing in shift mode misses hold at SS by 0.03 ps on ``u_link0``'s
chain 3 to ``scan_out[3]``, the path that run signoff-12 mended with an
``HB3xp67`` (+24.1 ps there). The new partition's last flop of that chain
is clocked 21 ps earlier than in release 1.3 and its rising path is the
worst now, so the margin that the timer swap of run signoff-11 gave is
gone. The delay cell is chosen from flat timing by hand, for the layout of
that run; choosing it from flat timing of the layout at hand is not done.
``HB4xp67``, swapped in the timer on this run's flat netlist, gives
+17.8 ps at SS; it was not built. The miss is listed under
``flat_timing``.

The tx window misses at SS at both levels and at TT by 1.2 ps (partition)
and 1.6 / 2.7 ps (top flat), as listed.

4 Decision
==========

Kept as release 1.4 (tag ``v1.4`` on commit db9bb64): the partition's tx
window is better at SS and TT, the top's flat window meets at FF, and the
census is smaller; flat shift-mode hold misses by 0.03 ps instead of
11.7 ps.
