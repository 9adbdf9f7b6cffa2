=============================================================================
Sign-off 21: release 1.9
=============================================================================

1 What was run
==============

A clean clone of commit 027525f ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=4 views``, with sign-off 1.6d. Against run signoff-20 (commit
55ce11d) the commit changes the top's ECO stage alone: the chain end
``scan_out[2]`` takes an HB3xp67 delay cell ahead of its port buffer where
it took the default HB1xp67. ``make signoff`` took 79 minutes and
``make views`` 4 minutes. The last line of ``make signoff``::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back (``views: every view read back``).

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``
alone: the partition with 25 checks passed and only its tx window open
(SS and TT), the top with 26 passed and only its view-based tx rows and
``levels`` open. The partition's final layout is byte-identical to run
signoff-20's, and so is the top's up to its ECO stage, which swapped the
one delay cell. Every figure of sign-off's two reports equals run
signoff-20's to the digits that the records give, and so do the project's
own figures but flat shift-mode hold:

=================================  ========================  ========================
Figure                             signoff-20                this run
=================================  ========================  ========================
flat shift-mode hold, SS/TT/FF     -0.1 / +2.6 / +3.5 ps     +5.8 / +14.6 / +6.2 ps
worst shift-mode hold end, SS      scan_out[2]               scan_out[3], scan_out[2] +36.1
=================================  ========================  ========================

The other figures of this release are those listed in run signoff-20's
record: the partition's tx window -2.3 / -13.7 ps at SS, +0.5 / -1.0 ps at
TT and +1.5 / +3.4 ps at FF; the top's 128 lanes flat -6.2 / -17.0,
-1.1 / -2.4 and +0.3 / +2.3 ps; the derated core_clk register skew 92.4 /
90.1 ps; 130,565 placed cells (126.8%). ``doc/lane_report.rst`` was
generated in this run.

3 Misses
========

The tx window misses at SS and TT at both levels and meets at FF at both
levels. Flat timing misses on the tx window alone. The census stays listed at 126.8%.

4 Decision
==========

Kept as release 1.9 (tag ``v1.9`` on commit 027525f): the tx window met
at FF at both levels again, no corner of it worse than in release 1.7, and
flat timing missing on the tx window alone.
