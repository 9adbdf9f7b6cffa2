=============================================================================
Sign-off 12: the chain-end delay sized for flat shift timing
=============================================================================

1 What was run
==============

A clean clone of commit 575d227 ran ``make THREADS=8 ECO_SIGNOFF_CORES=6
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make
THREADS=8 views``, with sign-off 1.6d. Against release 1.3 (commit 15433dc)
the commit gives ``scan_out[3]``, the end of ``u_link0``'s chain 3, an
``HB3xp67`` delay cell in the top's ECO in place of ``HB1xp67``, classes the
partition's test port buffers in the census, and changes records. Part of
the run shared the machine with the partition runs of record cube_link-16
and, from its top's sign-off on, with run signoff-13. Its last line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back.

2 Cause and fix
===============

``u_link0``'s chain 3 runs on its rx_clk tree, whose scan clock arrives
394 ps before that of the capture flop that the shift constraints refer the
tester's strobe to, and its port lies nearest the west-edge pins. The
partition's timing view has no arc from its scan clock, so neither the top's
ECO nor sign-off's top run times the path; flat timing does. The ECO now
takes a list of ports with a delay cell of their own
(``ECO_CHAIN_DELAY_PORTS``) and stops on an entry that names no port, no
cell or no partition chain end; both refusals were seen on the routed top of
run signoff-11. A timer swap on that run's flat netlist gave +23.7 ps at SS
for ``HB3xp67``.

3 Results
=========

The partition and every figure but the chain end are those of release 1.3
(run signoff-11), since the same inputs rebuilt the same layouts.

==============================  ====================  ================
Figure                          release 1.3           this run
==============================  ====================  ================
flat shift-mode hold, SS        -11.7 ps              +24.1 ps
flat shift-mode hold, TT        +6.2 ps               +14.5 ps
flat shift-mode hold, FF        +8.2 ps               +8.2 ps
top tx flat, SS                 -9.1 / -16.8 ps       -9.1 / -16.8 ps
census                          131,298 (127.5%)      131,298 (127.5%)
==============================  ====================  ================

``check-flat`` now fails on the tx window alone. At FF the worst shift path
is another one, as before.

4 Decision
==========

The change is kept, and goes into run signoff-13 with the feedback buffers
of record cube_link-16. This run is not a release.
