=============================================================================
cube_router 08: a buffer at every switching port
=============================================================================

1 Cause
=======

The last whole run failed sign-off's port buffer item at 267 ports. The
lane ports of the four links were wired straight to the partitions' pins on
held nets (run 02), because the partitions reached the core's top edge and
the nearest rows lay under them. Three more inputs had lost the buffer that
port buffering gave them. At commit a9ed119 the placed netlist already had::

  csr_wdata[24]     -> _30424_ (AO32x1_ASAP7_75t_R) B1
  host0_req_valid   -> rebuffer2197 (BUFx2_ASAP7_75t_R) A, _38271_ (AND2x4_ASAP7_75t_L) B

The stage buffers the ports just before the timing-driven global placement,
which rebuilds logic cones across any buffer whose nets are not held.
Which ports lose theirs changes from run to run (csr_wdata[24] alone at
a9ed119, three in the run before).

2 Fix
=====

The partitions now sit 4.32 um lower, under a lane band of the 2.16 um
macro halo and eight rows. The outline grows by the band in height and by
three times that in width, so it stays at 3:1 and the partitions keep their
size. ``top_link_ports.tcl`` puts one fixed, held buffer in the band under
each lane pin. All rx lanes of a link and its ``rx_clk`` share one cell,
one row and one shift, and so do the tx lanes and ``tx_clk``. Each cell is
centred on its pin to the nearest site. The flow printed::

  top_link_ports: rx lanes of link 0, 33 buffers in band row 0 (MX), centre offset -0.024 to 0.024 um
  top_link_ports: tx lanes of link 1, 33 buffers in band row 1 (R0), centre offset -0.024 to 0.024 um

Links 1 and 3 took lower rows for some groups, where taps stood in the way
in the top row.
The offset spread comes from the pins lying on the M5 tracks (48 nm) and
the cells on the sites (54 nm). ``rx_rst_n{k}`` takes a BUFx2 beside its
pin. ``top_port_buffers.tcl``, the hook ahead of global placement, then
buffers every other port itself and holds the net between each port and its
buffer, and the stage's own port buffering is turned off.

Two faults had to be cleared on the way. The top's floorplan stopped in
``tx_launch_vt.tcl``, whose clock lane has no cells at the top, and it now
runs in the partition only. At global route, taking a delay buffer out
ahead of a column tap stopped on a held macro gate feed among its loads,
which is now released for the move.

The new placement left 8 hold misses at FF into ``u_link1/req_flit``
(-2.2 ps at b01039e), where the flow's own report had read at least
+14.3 ps. The top's hold margin was raised from 15 to 25 ps, which added
about 2,700 hold buffers.

3 Before and after
==================

The sign-off figures (electrical and slack, functional mode, worst of all
endpoints of each kind) are listed below. Setup and hold leave out the rx
and tx lanes, which have rows of their own.

====================  ==========  ==========  ==========
Figure                a9ed119     b01039e     61fda18
====================  ==========  ==========  ==========
ports without buffer  265         0           0
setup SS (ps)         +20.6       +20.3       +34.7
setup TT (ps)         +163.1      +162.2      +173.5
setup FF (ps)         +232.3      +238.7      +239.7
hold SS (ps)          +42.0       +29.9       +37.0
hold TT (ps)          +24.7       +15.4       +27.8
hold FF (ps)          +13.3       -2.2        +8.4
rx setup SS (ps)      +116.0      +112.5      +112.5
rx setup TT (ps)      +144.3      +142.0      +142.0
rx setup FF (ps)      +159.4      +157.9      +157.8
rx hold SS (ps)       +107.6      +106.3      +106.3
rx hold TT (ps)       +124.7      +124.5      +124.5
rx hold FF (ps)       +131.2      +130.7      +130.7
tx setup SS (ps)      -76.9       -81.5       -81.5
tx setup TT (ps)      -54.8       -57.9       -57.9
tx setup FF (ps)      -42.1       -44.4       -44.4
tx hold SS (ps)       -76.6       -76.4       -76.4
tx hold TT (ps)       -46.9       -46.5       -46.5
tx hold FF (ps)       -31.8       -31.2       -31.2
hold cells            1,870       2,058       4,792
====================  ==========  ==========  ==========

The rx window holds in every lane, with at least 112 ps of setup and 106 ps
of hold. A lane's buffer and its clock's differ by 0.3 ps at SS::

  0.0191    0.2903 v rx_data0_17_buffer/Y (BUFx4f_ASAP7_75t_SL)
  0.0194    0.4899 v rx_clk0_buffer/Y (BUFx4f_ASAP7_75t_SL)

The tx window lost 4.6 ps of setup at SS. The likely cause is that the
partition drives ``tx_clk`` through a weaker buffer than the lanes, to delay
its edge, and that buffer now drives one buffer input instead of the pin's
load, so it delays the edge less::

  0.3558    1.0322 v u_link1/tx_data[23] (cube_link)
  0.0207    1.0528 v tx_data1_23_buffer/Y (BUFx4f_ASAP7_75t_SL)
  0.2690    0.9208 v u_link1/tx_clk (cube_link)
  0.0190    0.9398 v tx_clk1_buffer/Y (BUFx4f_ASAP7_75t_SL)

The clocks group passed at both b01039e and 61fda18. At 61fda18 the worst
core_clk port skew was 10.3 ps (limit 46.9 ps) and the worst clock-pin slew
at TT 28.1 ps (limit 60 ps).

Each run from the floorplan to the GDS took under 3 minutes on 2 to 4
threads. Each electrical and slack check took about 2 minutes and each
clocks check about 24 minutes. The route left no violations.

4 Open and unchecked
====================

The tx window misses as before, at the partition's view. The shift-mode
hold misses (-25.0 ps at FF at 61fda18, 15 endpoints) stay on their pending
row. The pending rows for port buffers, slew and shift-mode output hold are
removed, because nothing fails under them in these runs. The partition's
synthesis and floorplan were run again on the new ``plan.tcl``, and gave
the same netlist and the same floorplan DEF as the build that its views
come from, so its later stages were not repeated. The other sign-off groups
were not run.
