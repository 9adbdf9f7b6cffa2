=============================================================================
cube_router 07: tag macro pin edges, first clean route and GDS
=============================================================================

1 Cause
=======

Every violation of run 06 lay in the strip between a tag macro's west edge
and its M4 obstruction. The register file has its M4 pins as 24 nm squares
on that edge, its own VDD and VSS rails start 48 nm in, and its M4
obstruction starts 100 nm in. The router reached these pins with a via from
M5 on the track right over the pin column (x = 110.172 um at
``u_tag_table0``). The via's M4 pad and the pin together fall short of the
M4 minimum area (0.002 um2), so the router added a patch, and it put the
patch east, over the rails. The route of ``rdata_out[0]`` in run 06 shows
both::

  - _07603_ ( u_tag_table0.u_macro rdata_out[0] ) ( rebuffer9094 A )
      NEW M4 ( 110172 4380 ) RECT ( 11 -12 61 12 )
      NEW M5 ( 110172 3228 ) ( * 4380 )

The patch ends at x = 110.233 um. Where the pin lies within a rail (52 of
the 210 pins) it shorts to VDD or VSS, and elsewhere it is too close to the
rail ends and the obstruction. Every pin on the edge was exposed, the tied
``wdata_in`` and ``wmask_in`` pins among them, so sharing the ties or
changing the layer reserve could not help. The retry buffers were never
affected, as their M4 obstruction covers the whole macro.

2 Fix
=====

``top_drt_setup.tcl`` (``PRE_DETAIL_ROUTE_TCL``) places an M5 routing
obstruction over each tag macro's pin strip, from 30 nm outside the west
edge to 100 nm inside, for the full macro height. The via can then no
longer land on a pin, so each pin is reached on M4 from the west and its
via to M3 or M5 lands in the halo. The same net in this run::

  - _07603_ ( u_tag_table0.u_macro rdata_out[0] ) ( rebuffer9295 A )
      NEW M4 ( 109953 4380 ) ( 110172 * )
      NEW M3 ( 109953 4380 ) VIA34

The script is hashed into the route stage alone, so the partition's and
the top's earlier stages do not restart on it.

The fix was first tried in a scratch folder, by detailed route alone on the
global route of run 06. It left no violations there, and the same route
without the obstruction left 952.

3 Before and after
==================

The flow ran again from the floorplan, as the partition's timing views had
changed, and it now also shares the macro ties and balances the columns
again on a first global route (see run 06). The figures below are from the
flow's own reports at SS.

=================================  ==========  ==========
Figure                             Run 06      Run 07
=================================  ==========  ==========
detailed route violations          946         0
global route overflow (tracks)     0           0
macro tie cells removed            0           392
final.def, final.gds, final.png    none        written
setup WNS, final (ps)              --          -89.2
hold WNS, final (ps)               --          -83.9
=================================  ==========  ==========

The violations of detailed route fell from 3,954 after the first round to
none. The GDS holds the partition's own GDS.

4 Sign-off
==========

Sign-off ran on the routed top for routing, slack, clocks and electrical
checks (``build/so_top_2``). Routing passed all 6 items and clocks all 13.
The failures are listed below.

=============  ===============================================================
Check          Failure
=============  ===============================================================
electrical     slew over 0.32 ns at 7 pins in both modes (worst
               ``u_core_clock_mux.u_mux/A2``, 0.377 ns)
electrical     267 ports meet logic with no buffer between
slack          tx window, 128 of 441 output endpoints miss setup and hold at
               every corner (worst ``tx_data1[12]`` -89 ps, ``tx_data1[8]``
               -84 ps at SS)
slack          shift mode hold, 83 to 198 endpoints (worst
               ``u_data_sync.stage[0][5]``, -473 ps at SS)
slack          shift mode output hold, 34 endpoints (``scan_out[16]``)
=============  ===============================================================

5 Left open
===========

Sign-off checked routing, slack, clocks and electrical rules only, so DRC,
LVS, antenna and IR drop on the merged GDS have not been checked. The
comment on the shared ties in ``top_grt_setup.tcl`` still gives pin access
as their reason. The tx window, the clock multiplexer's input slew, the
port buffers and shift mode remain.
