=============================================================================
Sign-off 06: release 1.1 from a clean checkout
=============================================================================

1 What was run
==============

A clean clone of commit 2f73e5b, with an empty build folder, ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff`` and then ``make views``, as in run signoff-05. The first took 72
minutes and the second 3. The clone has no lock folder beside it, so
sign-off's lock check did not apply there. Commit 2f73e5b is the release
1.1 commit, and ``runs/signoff.csv`` holds this run's figures.

The partition came out as in runs cube_link-09 and signoff-05. The top
differs from run signoff-05 in the delayed chain outputs of run
cube_router-12, which its ECO stage adds.

2 Partition
===========

The partition's whole run ends as below, with the tx window its only open
item (``signoff/pending``)::

  OPEN  slack        34 of 39 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  drc          3 of 3 items passed, 454 s
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 552 s
  SIGNOFF OPEN cube_link (not signed off): 25 passed; open: slack

Its main figures are listed below.

==========================  ======================================
Figure                      Value
==========================  ======================================
tx window setup, SS/TT/FF   -6.1, -2.1, -1.3 ps
tx window hold, SS/TT/FF    -16.2, -3.2, +1.3 ps
shift hold, SS/TT/FF        +13.9, +13.8, +8.3 ps
mutant draw                 29 of 30 (96.7%), control 19 of 20
coverage                    99.70% of lines, 99.69% of branches
placed cells                25,011
power                       8.66 mW
static IR drop              0.21%
==========================  ======================================

3 Top
=====

The top's whole run ends as below. Its tx rows are the 'tool:' rows of
``signoff/pending``, and levels follows the partition's open run::

  OPEN  slack        36 of 42 items passed, 200 s
  PASS  coverage     4 of 4 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 1558 s
  PASS  drc          3 of 3 items passed, 1567 s
  OPEN  levels       0 of 1 items passed
  SIGNOFF OPEN cube_router (not signed off): 26 passed; open: slack, levels

==========================  ==========================================
Figure                      Value
==========================  ==========================================
tx rows through the views   -70.5 / -89.6 ps at SS, -49.8 / -54.4 at
                            TT, -38.8 / -37.6 at FF (setup / hold)
shift hold, SS/TT/FF        +40.4, +23.3, +12.5 ps
mutant draw                 86.7%, control 80.0%
coverage                    99.78% of lines, 99.37% of branches
static IR drop              1.17%, with each SRAM's full-rate basis
power                       82.4 mW, 63.6 mW of it the SRAMs with their
                            basis
placed cells, own           41,725
==========================  ==========================================

4 Own checks
============

The run ended with this line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks
  14 of 17 passed (failed: check-lanes lane-report check-flat)

The floorplan checks, the reset X check, scan shift, the census, the clock
check, the proof of the shift-mode cuts (``make check-shift-cuts``, 768
SRAM output bits on cut pins) and every check's bad case passed. The three
failures are listed below.

=================  ========================================================
Check              Result
=================  ========================================================
check-lanes        the partition's tx window at SS, TT and FF
lane-report        the top's tx window flat: -6.6 / -22.8 ps at SS,
                   -1.6 / -6.3 ps at TT, -0.8 / -1.3 ps at FF; every rx
                   lane met (+49.7 ps worst, hold at SS)
check-flat         the tx_clk groups in functional mode at every corner;
                   core_clk met by +24.6 / +26.1 ps at SS, +155.6 /
                   +14.4 ps at TT and +221.6 / +8.3 ps at FF; shift mode
                   met at every corner (hold +26.1 ps at SS, +14.4 at TT,
                   +8.3 at FF)
=================  ========================================================

The shift-mode miss of run signoff-05 (``scan_out[1]``, -1.0 ps hold at
FF) is gone, after the chain outputs were delayed at the top (run
cube_router-12).

The clock check gave core_clk's worst register pairs as 96.7 ps (setup)
and 96.9 ps (hold) at SS and 67.2 and 70.1 ps at FF, against 100 ps, with a
nominal spread of 81.6 ps and an insertion of 448.3 ps at SS; rx_clk had
155.4 ps of insertion and 5.9 ps of skew. The census counted 141,769
placed cells, 137.6% of the estimate, with 13,767 hold buffers and 18,538
repair and slew buffers over both levels, and an SLVT share of 2.10%. Of
the hold buffers, 1,724 in each partition feed scan inputs, 3,166 data
inputs and enables, 1,422 the top's SRAM pins and 2,063 other logic.

5 Views
=======

``make views`` ended with ``views: every view read back``, as in run
signoff-05.

6 Not run
=========

The lock was not compared in the clone. Sign-off's ``--release`` bars
were not run, since items stay open. No view was read by a chip-level
flow.
