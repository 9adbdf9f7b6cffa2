=============================================================================
cube_router 13: buffers of the spread placement, and the top's chains
=============================================================================

1 What was run
==============

Two changes for the census (issue of section 2 of the closure plan: hold
and repair buffers over the estimate), each judged at global route and then
carried to the routed layout and its ECO stage's sign-off slack check:

- the top rebuilt from its floorplan, on the partition of release 1.2, in
  the clean checkout of run signoff-08 (commit 6bb9288 and the setting
  below), with eight threads; then again from its tree with the top's
  chains reordered;
- the partition rebuilt from synthesis with the same setting, on its
  cluster of release 1.2, with six threads, in a build folder of its own.

The census is ``make check-census`` on each result. Sign-off was not run
on the whole; the release run that follows (run signoff-09) carries both
changes with the cluster of run cube_link-14.

2 Cause
=======

The census of release 1.2 counted 10,416 repair and slew buffers among the
top's 41,082 own cells. The top's timing-driven global placement inserts
them: at its first timing step, about iteration 70, the cells still overflow
by 0.46 and are spread over a die of which they fill 10.5%, and the repair
that it runs then buffered every long net of that spread placement. It kept
985 um2 of buffers and sizes (+24% of the cells' area)::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 960.341 um^2 (+23.43%)
  [INFO GPL-1013] Total timing-driven delta area: 985.05 (+24.03%)

The flow's ``GPL_KEEP_OVERFLOW`` keeps those changes only below the overflow
it gives; at 0 the placement stays timing-driven but drops them, and the
placement stage's own repair then buffers the placed design. The partition
kept 112 um2 (+3.0%) the same way.

A scan link between two clock leaves asks for a hold buffer against the
derate below the leaves' common buffer (run cube_link-12). The top's chains
were still stitched by place before its tree.

3 Changes
=========

- Both ``config.mk``: ``GPL_KEEP_OVERFLOW = 0`` (commit 5ac9d77).
- ``top_cts_repair.tcl`` sources ``scan_restitch.tcl`` ahead of the top's
  repair, as the partition's tree stage does, and the top's tree stage keeps
  the reordered chain file for ``make check-scan`` (commit 0f4ad41).

4 Results
=========

The top, on the partition of release 1.2, in its own cells:

===================================  ============  ============  ============
Figure                               release 1.2   setting       and chains
===================================  ============  ============  ============
buffers kept from placement          985 um2       none          none
placement repair, buffers inserted   19            6,707         6,707
placement timing repair, inserted    1             5,146         5,146
and removed                          0             1,879         1,879
cells at global route                46,890        45,694        --
flow's setup / hold at global route  +4.7 / +10.6  +8.8 / +10.5  --
(ps, the tx rows left out)
repair and slew buffers (census)     10,416        9,564         9,527
hold buffers                         2,986         2,693         2,270
of them on scan inputs               149           203           38
top's own cells                      41,082        39,857        39,376
both levels                          134,738       133,513       133,032
share of the estimate                130.8%        129.6%        129.2%
===================================  ============  ============  ============

The global-route cell counts come from the stage reports, which count every
placed instance. The reordering took the top's links between two leaves
from 1,903 to 254::

  scan_restitch: links across leaves 1903 before, 254 after
  scan_restitch: 1902 scan inputs moved, 20 buffers left without a load removed

In every top build, sign-off's slack check on the routed layout before the
ECO failed on the two tx rows through the partition's view alone (-70.6 /
-89.9 ps at SS), as in release 1.2.

The partition, on its cluster of release 1.2: 23,414 placed cells fell to
22,665, its repair and slew buffers from 2,000 to 768 and its hold buffers
from 1,024 to 990. Sign-off's tx window before the ECO moved from
-6.3 / -16.1 to -7.1 / -14.1 ps at SS, from -2.1 / -3.2 to -3.1 / -2.5 ps
at TT, and stayed -1.2 ps setup at FF; every other item of the slack check
passed. With four partitions the setting saves about 3,000 cells. Both changes
were reverted after run signoff-09 failed at the top (commit 1fa8803).

5 Also traced
=============

Release 1.2's flat shift-mode hold at FF, +1.2 ps, is the path from
``u_link0``'s last chain flop (``u_rx_buffer.g_output[1].stored[63]``)
through four repair buffers and the top's chain delay to ``scan_out[1]``,
against the top's own clock at a register of ``u_host_request0``. The
top's repair and ECO time that path through the partition's view, in which
sign-off read +12.6 ps at FF (run signoff-08), so neither added delay to
it. Flat timing reads the partition's clock path and chain flop cell by
cell and gives 11 ps less.

6 Not checked
=============

The setting was not tried at the partition on its own at eight threads,
nor on the compact cluster without it. The top's reordered chains were
checked by their rewiring pass and, in run signoff-09, by the scan shift
check; they were not flushed in this run. The view-against-flat gap on the
chain-end path was not traced into the view's arcs.
