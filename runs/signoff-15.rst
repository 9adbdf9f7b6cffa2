=============================================================================
Sign-off 15: release 1.6
=============================================================================

1 What was run
==============

A clean clone of commit 791866d ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=4 views``, with sign-off 1.6d. Against release 1.5 (commit
bd5ec70) the commit changes the top's flow alone: the chain-3 port budgets
count from the partitions' ``rx_clk`` registers, as flat timing counts
them (run cube_router-14). ``make signoff`` took 2 h 29 min and ``make
views`` 6 min. The last line of ``make signoff``::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back.

Before the run, sign-off's top timing (``--only timing``) was run again
on run signoff-14's layouts and views with sign-off as installed anew
since that run (still 1.6d). It read the same tx rows: -75.0 / -91.1 ps
at SS, -53.5 / -56.3 at TT and -41.1 / -39.6 at FF.

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``
alone, as in release 1.5: the partition with 25 checks passed and only its
tx window open, the top with 26 passed and only its view-based tx rows and
``levels`` open. The partition is byte-identical to release 1.5's, so its
figures are that release's. The top equals run cube_router-14's layout,
which four threads built from the same inputs, and every flat figure below
equals that run's.

=================================  ========================  ========================
Figure                             release 1.5 (signoff-14)  this run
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
flat, rx_clk3 group setup, SS      -28.5 ps (scan_in[15])    +115.7 ps
core paths flat, SS (setup/hold)   +36.0 / +23.4 ps          +36.9 / +23.4 ps
core paths flat, FF hold           +7.5 ps                   +7.5 ps
flat shift-mode hold, SS/TT/FF     +8.1 / +8.3 / +7.5 ps     +23.4 / +12.6 / +7.5 ps
core_clk insertion, SS             423.9 ps                  425.0 ps
core_clk sink spread, SS           58.6 ps                   62.6 ps
core_clk register skew, derated    94.8 / 85.2 ps            99.4 / 93.8 ps
at SS, setup / hold (limit 100)
static IR drop, top                1.51%                     1.47%
power, whole block (TT workload)   82.4 mW                   82.4 mW
placed cells, both levels          129,348 (125.6%)          129,840 (126.1%)
hold buffers, both levels          4,817                     5,274
of them on the top's SRAM pins     394                       773
=================================  ========================  ========================

The top's flat tx figures are those of ``make lane-report``
(``doc/lane_report.rst``, generated in this run); ``make check-flat`` reads
the TT setup as -1.5 ps, as before.

3 What moved, and why
=====================

Flat timing in functional mode now misses only in the tx groups. The path
of ``scan_in[15]`` runs through eleven LVT repair buffers in place of six
RVT BUFx3, and sign-off's top run, through the views, passes it by
277.4 ps (133.3 before).

The top's tree stage repairs from the new budgets onward, so the top's
layout after that point differs from release 1.5's. Three figures moved
by more than the fix explains:

- At global route the hold repair found 24 endpoints short in place of 7,
  the worst the data pins of ``u_retry_buffer2``'s SRAM by 3.3 ps against
  the 10 ps margin, and put in 847 hold buffers in place of 365
  (``5_1_grt.log``). That SRAM's clock is now the latest macro sink (403.6
  ps at SS, against 400.0 for the latest in release 1.5), and the hold
  buffers on the top's SRAM pins went from 394 to 773.
- The spread of the macros' clocks rose from 34.6 to 41.2 ps at SS, and
  with it the derated register skew of core_clk from 94.8 to 99.4 ps
  (setup, ``u_link0``'s ``base_flit[99]`` to ``u_retry_buffer0``'s SRAM),
  inside the 100 ps limit by 0.6 ps. ``make check-clocks`` passes.
- The census counts 492 cells more, 126.1% of the estimate.

No setting of the macro clocks was changed to win these back; they are
recorded here and under ``census``.

4 Misses
========

The tx window misses at SS at both levels and at TT by 1.2 ps (partition)
and 1.6 / 2.7 ps (top flat), as listed; run cube_link-17 gives the cause by
lane. The census stays listed.

5 Decision
==========

Kept as release 1.6 (tag ``v1.6`` on commit 791866d): the one
functional-mode miss besides the tx window is gone, and shift-mode hold
has more room at SS and TT, for 0.5% more cells and a derated register
skew 0.6 ps inside its limit.
