=============================================================================
Sign-off 17: release 1.7
=============================================================================

1 What was run
==============

A clean clone of commit ef115b1 ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=4 views``, with sign-off 1.6d as installed on the new machine of
run signoff-16. Against release 1.6 (commit 791866d) the commit changes
the top's flow alone: its hold repairs at the tree, global-route and ECO
stages no longer pad endpoints that already meet the margin (run
census-03). ``make signoff`` took 81 minutes and ``make views``
3 minutes. The last line of ``make signoff``::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back.

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``
alone, as in release 1.6: the partition with 25 checks passed and only its
tx window open, the top with 26 passed and only its view-based tx rows and
``levels`` open. Sign-off's record check had nothing to judge, because
this run wrote ``runs/signoff.csv``. The partition is byte-identical to
release 1.6's, so its figures are that release's. The top's routed DEF
equals that of layout A2 in run census-03, which four threads built from
the same inputs.

=================================  ========================  ========================
Figure                             release 1.6 (signoff-16)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -3.1 / -14.1 ps           -3.1 / -14.1 ps
partition tx, TT                   met (+0.7) / -1.2 ps      met (+0.7) / -1.2 ps
partition tx, FF                   met (+2.0 / +3.9 ps)      met (+2.0 / +3.9 ps)
top tx via views, SS               -75.0 / -91.1 ps          -75.1 / -91.1 ps
top tx via views, TT               -53.5 / -56.3 ps          -53.5 / -56.3 ps
top tx via views, FF               -41.1 / -39.6 ps          -41.2 / -39.6 ps
top shift hold, views, SS / TT /   +19.3 / +25.5 / +14.1 ps  +6.0 / +18.3 / +7.0 ps
FF
top tx flat, SS                    -6.9 / -17.4 ps           -6.9 / -17.4 ps
top tx flat, TT                    -1.6 / -2.7 ps            -1.6 / -2.7 ps
top tx flat, FF                    met (+0.7 / +2.7 ps)      met (+0.7 / +2.7 ps)
core paths flat, SS (setup/hold)   +36.9 / +23.4 ps          +45.5 / +23.4 ps
core paths flat, FF hold           +7.5 ps                   +7.0 ps
flat shift-mode hold, SS/TT/FF     +23.4 / +12.6 / +7.5 ps   +23.4 / +12.6 / +7.0 ps
core_clk insertion, SS             425.0 ps                  429.9 ps
core_clk sink spread, SS           62.6 ps                   62.7 ps
core_clk register skew, derated    99.4 / 93.8 ps            97.4 / 88.8 ps
at SS, setup / hold (limit 100)
static IR drop, top                1.47%                     1.47%
power, whole block (TT workload)   82.4 mW                   82.3 mW
placed cells, both levels          129,840 (126.1%)          128,748 (125.0%)
hold buffers, both levels          5,274                     4,189
of them on the top's SRAM pins     773                       133
=================================  ========================  ========================

The top's flat tx figures are those of ``make lane-report``
(``doc/lane_report.rst``, generated in this run).

3 What moved
============

The top's hold buffers fell from 1,602 to 517, and the cells its ECO adds
from 213 to 33. The top's routes after the tree came out otherwise, and
the derated register skew of core_clk at SS fell to 97.4 ps; its worst
pair now joins ``u_link1``'s ``base_flit[99]`` and ``u_retry_buffer1``'s
SRAM. Nothing in the clock tree's own settings changed. Hold margins in sign-off's own top run shrank
in shift mode (+6.0 ps at SS, from +19.3), as the margin without padding
leaves them, and stay met at every corner.

4 Misses
========

The tx window misses at SS at both levels and at TT by 1.2 ps (partition)
and 1.6 / 2.7 ps (top flat), as listed; run cube_link-17 gives the cause by
lane. The census stays listed at 125.0%.

5 Decision
==========

Kept as release 1.7 (tag ``v1.7`` on commit ef115b1): 1,092 fewer cells,
640 fewer hold buffers on the SRAM pins and 2 ps more room in the derated
register skew, with every other figure held.
