=============================================================================
Specification
=============================================================================

1 Design
========

``cube_router`` is the host router of a memory-expansion controller on
ASAP7. Two host ports send 128-bit request flits and take 128-bit response
flits. Four links each drive a chain of stacked DRAM cubes over 32 DDR lanes
in each direction, with a forwarded clock. A route table sends each request,
by its 5-bit cube ID, to one of the links, and a tag table joins the
out-of-order responses to their requests. Each link moves one flit every two
``core_clk`` cycles in each direction, so the block carries two flits a cycle
each way.

What is seen at the ports and registers is stated in the Interface document,
and the rules of the link in the Link protocol document.

1.1 Levels and units
--------------------

The design has two levels. The top, ``cube_router``, contains the host
ports, both crossbars, the tag allocator, the eight SRAM macros and the
register port. The partition, ``cube_link``, contains one link and is placed
four times (``u_link0`` to ``u_link3``, link ``k`` in ``u_linkk``). The
modules of each level and the signals between them are listed in the Units
document, sections 2 and 3. The main functions are listed below.

===========  =================================================================
Level        Functions
===========  =================================================================
cube_link    capture of 32 DDR lanes, per-lane slip of 0 to 3 UI, receive FIFO
             into ``core_clk``, CRC-32 check and generation, sequence numbers
             and replay, receive buffer of ``RX_BUFFER_DEPTH`` flits, token
             pool for the first cube, launch of 32 lanes and ``tx_clk``, link
             registers
cube_router  host request registers, route lookup, request crossbar (2 to
             4), tag allocator (four pools of 128), tag tables, response
             crossbar (4 to 2), register port, retry buffers
===========  =================================================================

1.2 Memories
------------

The eight macros are the ASAP7 fake macros below, all placed at the top.
Their Liberty views are typical-only, so every timing and power figure that
rests on them is an estimate.

========================  =====  ============  =================  ======================
Macro                     Count  Size (um)     Use                Access
========================  =====  ============  =================  ======================
``fakeram_256x128``       4      16.72 x 84.0  retry buffer of    one write per sent
                                               link ``k``, 256    flit, or in replay one
                                               flits, single      read and one
                                               port               write-back per slot
``fakeregfile_128x64``    4      8.36 x 33.6   tag table of link  one write per issued
                                               ``k``, 128         request and one read
                                               entries, 1R1W      per response header
                                               (``rclk``,
                                               ``wclk``)
========================  =====  ============  =================  ======================

Both clocks of each tag macro are ``core_clk`` through a clock gate enabled
by the read or write enable, and the retry buffer's clock is gated by
``rb_ce``. The partition drives the retry-buffer pins directly (``rb_*``).
The kit's simulation models are not used, because the register-file model
has the wrong ports and the RAM model ORs each write into the old word and
drives X when idle. The project's own models overwrite on a write and hold
their outputs.

1.3 Clocks
----------

The clocks are listed below. These names are used in every constraint and
limit.

=====================  ============================  ==========  ==================
Clock                  Source                        Period      Domain
=====================  ============================  ==========  ==================
``core_clk``           top pin, from the PLL         937.5 ps    all core logic and
                                                                 the eight macros
``rx_clk0-3``          north pins, forwarded         937.4 ps    capture, deskew,
                       center-aligned, +/-100 ppm    (+100 ppm)  FIFO write side
``tx_clk0-3``          generated from ``core_clk``   937.5 ps    forwarded with the
                       in each partition                         link's tx lanes
``cfg_clk``            west pin                      10 ns       register port
                                                                 front end
``scan_clk``           west pin                      10 ns       every flop in the
                                                                 shift mode
=====================  ============================  ==========  ==================

All clocks are asynchronous to each other, except ``tx_clk`` to ``core_clk``.
Each lane carries 2.133 GT/s.

1.4 Modes
---------

There are two modes, ``func`` and ``shift``. ``scan_mode`` is static and
selects ``scan_clk`` in the clock multiplexer at each clock root of each
level (``core_clk`` at both levels, ``rx_clk`` in each partition and
``cfg_clk`` at the top). It also holds every reset synchronizer's output
inactive, so no reset acts during a shift. ``scan_en`` selects the scan path
of every flop and drives the test enable of every clock gate, so all gated
clocks run while shifting.

The design uses full scan, with one exception. Every functional flop uses
its reset synchronously and is a scan flop, except the 132 transmit launch
flops of each partition (528 in all, 2.2% of the 5,951 flops of a
partition). A scan flop's input multiplexer and its uneven clock-to-output
edges would take the transmit window (section 5.2). Scan flops as launch
flops were one cause of the first layout's 23 ps miss at SS (runs
cube_link-05 and cube_link-07). The chains
therefore neither load nor observe the launch flops, and the stuck-at faults
of those flops, of their next-state logic and
of the 33 merge cells of a partition are not covered by scan. They are
exercised by the functional testbench, in which every lane carries every
flit on both edges into the cube model, which checks each packet's CRC and
sequence number (Link protocol, section 5.3), and a manufacturing test must
cover them by a functional pattern at the tx pins.

There are 20 chains: chains ``4k`` to
``4k+3`` run through link ``k`` and chains 16 to 19 through the top's own
logic. A chain never mixes clock trees, so no lock-up latch is needed, and
chains on one tree are balanced to at most about 1,500 flops.

