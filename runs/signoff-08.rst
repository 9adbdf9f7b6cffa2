=============================================================================
Sign-off 08: release 1.2 from a clean checkout
=============================================================================

1 What was run
==============

A clean clone of commit 6bb9288, with an empty build folder, ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff`` and then ``make views``, with sign-off 1.6d, as in run
signoff-07. The first took 145 minutes, about an hour of it in the top's
sign-off, while other runs shared the machine in its first half hour. The
clone has no lock folder beside it, so sign-off's lock
check did not apply there. Commit 6bb9288 is the release 1.2 commit, and
``runs/signoff.csv`` holds this run's figures. Its layouts, timing and
census equal those of run cube_link-12, which built the same files with
four threads in the work folder.

The partition differs from run signoff-07 in its scan chains, reordered by
clock leaf after the tree (run cube_link-12), and both levels in the ECO
stage's shift-mode hold pass, which now runs only on a miss.

2 Partition
===========

The partition's whole run ends as below, with the tx window its only open
item (``signoff/pending``)::

  OPEN  slack        34 of 39 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 710 s
  PASS  gatesim      18 of 18 items passed, 894 s
  PASS  drc          3 of 3 items passed, 928 s
  PASS  ir           2 of 2 items passed, 1052 s
  PASS  mutants      2 of 2 items passed, 1098 s
  SIGNOFF OPEN cube_link (not signed off): 25 passed; open: slack

==========================  ======================================
Figure                      Value
==========================  ======================================
tx window setup, SS/TT/FF   -6.3, -2.1, -1.2 ps
tx window hold, SS/TT/FF    -16.1, -3.2, met
other setup, SS             +6.7 ps (req_flit[7], an input budget)
shift hold, SS/TT/FF        +19.3, +14.4, +8.2 ps
mutant draw                 29 of 30 (96.7%), control 19 of 20
coverage                    99.70% of lines, 99.69% of branches
placed cells                23,414
power                       8.72 mW
static IR drop              0.20%
==========================  ======================================

3 Top
=====

The top's whole run ends as below. Its tx rows are the 'tool:' rows of
``signoff/pending``, and levels follows the partition's open run::

  OPEN  slack        36 of 42 items passed, 438 s
  PASS  coverage     4 of 4 items passed, 695 s
  PASS  ir           2 of 2 items passed, 1091 s
  PASS  gatesim      18 of 18 items passed, 1226 s
  PASS  drc          3 of 3 items passed, 2882 s
  PASS  mutants      2 of 2 items passed, 2884 s
  PASS  sdc          26 of 26 items passed, 3413 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN cube_router (not signed off): 26 passed; open: slack, levels

==========================  ==========================================
Figure                      Value
==========================  ==========================================
tx rows through the views   -70.7 / -89.9 ps at SS, -50.1 / -54.8 at
                            TT, -38.8 / -37.8 at FF (setup / hold)
shift hold, SS/TT/FF        +44.6, +25.6, +12.6 ps
mutant draw                 86.7%, control 80.0%
coverage                    99.78% of lines, 99.37% of branches
static IR drop              1.10%, with each SRAM's full-rate basis
power                       82.2 mW, the SRAMs at their basis
placed cells, own           41,082
==========================  ==========================================

4 Own checks
============

The run ended with this line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks
  16 of 19 passed (failed: check-lanes lane-report check-flat)

The floorplan checks, the reset X check, scan shift on the final layouts,
the census, the clock check, the proof of the shift-mode cuts, the scan
link report and every check's bad case passed. The three failures are
listed below.

=================  ========================================================
Check              Result
=================  ========================================================
check-lanes        the partition's tx window at SS, TT and FF
lane-report        the top's tx window flat: -6.8 / -22.7 ps at SS,
                   -1.6 / -6.2 ps at TT, -0.8 / -1.2 ps at FF; every rx
                   lane met (+109.8 ps worst, hold at SS)
check-flat         the tx_clk groups in functional mode at every corner;
                   core_clk met by +26.2 / +25.1 ps at SS, +156.6 /
                   +14.4 ps at TT and +223.1 / +8.2 ps at FF; shift mode
                   met at every corner (hold +11.5 ps at SS, +6.8 at TT,
                   +1.2 at FF)
=================  ========================================================

The clock check gave core_clk an insertion of 419.6 ps and a nominal
spread of 39.9 ps at SS (448.3 and 81.6 ps in run signoff-07), and its
worst register pairs with derates as 86.1 ps (setup) and 86.2 ps (hold) at
SS and 78.6 and 67.1 ps at FF, against 100 ps; rx_clk had 155.2 ps of
insertion and 5.7 ps of skew. The census counted 134,738 placed cells,
130.8% of the estimate, with 7,082 hold buffers and 18,416 repair and slew
buffers over both levels, and an SLVT share of 2.17%.

5 Changes against run signoff-07
================================

Three figures moved for reasons that this run did not trace to the end:

- Flat shift-mode hold at FF fell from +8.3 to +1.2 ps, on the path from
  ``u_link0``'s last chain flop to ``scan_out[1]``. The top's ECO stage no
  longer pads shift-mode hold when none misses its margin, and the top's
  own run reads that port at +12.6 ps through the partition's view.
- The rx lanes' falling-edge capture now has three hold buffers where it
  had one, inserted at the partition's global route, which moved about 60
  ps of the rx window from setup to hold (+49.7 to +109.8 ps worst hold at
  SS, setup +119.1 ps). Every rx lane still meets.
- The top's clock sinks spread less (39.9 ps against 81.6 ps at SS), with
  the retry buffers' SRAM clocks now the latest and earliest sinks.

6 Views
=======

``make views`` ended with ``views: every view read back``, as in run
signoff-07.

7 Not run
=========

The lock was not compared in the clone. Sign-off's ``--release`` bars
were not run, since items stay open. No view was read by a chip-level
flow.
