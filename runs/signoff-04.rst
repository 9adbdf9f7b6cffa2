=============================================================================
Sign-off 04: first release run from a clean checkout
=============================================================================

1 What was run
==============

A clean clone of commit b672cad, with an empty build folder, ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff`` and then ``make THREADS=8 views``. The first command synthesized
both levels, built them through the ECO stage and the partition's views,
ran the whole sign-off of the partition and then of the top with
``--record``, and then every own check. It took 65 minutes. The second
wrote and read back the hand-off views in 3 minutes, from the stages that
the first had built. The clone has no lock folder beside it, so sign-off's
lock check did not apply there. The run was made as release 1.0. Its one
new own miss, the derated core_clk skew, was then fixed in the tree (run
cube_router-11), and release 1.0 was made again at commit 9a4b92e in run
signoff-05, which carries the ``v1.0`` tag.

The layouts came out as those of runs cube_link-09 and cube_router-10, and
every figure of sign-off equals that of run signoff-03 (``runs/signoff.csv``
was written again unchanged).

2 Partition
===========

The partition's whole run ends as below, with the tx window its only open
item (``signoff/pending``)::

  OPEN  slack        34 of 39 items passed, 77 s
  PASS  drc          3 of 3 items passed, 374 s
  PASS  gatesim      18 of 18 items passed, 388 s
  PASS  ir           2 of 2 items passed, 423 s
  PASS  mutants      2 of 2 items passed, 482 s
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

  OPEN  slack        36 of 42 items passed, 166 s
  PASS  drc          3 of 3 items passed, 1385 s
  PASS  mutants      2 of 2 items passed, 1446 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN cube_router (not signed off): 26 passed; open: slack, levels;
  not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================  ==========================================
Figure                      Value
==========================  ==========================================
tx rows through the views   -70.5 / -89.7 ps at SS, -49.8 / -54.5 at
                            TT, -38.8 / -37.6 at FF (setup / hold)
shift hold, SS/TT/FF        +40.8, +23.6, +12.5 ps
mutant draw                 86.7%, control 80.0%
coverage                    99.78% of lines, 99.37% of branches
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
check's bad case passed. The four failures are listed below.

=================  ========================================================
Check              Result
=================  ========================================================
check-lanes        the partition's tx window, 58 lane checks at SS; its FF
                   session does not run after a miss at SS
lane-report        the top's tx window flat: -6.6 / -22.8 ps at SS,
                   -1.6 / -6.3 ps at TT, -0.8 / -1.3 ps at FF; every rx
                   lane met (+49.7 ps worst, hold at SS)
check-flat         the tx_clk groups in functional mode at every corner,
                   and ``scan_out[1]`` in shift mode at FF (-0.0 ps hold);
                   core_clk met by +21.6 / +26.1 ps at SS, +152.7 /
                   +14.4 ps at TT and +222.1 / +8.3 ps at FF
check-clocks       core_clk's worst register pair at SS, 114.6 ps for
                   setup (SRAM ``u_retry_buffer3.u_macro`` to a register of
                   ``u_link3/u_tx_link``) and 114.8 ps for hold (a register
                   of ``u_link3/u_tx_link`` to the same SRAM's address),
                   against 100 ps; FF passed (73.4 / 78.6 ps)
=================  ========================================================

The census counted 141,862 placed cells, 137.7% of the estimate, with
13,771 hold buffers and 18,883 repair and slew buffers over both levels,
and an SLVT share of 2.10%.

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
were not run, since items stay open. No view was read by a chip-level flow.