1.5 Resets
----------

There is one asynchronous reset pin for each clock domain (``core_rst_n``,
``cfg_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3``). Each pin feeds a reset
synchronizer, which clears two flops asynchronously and follows them with two
plain flops, so its output both asserts and releases on the clock. The top
sends each partition a registered ``core_reset``. The logic behind a reset is
therefore reset two to four cycles after the pin falls, and no port takes a
transfer while it is.

The receive FIFO is the only place where a reset of one domain affects
another. ``rx_rst_n`` is synchronized into both domains. The read side is
reset by either reset and asks the write side to clear through a reset
synchronizer on ``rx_clk``. It stays in reset until it has seen that clear
arrive and end, through a synchronizer on ``core_clk``, so both pointers are
zero whenever either side leaves reset. The pointer synchronizers have no
reset, and the same wait lets the cleared pointers pass them. A side that
read old Gray values would see phantom entries.

The minimum length of each reset covers that round trip. The longest path of
each reset is counted below in cycles of its own clock. ``rx_clk`` and
``core_clk`` are taken as one cycle each, and one cycle of phase is counted
at each crossing.

- ``core_rst_n``: the top synchronizer asserts (2), the partition registers
  ``core_reset`` (1), the read side registers its clear request (1), the
  request is carried into ``rx_clk`` (3), and the write side's clear is
  carried back into ``core_clk`` (3).
- ``rx_rst_n{k}``: the synchronizer on ``core_clk`` asserts, with phase (3),
  the read side registers its clear request (1), the request is carried into
  ``rx_clk`` (3), and the write side's clear is carried back into
  ``core_clk`` (3).
- ``cfg_rst_n``: the synchronizer asserts and ``csr_req`` falls inside the
  block (2), the request passes two ``core_clk`` flops (less than 1), the
  core side ends a link register access of 1 to 4 core cycles and lowers the
  acknowledge (1), and the acknowledge passes two ``cfg_clk`` flops (3).

The sums and the minimum lengths are listed below.

================  ===========  ============================  ===============
Reset             Path         Minimum length                Clock running
================  ===========  ============================  ===============
``core_rst_n``    10 cycles    16 ``core_clk`` cycles        every ``rx_clk``
``rx_rst_n{k}``   10 cycles    16 ``rx_clk{k}`` cycles       ``core_clk``
``cfg_rst_n``     7 cycles     8 ``cfg_clk`` cycles          ``core_clk``
================  ===========  ============================  ===============

A core reset while an ``rx_clk`` is stopped does not clear that link's write
pointer, so the core side may see old entries. That link must then be given
a receive reset once ``rx_clk`` runs, before it is used.

What each reset alone does is stated in the Interface document, section 4,
and the link's part in the Link protocol document, sections 4.2 and 4.3. In
short, a core reset restarts every link with the training pattern, which
makes the cube discard its old state, and a receive reset keeps the sequence
state, return pointer, token totals and slips, searches the boundary again
and asks for a replay. A register access that is in progress when the core
is reset is carried out after the core reset ends, because ``csr_req`` is a
held level. The register port's ``cfg_clk`` side takes ``core_rst_n``
through a synchronizer of its own, whose early output asserts as the pin
falls. It raises ``csr_ack`` only for an access during which no core reset
fell, and otherwise launches the access again once the core reset has
ended, so an access cut by a core reset may be carried out twice.

1.6 Clock-domain crossings
--------------------------

Every crossing and the bound on its path are listed below. Each is bounded
at one period of the faster clock, with the clock skew between the two ends
left out (937.4 ps for the receive crossings and 937.5 ps for the register
port). The crossings add no cell beyond the wrappers of the
Units document, section 1.

=========================  ===========  ======================================
Crossing                   Direction    Scheme
=========================  ===========  ======================================
FIFO write pointer         rx to core   4-bit Gray, ``cdc_sync`` of two flops
FIFO read pointer          core to rx   4-bit Gray, ``cdc_sync`` of two flops
FIFO entries               rx to core   read only after the write pointer
                                        that covers them has crossed
deskew control toggles     core to rx   toggle through ``cdc_sync``, with
                                        ``slip_stored`` and
                                        ``offset_stored`` held while it
                                        settles
``trained``, slips in use  rx to core   level; the slips pass one flop more
                                        than ``trained`` and are kept only
                                        while it is high
register request           cfg to core  four-phase level through
                                        ``cdc_sync``, address and data held
register acknowledge       core to cfg  level through ``cdc_sync``, read data
                                        held while it is high
carried resets             both ways    ``reset_sync`` on the receiving clock
core reset at the          core to cfg  ``reset_sync`` on ``cfg_clk``, its
register port                           early output only into ``csr_ack``
reset pins                 in           ``reset_sync`` on their own clock
=========================  ===========  ======================================

The receive FIFO holds 8 flits and is never stalled. A flit becomes visible
to the reader at most three cycles after it is written, a header is popped
only when its tail is also in the FIFO, and a freed entry is seen by the
writer at most three ``rx_clk`` cycles later. With one flit written every two
cycles the writer sees at most 5 entries in use. The reader pops up to one
flit a cycle, so a ``rx_clk`` up to 100 ppm faster than ``core_clk`` cannot
fill it.

2 Floorplan
===========

2.1 Outline
-----------

