=============================================================================
cube_link 02: pin cells, placement repair and chain order
=============================================================================

1 What was run
==============

The partition was floorplanned and placed again on the netlist after the
last RTL fixes (``RX_BUFFER_DEPTH`` 15), several times over. Timing is at
SS with placement-estimated parasitics and ideal clocks.

2 Cause and fix
===============

The stock place stage sizes only for slew and load, and the first placement
left the core paths 55 to 104 ps short. A hook after detailed placement
(``place_repair.tcl``) now runs setup repair and legalizes again. After it
every register-to-register and port-budget path meets::

  u_tx_link.base_crc[21]$_DFF_P_       69.98 slack (MET)

The rx capture flops and the tx launch cluster were left to the placer and
ended up away from their pins. They are now found from the ports before the
first global placement (``pin_cells.tcl``) and fixed in the rows under their
north pins: each lane's rising-edge capture flop in the top row and its
falling-edge one below it, and each tx lane's merge cell in the top row with
its four launch flops in the four rows below, in pin order and clear of the
taps. The cells are fixed and dont_touch, so no later step moves or sizes
them.

With the launch flops fixed at the north edge, the second placement missed
by 184 to 219 ps on the chain ends::

  u_tx_launch.u_clock_merge.u_fall_true  scan_out[2]   -183.97 slack (VIOLATED)

The chains ended on falling-edge flops, which all sit at the north pins, and
a falling-edge flop cannot reach a port timed on the rising edge with half
a period outside. Their outputs are dont_touch, so the long wire to the south
edge could not be buffered either. Putting the falling-edge flops first
moved the miss to ``scan_in`` (-101 ps) for the same reason. In the
partition each chain now climbs the west half of its stripe on rising-edge
flops, takes the falling-edge flops at the north pins and comes down the
east half (``scan_stitch.tcl``), so both ends are rising-edge flops near
the south edge. The falling-edge flops are walked in the direction that
keeps both joins short, after the first order left ``tx_clk``'s
falling-edge flop driving a 28 um hop (4.9 fF) to the far end of the
cluster. The top's chains keep their old order. A falling-edge flop before
a rising-edge one and the reverse both shift without a lockup latch,
because the tree is one clock.

The test ports are held at 0 by case analysis, so the stock repair left
the ``scan_mode`` net alone, and sign-off found 0.51 ns of slew at the reset
bypass gates (run 04). The hook now repairs the test nets with the case
analysis lifted and a slew margin of 25% (``test_nets.tcl``, 6 buffers), and
the same script runs again after the tree, which moves the clock
multiplexers on that net.

3 Before and after
==================

The placed figures are listed below. The tx window paths are left out of
the worst register path and are judged after the tree.

=============================  ============  ============  ============
Figure                         First (01)    Pins, chains  Final
                                             end north
=============================  ============  ============  ============
die (um)                       117.5 x 58.9  117.5 x 58.3  118.8 x 58.3
utilization                    60.8%         59.3%         59.2%
instances with taps            22,718        22,756        23,118
cells without taps             21,874        --            22,282
WNS, all paths (ps)            -166          -219          -102 (1)
core register paths (ps)       -104          met           +70.0
chain ends (ps)                --            -219          met
=============================  ============  ============  ============

(1) The tx window with ideal clocks.

4 Left open
===========

The outline follows the top's synthesized area, so it moved twice during
these runs as the top's RTL changed. Nothing here was checked at the fast
corner.
