=============================================================================
Sign-off 03: make signoff from a clean checkout
=============================================================================

1 What was run
==============

A clean clone of commit 197a536, with an empty build folder, ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff``. It synthesized both levels, built them through the ECO stage and
their views, ran the whole sign-off of the partition and then of the top
with ``--record``, and then every own check. The clone has no lock folder
beside it, so sign-off's lock check did not apply there, and the lock was
compared in the work checkout instead.

2 Partition
===========

The partition's whole run ends as below, with the tx window its only open
item (``signoff/pending``)::

  OPEN  slack        34 of 39 items passed, 71 s
  PASS  drc          3 of 3 items passed, 368 s
  PASS  gatesim      18 of 18 items passed, 379 s
  PASS  mutants      2 of 2 items passed, 483 s
  SIGNOFF OPEN cube_link (not signed off): 25 passed; open: slack; not
  applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Its main figures are listed below and are recorded in ``runs/signoff.csv``.

==========================  ======================
Figure                      Value
==========================  ======================
setup slack, SS, TT, FF     -6.1, -2.1, -1.3 ps
hold slack, SS, TT, FF      -16.2, -3.2, +1.3 ps
shift hold, SS              +13.9 ps
placed cells                25,011
power                       8.66 mW
static IR drop              0.21%
==========================  ======================

3 Top
=====

The top's whole run ends as below. Its tx rows are the 'tool:' rows of
``signoff/pending``, and levels follows the partition's open run::

  OPEN  slack        36 of 42 items passed, 123 s
  PASS  drc          3 of 3 items passed, 1341 s
  PASS  mutants      2 of 2 items passed, 1399 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN cube_router (not signed off): 26 passed; open: slack, levels;
  not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================  ==========================================
Figure                      Value
==========================  ==========================================
tx rows through the views   -70.5 / -89.7 ps at SS, -49.8 / -54.5 at
                            TT, -38.8 / -37.6 at FF (setup / hold)
shift hold, SS, TT, FF      +40.8, +23.6, +12.5 ps
static IR drop              1.18%, with each SRAM's full-rate basis
power                       82.4 mW, 63.6 mW of it the SRAMs with their
                            basis
placed cells, own           41,818
==========================  ==========================================

4 Own checks
============

The run ended with this line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks
  11 of 15 passed (failed: check-lanes lane-report check-flat check-clocks)

The floorplan checks, the reset X check, scan shift, the census and every
check's bad case passed. check-lanes, lane-report and check-flat fail on
the tx window alone. Flat functional timing misses only in the tx_clk
groups at SS, TT and FF, and shift mode passes at SS and TT and misses at
FF on ``scan_out[1]`` by less than 0.1 ps. check-clocks at this commit
still counted paths from input ports as register pairs. That was fixed in
the next commits, and the fixed check's figures on this layout, which no
flow input changed after commit b33ffe0, are those of run
flat-03-shift-skew (core_clk 142.6 ps setup and 150.2 ps hold at SS, over
its 100 ps).