The outline is a rectangle of about 3:1. The four partitions sit abreast
along the north edge in link order from west to east, facing the PHYs. Below
each partition is its column of the top, which holds that link's retry
buffer, tag macro and crossbar slice. Utilization at each level is the area
of cells, macros and partitions over the core area. It starts at 58% in the
partitions and at 52% at the top.

The band under the partitions must hold the upright retry buffer, which is
84 um tall, with a halo of 2 um above and below, so the band is at least
88 um. The outline is derived at RTL freeze from the synthesized areas as
follows, where ``A_p`` is a partition's area (its cell area over 0.58),
``A_t`` the top's own cell area and ``A_m`` the macros' area (6,742 um2):

1. The top's core area is ``C = (4 A_p + A_t + A_m) / 0.52``.
2. For an aspect ``r`` and a channel ``g`` between partitions, the height is
   ``H = sqrt(C / r)``, the width ``W = r H``, the partition width
   ``(W - 3 g) / 4`` and the band ``H - A_p / ((W - 3 g) / 4)``.
3. The outline is the first pair whose band is at least 88 um, trying
   ``r`` from 3.0 down to 2.8 in steps of 0.05 and, for each ``r``, ``g``
   from 12 um down to 0 (abutment) in steps of 1 um.
4. Where no pair holds the band, the top starts below 52% at ``r`` = 2.8
   and ``g`` = 0, at the highest utilization whose band is at least 88 um.
   This miss of the starting utilization is listed as a pending item with
   this cause.

The table below applies the rule to the estimates (``A_p`` about 4,700 um2,
``A_t`` about 1,800 um2).

==========  =======  ============  ================  ==========  ============
Aspect      Channel  Utilization   Outline (um)      Partition   Band (um)
                                                     (um)
==========  =======  ============  ================  ==========  ============
3.0         12 um    52%           397 x 132         90 x 52     80
3.0         0        52%           397 x 132         99 x 47     85
2.8         12 um    52%           384 x 137         87 x 54     83
2.8         0        52%           384 x 137         96 x 49     88
3.0         12 um    47%           418 x 139         95 x 49     90
==========  =======  ============  ================  ==========  ============

At the estimates only abutted partitions at an aspect of 2.8 hold the band
at 52%, with no margin, so the synthesized areas decide between the last two
rows.

A lane band of 4.32 um is then added between the core's top edge and the
partitions. It holds the 2.16 um halo above the partitions and four row
pairs for the lane pin buffers, and keeps the height on its 2.16 um grid.
The width follows the new height at 3:1, while the partitions keep the size
that the rule gives them, so the extra width stays free at the east end of
the core.

The retry buffer cannot lie on its side. Its pins are 24 nm squares on M4
and its M4 obstruction covers the whole macro. Turned by 90 degrees, its pin
edge lies along the horizontal M4 tracks, so no M4 wire can enter a pin and
each pin must be reached by a via from M5. The via's M4 enclosure (23 nm
each way along M4) then overlaps the obstruction.

2.2 Channels and pins
---------------------

Channels between partitions are at most 12 um wide and may shrink to
abutment. The partitions route signals on M1 to M5 and the top on M1 to M7,
so the top's crossbar wires pass over the partitions on M6 and M7 where
needed. Pins on the north and south edges are on vertical layers (M5 and M3
in the partitions, M5 and M7 at the top), and pins on the west edge on
horizontal layers (M4 and M6).

The pin sides are listed below.

==================================  =========================================
Pins                                Place
==================================  =========================================
link ``k`` lanes and clocks         north edge above partition ``k``, west to
                                    east: ``rx_rst_n{k}``, rx lanes 0 to 15,
                                    ``rx_clk{k}``, rx lanes 16 to 31, tx lanes
                                    0 to 15, ``tx_clk{k}``, tx lanes 16 to 31
host port 0                         south edge, under columns 0 and 1
host port 1                         south edge, under columns 2 and 3
``core_clk``                        middle of the south edge
register port and ``cfg_clk``       west edge
``core_rst_n``, ``cfg_rst_n``       west edge
test pins                           west edge
partition link pins                 partition's north edge, in the same order
                                    as the top's pins above it
other partition pins                partition's south edge, facing its column:
                                    ``rb_*`` at the west end above the retry
                                    buffer, ``core_clk`` in the middle
==================================  =========================================

The lane order is the PHY's, so the lanes of a link need no crossing at the
top. The rx capture flops and the tx launch cluster are placed at the pins.

At the top, each lane pin meets its partition pin through one buffer in the
lane band right under it. The rx lanes of a link and its ``rx_clk`` take one
SLVT cell in one row, centred under their pins to the nearest site, and the
tx lanes and ``tx_clk`` likewise, so the windows at the top's pins stay
matched. Every other switching port has a buffer of its own next to the pin.

2.3 Macros
----------

Each column holds its link's two macros, with halos of 2 um. The retry
buffer stands upright at the column's west side, mirrored (MY) so that its
pins face east. The tag macro sits at the column's east side near the south
edge, unrotated (R0), with its pins facing west. The crossbar slice of the
link runs north to south between them. The partition's ``rb_*`` pins lie
straight above the retry buffer's pin edge, so those 266 wires run down the
buffer's east side.

3 Clock plan
============

The limits on the clock trees are listed below. They are measured at SS from
the clock pin to the clock pin of every flop and macro.

