=============================================================================
Sign-off 20: the fixed launch tree, first whole build
=============================================================================

1 What was run
==============

A clean clone of commit 55ce11d ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=4 views``, with sign-off 1.6d. Against release 1.8 (commit 501b73c,
run signoff-19) the commit fixes the partition's launch tree in place and
trims the launch arcs by their feedback buffers at the tree stage (commit
f6f1b03, run cube_link-18), and lets the top's tree scripts walk the kit's
clock inverters (commit 55ce11d). ``make signoff`` took 82 minutes and
``make views`` 3 minutes. The last line of ``make signoff``::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back (``views: every view read back``).

A first clean clone of commit f6f1b03 had stopped in the top's tree stage,
8 minutes in: the tree builder had put a CKINVDCx16 into the cfg_clk tree,
the stage's walk of that tree took only BUF and INV cells, and it found no
cfg_clk register to take the mean arrival of (``domain error`` on 0/0).
Commit 55ce11d mends the walks of the tree and global-route stages; its
tree stage then placed 27 delay buffers ahead of the cfg_clk multiplexer's
scan input, where release 1.8 placed 28.

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``:
the partition with 25 checks passed and only its tx window open (SS and
TT), the top with 26 passed and only its view-based tx rows and ``levels``
open. The bench passed its eleven runs at both levels and in gate-level
simulation, and the draws caught 29 of 30 and 19 of 20 in the partition
and 27 of 30 and 17 of 20 in the top, as in release 1.8. The partition's
placement is byte-identical to release 1.8's, and its tree-stage and
routed databases to those of layout G of run cube_link-18.

=================================  ========================  ========================
Figure                             release 1.8 (signoff-19)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -2.8 / -13.3 ps           -2.3 / -13.7 ps (1)
partition tx, TT                   -0.3 / -1.1 ps            met (+0.5) / -1.0 ps
partition tx, FF                   met (+0.2 / +3.2 ps)      met (+1.5 / +3.4 ps)
top tx flat, SS                    -6.6 / -16.6 ps           -6.2 / -17.0 ps
top tx flat, TT                    -1.9 / -1.9 ps            -1.1 / -2.4 ps
top tx flat, FF                    -0.8 / +2.2 ps            met (+0.3 / +2.3 ps)
top tx via views, SS               -73.4 / -86.4 ps          -75.5 / -89.6 ps
top tx via views, TT               -52.2 / -52.1 ps          -53.7 / -55.1 ps
top tx via views, FF               -40.5 / -35.9 ps          -41.3 / -38.8 ps
top shift hold, views, SS/TT/FF    +11.3 / +21.6 / +8.4 ps   +5.3 / +18.7 / +6.2 ps
core paths flat, SS (setup/hold)   +37.8 / +26.5 ps          +36.5 / +19.4 ps
core paths flat, FF hold           +8.4 ps                   +6.2 ps
flat shift-mode hold, SS/TT/FF     +26.5 / +14.7 / +8.5 ps   -0.1 / +2.6 / +3.5 ps
rx window flat, worst (SS)         +124.5 setup, +105.5      +145.8 setup, +94.6 hold
                                   hold
core_clk insertion, SS             417.5 ps                  418.7 ps
core_clk sink spread, SS           58.7 ps                   63.2 ps
core_clk register skew, derated    97.7 / 97.6 ps            92.4 / 90.1 ps
at SS, setup / hold (limit 100)
rx_clk insertion and spread, SS    159.0 / 4.9 ps            151.1 / 6.3 ps
static IR drop, top / partition    1.43% / 0.37%             1.28% / 0.35%
power, whole block (TT workload)   80.4 mW                   79.2 mW
placed cells, both levels          129,663 (125.9%)          130,565 (126.8%)
hold buffers, both levels          4,022                     4,613
of them on the top's SRAM pins     207                       287
=================================  ========================  ========================

(1) Sign-off reads -13.65 ps; ``make check-lanes`` rounds the same lane to
-13.6 ps.

The top's flat tx figures are those of ``make lane-report``
(``doc/lane_report.rst``, generated in this run): at FF all 128 lanes meet
the window, the worst by 0.3 ps of falling setup; at TT 18 lanes per link
miss setup, by up to 1.1 ps, and all miss hold, by up to 2.4 ps.

3 What moved
============

With the launch tree fixed in place and the arcs trimmed, the partition's
window moved as run cube_link-18 measured on the same layout, and the top
followed it by the top's own difference, within 0.2 ps of that record's
estimate at every corner. Against release 1.7 (run signoff-17) no corner
of the window is worse: the partition reads -2.3 / -13.7 ps at SS against
-3.1 / -14.1, +0.5 / -1.0 ps at TT against +0.7 / -1.2, and meets FF; the
top reads -6.2 / -17.0 ps at SS against -6.9 / -17.4, -1.1 / -2.4 ps at TT
against -1.6 / -2.7, and +0.3 / +2.3 ps at FF against +0.7 / +2.7.

The top was placed and its trees built again, since the partition's views
changed. The derated core_clk register skew fell to 92.4 ps. The
partition's new tree stage changed its own hold repairs: 973 hold buffers
in each partition against 817, and 287 on the top's SRAM pins against
207. In shift mode the new top's scan_clk tree reaches ``u_link0``'s
registers 40 ps earlier and ``u_link2``'s rx capture flops 39 ps later than
in release 1.8, so the chain end ``scan_out[2]``, whose output delay is
counted from ``u_link2``'s capture flops, keeps 0.1 ps less than nothing in
flat timing at SS (+82.4 ps in release 1.8), +2.6 ps at TT and +3.5 ps at
FF. Sign-off's own shift-mode hold of the top, through the partition's
views, reads +5.3 ps at SS.

4 Misses
========

The tx window misses at SS and TT at both levels, as listed; it meets at
FF at both levels. Flat timing misses shift-mode hold by 0.1 ps at SS on
``scan_out[2]``. The census stays listed at 126.8%.

5 Decision
==========

Not kept as the release: the tx window was as run cube_link-18 measured,
and the flat shift-mode miss of ``scan_out[2]`` was mended in the top's
ECO stage, where such chain ends already take a longer delay cell of
their own (commit 027525f, run signoff-21).
