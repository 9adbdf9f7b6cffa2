=============================================================================
Sign-off 01: first whole runs of both levels
=============================================================================

1 What was run
==============

The whole sign-off was run on the routed partition (runs cube_link-04, then
the rebuild of run 06) and on the routed top (run cube_router-07), every
mode and corner, with the partition's views as the top's macro. The
partition's run takes about 8 minutes and the top's about 38.

2 Results
=========

The partition's first run failed gate-level simulation, crossings, slack,
sdc, exceptions and the record. The bench judged host outputs before the
power-on reset had acted, the trained slips read back were unlisted, a
chain end crossed from rx_clk to a port timed on core_clk, and five
exceptions had no reason of their own. After those fixes and the tied
forwarded-clock edges, the second run gave::

  SIGNOFF FAIL cube_link (not signed off): 23 passed; failed: mutants, record;
  open: slack, sdc

The top's first run gave::

  SIGNOFF FAIL cube_router (not signed off): 23 passed; failed: mutants,
  crossings, slack, electrical, constrained, levels, record

Both levels pass DRC and LVS, routing, the grid, placement, structure,
equivalence with the synthesized netlist and with the RTL, the bench,
gate-level simulation, coverage, power and IR drop.

3 Open items
============

The items that still fail are listed below with their cause.

=====================  ==================================================
Item                   Cause
=====================  ==================================================
tx window              the launch cluster's own spread (run cube_link-05),
                       and at the top the partition's lumped view
shift-mode hold, top   the register port's two sides meet on scan_clk;
                       the top has no hold repair under the shift
                       constraints yet
port buffers, top      lane, host and register inputs with no buffer at
                       the pin
slew, top              the scan clock net before its tree
tx_clk in shift mode   the partition's view has no scan_clk arc
mutants, partition     25 of 30 in its own draw, against 26
levels, record         follow from the above
=====================  ==================================================

4 Not checked
=============

Flat timing across the hierarchy and the per-lane report at the top were
not run. The top's crossing entry for the receive reset pins was added after
its run.