================  ==================  =========  ============================
Tree              Insertion           Skew       Reach
================  ==================  =========  ============================
``core_clk``      at most 595 ps      100 ps     every flop and macro of both
                                                 levels
``rx_clk{k}``     at most 350 ps      80 ps      inside partition ``k``
================  ==================  =========  ============================

``core_clk`` enters at the middle of the south edge and passes its root
multiplexer. A trunk runs north into the band and then east and west along
it, with one branch down each column to the top's flops and macros and one
branch up to each partition's ``core_clk`` pin. Each partition has its own
root multiplexer and tree, whose latency from the pin is taken into the
balance at the top. The targets below keep every leaf near 450 ps, which leaves
room under the cap.

====================================  ==============================
Point                                 Arrival at SS (target)
====================================  ==============================
root multiplexer output               50 ps
partition ``core_clk`` pins           250 ps
partition leaves                      450 ps, skew 40 ps inside
top leaves                            450 ps
====================================  ==============================

The ``tx_clk`` launch cluster of each link hangs on two leaf buffers, one
for each launch edge, under one root, the earliest branch of its partition
that the skew limit allows. Its latency
from the partition's pin (``P``, at least about 67 ps with the multiplexer)
counts against the transmit window at the top, section 5.2.

Each ``rx_clk`` tree is shallow, about 150 ps at SS, and reaches the 64
capture flops at the pins, the deskew logic and the FIFO's write side. The
``rx_clk`` pin sits in the middle of its 32 receive lanes, so the tree spans
16 lanes each way.

4 Power plan
============

The supply is VDD at 0.63 V at SS. Static IR drop is limited to 3% of it per
rail, shared as 1% (6.3 mV) inside a partition and 2% (12.6 mV) at the top,
because the drops of the two levels add.

The grid layers are listed below.

==============  ================================  ===========================
Level           Layers                            Joins
==============  ================================  ===========================
cube_link       M1 and M2 rails on every row,     the top connects to its M5
                vertical straps on M5             straps from above
cube_router     M1 and M2 rails in its own rows,  M8 and M9 reach down to
                M5 straps in the band and over    the partitions' M5 straps,
                the macros, M8 and M9 straps      the band's M5 straps and
                over the whole outline            the macros' M4 rails
==============  ================================  ===========================

The IR analysis uses the workload run's activity, and for each macro the
larger of its power in that run and the basis below. The basis is the power
of each macro at full rate.

========================  =========  =========================================
Macro                     Basis      Liberty figure
========================  =========  =========================================
``fakeram_256x128``       3 mW       1.345 pJ an edge on ``clk``, 2.9 mW
                                     clocked every cycle
``fakeregfile_128x64``    2 mW       1.345 pJ an edge on each of ``rclk`` and
                                     ``wclk``, 5.7 mW with both clocked every
                                     cycle
========================  =========  =========================================

The macro clocks are gated by their enables. In the workload's mix a tag
macro is written for two requests and read for two response headers every
three slots, about 1.9 mW, and a retry buffer is written once a slot, about
1.4 mW. A tag macro can exceed its basis (2.9 mW with one-flit packets in
both directions), and a retry buffer reaches 2.9 mW during a replay. The
analysis then carries the Liberty figure, as stated above.

5 Interface timing
==================

