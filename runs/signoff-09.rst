=============================================================================
Sign-off 09: a candidate after release 1.2, not kept
=============================================================================

1 What was run
==============

A clean clone of commit 3b9d4e2 (the compact launch cluster on one leaf for
each edge, run cube_link-14; placement buffers dropped and the top's chains
reordered, run cube_router-13; BUFx6f on the top's ``tx_clk`` pins) ran
``make THREADS=8 ECO_SIGNOFF_CORES=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
signoff`` and then ``make views``, with sign-off 1.6d. Its last line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF FAIL cube_router; own checks 16 of 19 passed (failed: check-lanes lane-report check-flat)

Every view was written and read back.

2 Results
=========

=================================  ========================  ========================
Figure                             release 1.2 (signoff-08)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -6.3 / -16.1 ps           -5.1 / -13.4 ps
partition tx, TT                   -2.1 / -3.2 ps            -1.1 / -2.3 ps
partition tx, FF                   -1.2 ps / met             -0.04 ps / met
top tx flat, SS                    -6.8 / -22.7 ps           -9.1 / -16.7 ps
top tx flat, TT                    -1.6 / -6.2 ps            -2.7 / -3.0 ps
top tx flat, FF                    -0.8 / -1.2 ps            -1.0 ps / met
flat shift-mode hold               +1.2 ps (FF)              -5.2 ps (SS)
placed cells, both levels          134,738 (130.8%)          130,775 (127.0%)
=================================  ========================  ========================

The partition's whole run ended OPEN on its tx window alone (25 passed).
The top's failed on three items that are not in ``signoff/pending``:

- ``electrical``, ``slew/func/SS`` and ``slew/shift/SS``: ``u_link1/scan_en``
  0.2989 ns and ``u_link2/scan_en`` 0.2902 ns, against 0.2806 ns;
- ``gatesim``, ``final`` with seed 1 of the workload, resets and registers
  tests: the RTL assertion ``write_count <= 8`` of ``u_link3.u_rx_fifo``
  (``rx_fifo.sv`` line 170) fails at 3 ns, the first clock edge, from the
  random start. The other seeds and tests pass. The assertion is guarded
  only by the FIFO's own reset flag, which a random start can leave low
  before any reset; that this is the cause was not checked;
- flat timing in shift mode at SS: ``u_link0``'s last flop of chain 3 to
  ``scan_out[3]``, hold -5.2 ps, the chain-end path that the top times
  through the partition's view (run cube_router-13, section 5).

3 Decision
==========

The changes were reverted (commit 1fa8803), so the layout is again that of
release 1.2, whose figures the README keeps. The three failures are to be
mended before the changes come back: a buffer or drive on the top's
``scan_en`` feeds to the partitions, a reset-seen guard on the FIFO's
assertion (an RTL change, with this run as its reason), and the chain-end
delay judged in flat timing.
