=============================================================================
Sign-off 05: release 1.0 from a clean checkout
=============================================================================

1 What was run
==============

A clean clone of commit 9a4b92e, with an empty build folder, ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff`` and then ``make THREADS=8 views``, as in run signoff-04. The first
took 58 minutes and the second 3. The clone has no lock folder beside it,
so sign-off's lock check did not apply there. Commit 9a4b92e is tagged
``v1.0``, and ``runs/signoff.csv`` holds this run's figures.

The partition came out as in runs cube_link-09 and signoff-04. The top
differs from run signoff-04 only in its macro clocks (run cube_router-11).
2 Partition
===========

The partition's whole run ends as below, with the tx window its only open
item (``signoff/pending``)::

  OPEN  slack        34 of 39 items passed, 74 s
  PASS  drc          3 of 3 items passed, 361 s
  PASS  gatesim      18 of 18 items passed, 346 s
  PASS  ir           2 of 2 items passed, 379 s
  PASS  mutants      2 of 2 items passed, 454 s
  SIGNOFF OPEN cube_link (not signed off): 25 passed; open: slack; not
  applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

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

  OPEN  slack        36 of 42 items passed, 174 s
  PASS  drc          3 of 3 items passed, 1283 s
  PASS  mutants      2 of 2 items passed, 1291 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN cube_router (not signed off): 26 passed; open: slack, levels;
  not applicable: lock, frozen, antenna, rebuilt, faults, record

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
placed cells, own           41,709
==========================  ==========================================

4 Own checks
============

The run ended with this line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks
  12 of 15 passed (failed: check-lanes lane-report check-flat)

The floorplan checks, the reset X check, scan shift, the census, the clock
check and every check's bad case passed. The three failures are listed
below.

=================  ========================================================
Check              Result
=================  ========================================================
check-lanes        the partition's tx window, 58 lane checks at SS; its FF
                   session does not run after a miss at SS
lane-report        the top's tx window flat: -6.6 / -22.8 ps at SS,
                   -1.6 / -6.3 ps at TT, -0.8 / -1.3 ps at FF; every rx
                   lane met (+49.7 ps worst, hold at SS)
check-flat         the tx_clk groups in functional mode at every corner,
                   and ``scan_out[1]`` in shift mode at FF (-1.0 ps hold);
                   core_clk met by +25.0 / +26.1 ps at SS, +155.6 /
                   +14.4 ps at TT and +221.7 / +8.3 ps at FF
=================  ========================================================

The clock check gave core_clk's worst register pairs as 96.7 ps (setup)
and 96.9 ps (hold) at SS and 67.2 and 70.0 ps at FF, against 100 ps, with a
nominal spread of 81.6 ps and an insertion of 448.3 ps at SS. The census
counted 141,753 placed cells, 137.6% of the estimate, with 13,767 hold
buffers and 18,538 repair and slew buffers over both levels, and an SLVT
share of 2.10%.

5 Views
=======

``make views`` ended with ``views: every view read back``. The LEF and the
SS, TT and FF Liberty of each level were read by the timer, with every pin
on its edge and layer, the lanes in PHY order and the top's M8 straps and
free M9. The netlists linked and each corner's SPEF annotated every loaded
net, the netlists with physical-only cells were read, the top's SDC of
both modes was read at each corner, and both GDS files were read by the
layout viewer.

6 Not run
=========

The lock was not compared in the clone. Sign-off's ``--release`` bars
were not run, since items stay open. No view was read by a chip-level
flow. The pending list of the tagged commit still holds the ``clock_skew``
row, which this run found met. It was removed at the commit that records
this run.
