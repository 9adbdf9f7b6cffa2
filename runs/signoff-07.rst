=============================================================================
Sign-off 07: release 1.1 again, on a new machine and sign-off 1.6d
=============================================================================

1 What was run
==============

The build machine was replaced, and ``signoff --version`` now reads 1.6d,
whose notes on closing say to try every 'tool:' row again. A clean clone of
commit 2f73e5b (release 1.1), with an empty build folder, ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff`` and then ``make views``, as in run signoff-06. Both layouts were
rebuilt from the RTL in about 12 minutes, and the whole command took 150
minutes, most of it in the top's mutant and DRC checks while other runs
shared the machine.

2 Results
=========

The run ended with the line of run signoff-06::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks
  14 of 17 passed (failed: check-lanes lane-report check-flat)

The partition's whole run passed 25 checks and is open on its tx window
only, as before. The top's passed 26 and is open on its two tx rows and
levels. Every figure that runs signoff-06 and signoff-07 both report
agrees: the partition's tx window (-6.1 / -16.2 ps at SS), the top's tx
rows through the views (-70.5 / -89.6 ps at SS, -49.8 / -54.4 at TT,
-38.8 / -37.6 at FF), the census (141,769 placed cells, 137.6%) and flat
shift mode (met at every corner).

3 The 'tool:' rows tried again
==============================

Sign-off 1.6d still times the top through the partition's Liberty views,
which were written one corner a session from constraints without a driving
cell, and reads the same slack on the top's tx rows as the version of run
signoff-06 did.
Both rows stay in ``signoff/pending`` with the figures above; flat timing
(``make lane-report``) stands in.

4 Not run
=========

The lock was not compared in the clone. The views were not read by a
chip-level flow. This run's figures were recorded in the clone's
``runs/signoff.csv``, which was not copied, since run signoff-08 records
its own.
