=============================================================================
cube_router 04: first core_clk tree of the top
=============================================================================

1 What was run
==============

The top was placed again on the partition's views written after its own
tree (run 6: partition 118.8 x 57.78 um, band 98.3 um, 52.9% placed), and
the tree was built by the tree builder from the ``core_clk`` pin, with a
skew bound of 60 ps, clock wires priced on M5, and the partitions' clock
tree paths (195 to 264 ps at SS) taken in as sink insertion delays. Setup
and hold were then repaired on the propagated clocks. The trunk of the plan
has not been written as a script of its own yet.

2 Cause and fix
===============

In the first tree (tree 1) the macro clock pins were taken off their gates
while the tree was built and hung back after it. The tag macros then came
last, 634 ps after the pin, over the cap of 595 ps::

  34.81 1273.73 ^ clkbuf_leaf_46__07727_/Y (BUFx12f_ASAP7_75t_L)
 188.59 1462.32 ^ u_tag_table1.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  23.90 1486.23 ^ u_tag_table1.u_macro/rclk (fakeregfile_128x64)

Each macro clock pin loads its gate with 25 fF, and the gates are x1, as
the flow bars every ICG from sizing. Hold repair then took 4,508 buffers,
most of them at the macro inputs. The gates that drive macro clock pins are
now set to x4 before the tree (``top_cts_setup.tcl``). Tree 2 kept the pins
off their gates, tree 3 left them on and let the builder balance the gated
branches.

3 Before and after
==================

The figures of the three trees are listed below. Latency is from the
``core_clk`` pin at SS and takes in the partitions' clock tree paths.

=================================  ==========  ==========  ==========
Figure                             Tree 1      Tree 2      Tree 3
=================================  ==========  ==========  ==========
macro clock pins during the tree   off         off         on
macro clock gates                  x1          x4          x4
latency, earliest (ps)             158         202         207
latency, latest (ps)               634         495         448
skew, all sinks (ps)               476         293         241
hold endpoints before repair       1,293       1,171       746
hold buffers                       4,508       1,721       551
worst hold after repair (ps)       -132.6      -113.8      -112.5
WNS after repair (ps)              -1,070      -1,132      -1,099
cells (without taps)               42,102      --          38,245
=================================  ==========  ==========  ==========

Tree 3 is the one the flow now builds. The partitions' pins are reached in
about 173 ps through six levels, the top's root multiplexer at 227 ps, and
the top's registers at about 400 ps, so the partitions' leaves (370 to
440 ps) sit among the top's. The registers lie 114 ps apart by the timer,
derates included, and the retry buffers are clocked first (207 ps), because
the builder taps a gate early where only a macro hangs behind it.

After repair, with the tree propagated, the groups stand as below::

  host inputs                     +19.7
  host outputs                   +100.3
  partition inputs (core ports)   +94.0
  partition outputs (core ports)  -83.4   u_link*/reg_rdata -> u_register_port.rdata_hold
  tag-table clock-gate enables    +90.0
  core_clk hold, top registers    +15.0

4 Left open
===========

The skew limit of 100 ps is missed by the macros (207 to 448 ps against
registers near 400 ps), and the trunk, with one branch a column and one a
partition pin, is still the builder's. The worst hold and WNS are the tx
window and the chain ends of run 03. Routing, the rx and tx windows in flat
timing and the fast corner's hold with the partitions' fast views were not
run.