A source-synchronous budget is split into transmit, interconnect and receive
terms (*High-Speed Source Synchronous Interface Design*, "Include Jitter and
Skew in Timing Estimates"). The block owns the transmit term, which is the
difference between each lane's clock-to-output and that of ``tx_clk``, and
the receive term, which is the difference between each lane's pin-to-flop
delay and the ``rx_clk`` path. The channel and the PHYs own the rest. Both
are checked at SS and FF with 5% OCV (0.95 early, 1.05 late) and the
uncertainty of 28 ps for setup and 10 ps for hold. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

5.1 Receive
-----------

Data is valid from 200 ps before to 200 ps after each ``rx_clk`` edge at the
pins. With the fast period of 937.4 ps a UI is 468.7 ps, so data launched for
one edge changes between 200 and 268.7 ps after the edge before it. These
are the input delays (minimum and maximum), set on both edges.

Let ``c`` be the ``rx_clk`` path from the pin to a capture flop and ``d`` the
lane's path from its pin to the flop's D input. The checks are:

- setup, ``268.7 + 1.05 d <= 468.7 + 0.95 c - 28 - t_setup``, that is
  ``1.05 d - 0.95 c <= 172 - t_setup``;
- hold, ``200 + 0.95 d >= 1.05 c + 10 + t_hold``, that is
  ``1.05 c - 0.95 d <= 190 - t_hold``.

The capture flops' Liberty values at SS (RVT, 25 ps slew) give the bounds
below.

=====================  ========  ======  =========================  ==========
Flop                   Setup     Hold    Setup bound                Hold bound
=====================  ========  ======  =========================  ==========
DFFHQNx1 (rising)      24.7 ps   16.0    147 ps                     174 ps
DFFLQNx1 (falling)     14.2 ps   24.8    158 ps                     165 ps
=====================  ========  ======  =========================  ==========

Setup therefore needs ``1.05 d - 0.95 c`` under about 150 ps and hold needs
``1.05 c - 0.95 d`` under about 165 ps. At the planned ``c`` of 150 ps, ``d``
may be anything up to about 275 ps. At the cap of 350 ps, ``d`` must lie
between 213 and 457 ps. The tree is therefore kept shallow, the capture
flops are placed at the pins, and ``d`` is matched to ``c`` in every lane at
both corners.

5.2 Transmit
------------

Every data output must stay within 35 ps of its link's ``tx_clk`` output
edge. This is set as output delays of 35 ps (minimum) and -35 ps (maximum)
against ``tx_clk`` at the pin, with a multicycle of 0 for setup and -1 for
hold, on both edges. With the uncertainty, data minus clock must lie between
-25 and +7 ps, a window of 32 ps centered on -9 ps.

Each lane bit is launched by a rising-edge pair and a falling-edge pair of
flops, and an AO22 fed by each bit and its complement merges them at the
pin, as an XOR built from two AND terms. ``tx_clk`` is made the same way.
Every output edge is then a flop's clock-to-output edge through one AND term
of the merge, no clock is used as data, and the clock path up to the
cluster's leaf buffer is common to data and clock. A plain XOR2 merge is not
used, because its arc depends on the state of its other input, and
``tx_clk`` alternates between those states.

The SLVT arcs at SS (20 ps clock slew, 7 fF load) are listed below. The
range of each merge arc covers the input states that the merge can be in
when that pin switches, and the arc without a condition.

=====================  =============  ========  ========
Arc                    Edge           Rise      Fall
=====================  =============  ========  ========
DFFHQNx1 CLK to QN     rising clock   51.3 ps   48.5 ps
DFFLQNx1 CLK to QN     falling clock  52.0 ps   54.4 ps
AO22x1 A1 to Y         rising clock   17.7      21.8 to 23.2
                                      to 18.6
AO22x1 B1 to Y         rising clock   15.4      20.9 to 22.1
                                      to 16.2
AO22x1 A2 to Y         falling clock  17.9      17.6 to 20.8
                                      to 18.8
AO22x1 B2 to Y         falling clock  19.1      19.4 to 24.0
                                      to 20.1
=====================  =============  ========  ========

The resulting window use for each clock edge is derived below. The spread is
the range of data minus clock over all arcs, and OCV takes 5% of the launch
path (flop and merge, about 70 to 75 ps) from each side of the window.

==================  ==============  ========  =======  ==========  ==========
Library             Clock edge      Spread    OCV      Used        Left
==================  ==============  ========  =======  ==========  ==========
SLVT, SS            rising          8.2 ps    14 ps    22.2 ps     9.8 ps
SLVT, SS            falling         14.9 ps   15 ps    29.9 ps     2.1 ps
LVT, SS             falling         21.1 ps   19 ps    40 ps       none
RVT, SS             falling         33.0 ps   27 ps    60 ps       none
SLVT, FF            falling         7.8 ps    8 ps     15.8 ps     16 ps
==================  ==============  ========  =======  ==========  ==========

Only SLVT comes near the window. The table leaves out two terms that the
layout cannot avoid: the buffer that sign-off needs at every port that
switches, and the spread of each arc over the merge pins and pin
capacitances that the timer takes at its late and early extremes. Both are
counted by timing ideal lanes alone (``scripts/launch_study.py``, run by
``make launch-study`` in the timer that sign-off runs, with a 30 ps clock
slew at the leaf, no wires, and the 5 fF that the partition's constraints
set on every output). The study times every SLVT lane structure with fixed
arcs at SS, TT and FF:

- launch flops DFFHQNx1 to x3 on the rising edge, and DFFLQNx1 to x3 or
  DFFHQNx1 to x3 on an inverted leaf on the falling edge,
- merges AO22x1 and AO22x2, AOI22xp33 to x1, and every pair of NAND2
  drives, with the rising pair on either pin of each term,
- every SLVT buffer (BUFx2 to BUFx24, HB1xp67 to HB4xp67) at the pin.

The inverted leaf is one inverter that clocks the falling flops of all 32
lanes and of ``tx_clk``, 66 clock pins. Its delay is common to data and
clock, so it is taken out before the derate, as the timer's reconvergence
credit does. INVx2 to INVx13 are tried, and those whose clock-pin slew
exceeds 60 ps at TT (INVx4 and smaller) are dropped. An AO22 or NAND2 pair takes ``rise_true`` with
``fall_comp`` in one term and ``rise_comp`` with ``fall_true`` in the other.
The inverting AOI22 takes ``rise_true`` with ``fall_true`` and ``rise_comp``
with ``fall_comp``, which restores the pin to rise ^ fall behind the
buffer. The study checks each structure's logic against the Liberty
functions. The ``tx_clk`` lane may differ from the data lanes, and its
rising and falling flops may differ in size, so that its own delay centers
the lanes on each edge.

The best structures are listed below with the slack of the worst edge, in
ps, from run cube_link-08.

=================================  ==========  ==========  ==========
Structure                          SS          TT          FF
=================================  ==========  ==========  ==========
Best at the worst corner and SS    -2.4        -0.5        +0.5
Best at TT alone                   -8.7        +3.2        +4.0
Best at FF alone                   -12.8       -0.4        +5.7
Best without an inverted leaf      -2.6        -1.8        -0.8
Present layout                     -4.5        -1.3        +0.3
=================================  ==========  ==========  ==========

The cells of the best structure are given below. Pins of the NAND2 pair
are named by stage (``a`` and ``b`` feed pins A and B of the last NAND2).

==============  ============================  ====================================
Cell            Data lane                     ``tx_clk`` lane
==============  ============================  ====================================
Rising flops    DFFHQNx1                      DFFHQNx2
Falling flops   DFFHQNx1 on the INVx13 leaf   DFFHQNx2 on the INVx13 leaf
Merge           AO22x1                        NAND2xp67 pair into NAND2xp33
Merge pins      A1 ``rise_true``,             a.A ``rise_true``, a.B ``fall_comp``,
                A2 ``fall_comp``,             b.A ``rise_comp``, b.B ``fall_true``
                B1 ``rise_comp``,
                B2 ``fall_true``
Pin buffer      BUFx3                         BUFx2
==============  ============================  ====================================

No structure closes the window at SS, so even an ideal layout misses it
there by 2.4 ps. The window is carried as a risk of the specification's
budget at SS. The best structure also needs the falling flops of every lane
on one inverted leaf, whose net would span the whole cluster, and the
layout's wires take more than its 0.5 ps at TT. The layout therefore builds
the structure that is best at TT, which leaves the widest margin at TT and
FF, and gives up SS. Its cells are listed below.

==============  ============================  ====================================
Cell            Data lane                     ``tx_clk`` lane
==============  ============================  ====================================
Rising flops    DFFHQNx1                      DFFHQNx2
Falling flops   DFFLQNx2                      DFFLQNx3
Merge           AO22x1                        NAND2x1 pair into NAND2xp33
Pin buffer      BUFx3                         BUFx4
Feedback        HB1xp67 behind each flop,     HB1xp67 behind each flop,
                HB3xp67 behind ``fall_true``  HB2xp67 behind ``rise_comp``,
                                              HB3xp67 behind ``fall_comp``
==============  ============================  ====================================

The RTL instantiates AO22x2 merges and x1 flops, which the layout scripts
resize, and the ``tx_clk`` lane's AO22 is rebuilt as the NAND2 pair. The tx
pins of a link are placed at 0.648 um, and two lanes share one tile of
1.296 um under their pins: the two pin buffers in its top row, the merge
cells in the row below, each lane's cells from the west edge of its half of
the tile, the eight launch flops in the eight rows below, alternating
between the two lanes, and under them each lane's four feedback buffers in
a row of its own. A launch flop's QN drives only its merge input and its
feedback buffer, which drives the flop's next-state logic, so every QN net
carries the same two pins at the same offsets (run cube_link-16). Each
edge of a lane leaves through its true or its complement flop, as the
other edge's bit chooses, and the flop of the earlier arc of each edge
takes the heavier feedback buffer of the table, which brings the two arcs
closer (run cube_link-18).
``tx_clk`` shares its tile with ``tx_data[16]``, and the cluster spans
about 22 um. Every rising-edge launch flop hangs on one
leaf and every falling-edge flop on another, both under one root. The
root and both leaves are placed FIRM at set rows under the cluster's
middle, so that the rest of the placement never moves them and each leaf
reaches its trunk through one feed, with ``tx_clk``'s flops among the
lanes' (run cube_link-18). A lane is
compared with ``tx_clk`` on one edge at a time, so each comparison shares
the clock path up to its leaf's output, and only the leaf's wires to the two
flops differ (run cube_link-14). The earlier cluster, one lane to a tile over 42 um on four
leaves by position, left a lane on another leaf than ``tx_clk``'s with both
leaf buffers off the common path, about 7 ps of its window at TT (runs
cube_link-09 and cube_link-13); one leaf for the whole cluster spread the
lanes by its wire (runs cube_link-10 and cube_link-13).

At the top the partition is one Liberty cell, and OCV then falls on whole
arcs that include ``P``, so the window would need about 0.2 ``P`` more
(13 ps at 67 ps). The transmit window is therefore signed in flat timing,
with 5% on every cell at both corners, and reported per lane. The partition
views are written from constraints without ``set_driving_cell``. How the
top's own run treats the lumped arcs is decided from the first flat figures
and recorded with its reason in the run records.

The timing exceptions of the transmit window, and why each is true, are
listed below. The first two are inside one clock and rest on the proofs
given.

======================================  ==================================================
Constraint                              Reason and proof
======================================  ==================================================
``tx_clk`` generated with               The clock lane's flops are reset to a known state
``-edges {1 2 3}``                      and the lane is tied to a rising-edge bit of 1 and
                                        a falling-edge bit of 0, so after a rising edge the
                                        pin equals 1 and after a falling edge 0. Its
                                        rising flops therefore only raise ``tx_clk`` and
                                        its falling flops only lower it.
multicycle 0 (setup) and -1 (hold)      Each UI and the ``tx_clk`` edge that leaves with it
on ``tx_data``                          are launched by the same ``core_clk`` edge, so the
                                        check compares them on that one edge.
false paths between unlike edges        A lane changes only on the edge of the flop that
                                        launched it, so a UI launched on a rising edge
                                        never meets a falling ``tx_clk`` edge.
======================================  ==================================================

The first routed partition missed this window by 23 ps at SS (run
cube_link-05). Run cube_link-07 took the miss to 12.5 ps at SS and 5 ps at
FF.

5.3 Host and register ports
---------------------------

The host ports have 420 ps of input delay and 375 ps of output delay on
``core_clk``, against the mean clock arrival at the top's leaves. The
register port has 5 ns of input and output delay on ``cfg_clk``. Every host
port input and output is registered at the top, so these budgets hold for
any path through the crossbars that closes at ``core_clk``.

6 Latency and sizing
====================

6.1 Response latency
--------------------

The response path is counted in the Units document, section 2.4. A header
popped from the FIFO in cycle 0 is in the ``rsp`` slots in cycle 3, in the
top's response queue in cycle 4, in the tag-table read and arbitration in
cycle 5, in the host output register in cycle 6, and is seen at the host port
in cycle 7. The latency is therefore 7 cycles against the limit of 8. The
queue stage was added at placement, because each partition's ``rsp_ready``
could not be a combinational grant over all four partitions' outputs within
the partition's port budget. Arbitration uses bit 20 of the link tag,
which carries the host port, so it needs no table read.

6.2 Token return
----------------

Token return is counted from the cycle in which an entry is freed (the
cycle its flit enters the ``rsp`` slots) to the launch of the first UI
whose TOTAL includes it. The transmit pipeline stamps a flit every two
cycles, and a freed entry is added into the total that is being stamped in
the same cycle. The worst slot phase, an entry freed in the cycle after a
stamp, is counted below.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
0      entry freed, just after the previous stamp
1      next flit stamped, TOTAL including the entry
2      CRC of the stamped flit
3      slot cycle 0, flit handed to ``tx_launch``
4      UI 0 launched at the rising edge, UI 1 (header TOTAL) at the
       falling edge
5      UI 2 (tail TOTAL) launched at the rising edge
=====  =====================================================================

Every flit carries TOTAL, a first flit in UI 1 and a second flit in UI 2, so
the token leaves within 5 cycles against the limit of 7. NULL and IRTRY
flits carry it too, so an idle link returns tokens at the same pace. A
replayed flit passes the same stamping and CRC stages.

6.3 Token loop and receive buffer depth
---------------------------------------

The cube sends a flit every two cycles and may spend ``RX_BUFFER_DEPTH``
tokens before the first of them comes back, so the link runs at full rate
only while ``2 x RX_BUFFER_DEPTH`` cycles cover the loop. The loop for a
two-flit response is counted below. The cube's turnaround runs from the
launch of the UI that carries a token at the tx pins to the launch of UI 0
of the flit that spends it at the cube's pins, wires included.

====================================================  ==================
Part                                                  Cycles
====================================================  ==================
both flits on the lanes, UI 0 to the last UI          3.5
last UI to the next ``core_clk`` edge                 0 to 1
capture, deskew, FIFO and synchronizer                4 to 6
header pop to the entry freed (section 6.1)           3
receive path of a two-flit packet                     10.5 to 13.5
token return (limit)                                  7
cube turnaround                                       ``T``
====================================================  ==================

The loop is therefore ``20.5 + T`` cycles at worst, and depth 12 (24 cycles)
leaves the cube 3.5 cycles. The testbench's cube model credits a TOTAL at the
end of the packet that carries it, once its CRC passes, and spends the token
in its next slot. With the pins joined directly its turnaround is 1 to 3.5
cycles for a token in a tail or in a one-flit packet, and 3.5 to 5.5 cycles
for a token in the header of a two-flit packet. Against the counted return of section 6.2 (4.5 cycles
to a header) that is a loop of at most 23.5 cycles, which depth 12 covers.

``RX_BUFFER_DEPTH`` may be 8 to 15. It is set at first synthesis to come
nearest the partition's size estimate, and it must also cover the loop with
the model's turnaround, which needs at least 12. Where the two disagree, the
loop wins and the size estimate is corrected. Depth 8 would carry about 0.34
flit a cycle on each link instead of 0.5.

6.4 Other sizes
---------------

A tag pool of 128 per link covers a round trip of about 380 cycles at the
link's full rate, which is far more than the cube model needs. The retry
buffer of 256 flits covers the acknowledgment loop, which is about 30
cycles, many times over. The receive FIFO depth is derived in section 1.6.

7 Cell count
============

The estimates are listed below. The receive buffer is the term that moves
most, at about 300 cells for each flit of depth (128 flops, their load
enables and a share of the read multiplexer).

==============================  ===========
Item                            Cells
==============================  ===========
``cube_link``, each             22,000
``cube_router`` own logic       15,000
whole block                     103,000 (4 x 22,000 + 15,000)
==============================  ===========

The first synthesis at SS gave the figures below. The first partition
netlist, at depth 12, counted 23,690 cells, because the CRC had been written
in its serial form and mapped as a 50-deep XOR chain. Written as parity
trees it counted 18,337. Depth 15 is the value in range nearest the
partition's estimate, and it covers the loop of section 6.3, so it was
chosen.

==============================  ===========  ===========
Item                            Estimate     Synthesis
==============================  ===========  ===========
``cube_link``, each (depth 15)  22,000       19,886
``cube_router`` own logic       15,000       20,676
whole block                     103,000      100,220
==============================  ===========  ===========

The top's own logic is larger than its estimate because of the short flit
queues that keep every ready signal on a flop (about 1,800 flops). The
counts after placement, with scan flops and repair buffers, are in the run
records.

8 Verification
==============

The testbench is self-checking and is written from this document, the
Interface document and the Link protocol document, not from the RTL. It
contains a cube model for each link with the turnaround of section 6.3 and a
token pool of 16, checks every response against a reference model of the
router, and prints the figures of the Interface document, section 6. Its
runs are listed below.

=====================  =======================================================
Run                    Content
=====================  =======================================================
``+test=workload``     reads and writes one to one from both hosts to all
                       links, so that both directions are full; prints
                       ``request_flits_per_cycle`` and
                       ``response_flits_per_cycle`` (at least 2.0 each) and
                       ``token_return_cycles``; gives the activity for power
``+test=latency``      one request at a time over every link and host port,
                       then two links answering one host; prints
                       ``response_latency_cycles`` (at most 8)
``+test=errors``       CRC, sequence and protocol errors in both directions,
                       a corrupted IRTRY, errors both ways at once, a replay
                       after the retry buffer wraps, ``rsp_ready`` held low
                       with the cube's buffer full, responses with an unused
                       tag; twice an empty replay after a router NULL taken
                       as corrupted on an idle link, then a read that the
                       cube must discard in its drop state and take as the
                       first replayed packet
``+test=resets``       each reset alone in mid-traffic at its minimum length,
                       all together, from a random start and in each cycle of
                       a crossing transfer; an access in the first cycle after
                       each reset; the link restart after a core reset
``+test=rxresets``     each receive reset alone in traffic, released in
                       every UI of a flit and in both ``rx_clk`` phases, with
                       a request to that link in the first cycle after it
``+test=rxtrain``      link 0 retrained on its stored slips, with
                       ``rx_rst_n0`` falling so that the last UI of the
                       cube's ninth training pair reaches the capture flops
                       at the fourth ``rx_clk`` edge after the pin; the
                       router must keep its training pattern until the
                       release, in two passes one ``core_clk`` cycle apart;
                       then every link retrained from the pattern five
                       times, with the cubes holding their pattern back 0
                       to 19 flits after they have trained
``+test=registers``    every register's reset value and access, routes,
                       RETRAIN, SLIP_MANUAL and slip writes, TOKEN_POOL,
                       write-one-to-clear, unmapped addresses, a register
                       reset during an access; every link retrained with the
                       cube's flits starting on each of the four UIs, with
                       the trained slips read back each time
``+test=ppm``          sustained traffic with each ``rx_clk`` at +100 and
                       -100 ppm against ``core_clk``; a burst of one-flit
                       responses on link 0 while its ``rx_clk`` edges pass
                       those of ``core_clk``, where two flits reach the
                       receive FIFO's reader one cycle apart
``+test=contention``   both host ports to one link in one cycle, two links
                       answering one host port, each tag pool empty in turn,
                       a replay beside new requests
``+test=slips``        every lane of link 0 1 UI late and RETRAIN written 20
                       times with nothing outstanding; after each restart the
                       cube sends NULL packets until it has trained and for
                       0 to 4 flits more, then one zero flit, then its
                       pattern, with its flits starting on each UI in turn;
                       every slip must read 0
``+test=csrreset``     a write to ROUTE[29] and one to TOKEN_POOL of link 3,
                       with ``core_rst_n`` falling at 14 points from the rise
                       of ``csr_req`` to two ``cfg_clk`` periods after
                       ``csr_ack``; a write not yet acknowledged must read
                       back after the reset, with ``csr_ack`` only after it,
                       and an acknowledged one must read its reset value
=====================  =======================================================

In every run the cube models also check the router's training pattern,
which must run in TS_A, TS_B pairs from the first flit of every link start,
and fail a packet with REPLAY set that the router had not sent before the
replay began. After every link start the bench reads SLIP0 and SLIP1, and
each lane's slip must equal the latest lane's skew minus its own. A bench of
``link_regs`` alone (``make test-link-regs``) gives the receiver a receive
reset while up, with the cleared slips settling one ``core_clk`` edge
before ``trained``, on the same edge and one edge after it. In each case the
restore must send back the trained slips and offset.

Every run prints ``token_return_cycles`` (at most 7). Every link start
is held to the training time of the Link protocol, section 4.2, except where
the bench spoils a training pair or resets the receiver during training, or
the cube was sending its pattern before the start. At its end every run
reads CRC_ERRORS, SEQ_ERRORS and REPLAYS of each link. CRC_ERRORS must equal
the packets that the cube model corrupted since the last core reset and
SEQ_ERRORS the packets that it lost, and REPLAYS may not exceed the good
IRTRY packets that the cube sent. The retry and token
rules are also model-checked before the link-layer RTL, with one model of the
messages and one of the link-layer pipelines.

The flow's own scripts measure what sign-off does not. They are listed
below and run by ``make signoff``.

==========================================  =================================
Script                                      Measures
==========================================  =================================
flat timing                                 both levels as one netlist at SS
                                            and FF with 5% OCV on every cell
per-lane report                             tx skew and rx setup and hold
                                            margin of all 128 lanes at both
                                            corners
floorplan check                             utilization, band height, channel
                                            widths, keep-outs, pin sides,
                                            macro orientation, routing layers,
                                            chains
clock report                                ``core_clk`` and ``rx_clk``
                                            insertion and skew
cell report                                 total placed cells, SLVT share
scan shift simulation                       a pattern through every chain
four-state reset simulation                 no control output unknown after
                                            reset
==========================================  =================================
