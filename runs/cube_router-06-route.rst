=============================================================================
cube_router 06: chain ends, global route without noise cures, first route
=============================================================================

1 Cause and fix
===============

Chain 17 ended on ``u_register_port.u_data_sync.stage[0][10]``. The stitch
script already moves a synchronizer's first stage off a chain's end, but it
looked for a flip-flop straight on D. Every scan flip-flop has only QN, so
synthesis puts an inverter between the source and D, and the check never
fired. ``scan_stitch.tcl`` now walks back through inverters and buffers, and
moves the last flip-flop that is not a first stage to the end. Chain 17 now
ends on ``u_data_sync.stage[1][10]`` and chain 16 on ``hold_write``. The
synthesis, floorplan, placement and tree of the top ran again on the new
constraints.

The router's noise cures are off at the top (``tools/pnr/top_grt.tcl``,
sourced by ``top_grt_setup.tcl``). Repair after global route then added 5
buffers instead of 8,237.

The tree stage hung the twelve macro clock gates straight on the BUFx4
delay buffers. Their long wires gave those buffers slews of up to 108 ps and
made column 2 about 70 ps late. Each gate now has a BUFx12f feed buffer
beside the tree buffer it hangs on (``top_cts_repair.tcl``).

The overflow lay on M2, M4 and M6 alone, each edge one track over the stock
25% reserve, in the gap between retry buffer 2 and the partitions and along
its pin edge, where east-west wires cross the middle of the die. The
horizontal layers now keep 20% (M2) and 10% (M4, M6) in reserve.

2 Before and after
==================

The figures below are at global route, slow corner alone, with derates.

=================================  ==========  ==========
Figure                             Run 05      Run 06
=================================  ==========  ==========
overflow after repair (tracks)     69          0
repair_design buffers              8,237       5
hold buffers at global route       2,701       580
skew, all sinks, rise (ps)         147         118.9
skew, all sinks, fall (ps)         150         142.8
setup WNS (ps)                     -739        -117.2
hold WNS (ps)                      -82.6       -82.6
=================================  ==========  ==========

Column 1 is 30 ps late (register mean 432 ps against 397 to 407) and
``u_retry_buffer0`` is 40 ps early. The tree stage balances on estimated
clock wires, and the columns move by -4 to +23 ps once the wires have
layers.

The worst setup path is the end of chain 15, from ``u_link3`` on rx_clk3 to
``scan_out[15]`` on the west edge::

  559.62  568.54 v u_link3/scan_out[3] (cube_link)
   ...    973.20 v scan_out[15] (out)
         -113.80   slack (VIOLATED)

About 400 um of wire lies between the partition and the pin, and twelve
BUFx12f take 400 ps, so this end cannot meet 50 ps outside as constrained.
The worst hold is the tx window (``tx_data1[24]``).

3 Detailed route
================

Detailed route ends after four or five rounds with 946 violations, all at
the west pin edges of the four tag macros (x = 110.2, 229.0, 347.8 and
466.6 um, y = 15 to 31 um)::

  Violations left: 520 Metal Spacing on M4, 232 Short on M4, 148 Lef58EolKeepOut on M4, ...
  22 at ( 110.16 28.90 ) - ( 110.26 30.07 ): pins or wires hemmed in by obstructions or supply wires

The shorts are between wires into the macros' tied inputs (wdata_in,
wmask_in), the macros' own VSS on M4 and their M4 obstruction. The final
report stops on them (RCX-0577, 239 shorts), so no final.def, final.gds or
final.png was written and sign-off was not run.

Two trials in a scratch folder changed nothing at the macros. Sharing the
105 tie cells of each tag macro (16 pins a tie) left 984 violations, and the
stock 25% reserve on every layer 965. The wires into these pins, the macros'
power grid, or the halo must change.

4 Left open
===========

``top_grt_setup.tcl`` now also shares the macro ties and balances the
columns and the macro feeds again on a first global route. In the scratch
run that took the registers to 82 ps (330 to 412 ps) and the skew over all
sinks to 112 ps (rise) and 118 ps (fall), because the flow's own global
route then moves the arrivals again. That version has not run through the
flow. The pin access of the tag macros, the skew, the chain 15 end, the tx
window and shift mode remain.
