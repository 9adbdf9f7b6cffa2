=============================================================================
Sign-off 16: release 1.6 again, on a new machine
=============================================================================

1 What was run
==============

The build machine was replaced (Debian 13), and sign-off was installed anew;
``signoff --version`` still reads 1.6d. Its notes on closing were read again
and ask once more to try every 'tool:' row. A clean clone of commit 5d4ea63
(release 1.6, commit 791866d, with records and documents after it), with an
empty build folder, ran ``make THREADS=4 signoff`` and then ``make THREADS=4
views``. The four versions of ``tools/README.rst`` read the same. Both
layouts were rebuilt from the RTL in about 13 minutes. ``make signoff``
took 85 minutes and ``make views`` 3 minutes.

2 Results
=========

The run ended with the line of run signoff-15::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Both layouts came out as in run signoff-15: the hold buffers on the top's
SRAM pins (773), the census (129,840 placed cells, 126.1%) and every figure
below agree with that run. The partition's whole run passed 26 checks and
the top's 27, one more each than in run signoff-15, because this run did
not rewrite ``runs/signoff.csv`` and so also ran sign-off's record check,
which passed. Every view was written and read back.

=================================  ========================  ========================
Figure                             signoff-15                this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -3.1 / -14.1 ps           -3.1 / -14.1 ps
partition tx, TT                   met (+0.7) / -1.2 ps      met (+0.7) / -1.2 ps
partition tx, FF                   met (+2.0 / +3.9 ps)      met (+2.0 / +3.9 ps)
top tx via views, SS               -75.0 / -91.1 ps          -75.0 / -91.1 ps
top tx via views, TT               -53.5 / -56.3 ps          -53.5 / -56.3 ps
top tx via views, FF               -41.1 / -39.6 ps          -41.1 / -39.6 ps
top tx flat, SS                    -6.9 / -17.4 ps           -6.9 / -17.4 ps
top tx flat, TT                    -1.6 / -2.7 ps            -1.6 / -2.7 ps
core paths flat, SS (setup/hold)   +36.9 / +23.4 ps          +36.9 / +23.4 ps
flat shift-mode hold, SS/TT/FF     +23.4 / +12.6 / +7.5 ps   +23.4 / +12.6 / +7.5 ps
core_clk register skew, derated    99.4 / 93.8 ps            99.4 / 93.8 ps
at SS (limit 100)
static IR drop, top                1.47%                     1.47%
power, whole block                 82.4 mW                   82.4 mW
=================================  ========================  ========================

3 The 'tool:' rows tried again
==============================

Sign-off as installed anew still times the top through the partition's
Liberty views, written one corner a session from constraints without a
driving cell, and reads the same slack on the top's tx rows as in runs
signoff-13 to signoff-15. Both rows stay in ``signoff/pending``, and flat
timing (``make lane-report``) stands in.

4 Not run
=========

The lock was not compared in the clone, and ``runs/signoff.csv`` was not
rewritten.
