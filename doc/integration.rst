=============================================================================
Integration notes
=============================================================================

1 Design
========

``cube_router`` joins two host ports of the host fabric to four links of
stacked DRAM cubes, each through its own PHY. It is delivered as one hard
block with four ``cube_link`` partitions inside, on ASAP7 at 1.0667 GHz. The
ports and registers are specified in the Interface document and the link
rules in the Link protocol document. This document states what the block
needs from the chip around it.

2 Link PHYs
===========

Each link PHY sits north of the block, above its own partition, and connects
to the pins in its own lane order (Specification, section 2.2). The block
expects the following of each PHY at the block's pins.

=======================  =====================================================
Item                     Requirement
=======================  =====================================================
``rx_clk{k}``            forwarded, center-aligned, 1.0667 GHz within
                         +/-100 ppm, running whenever the core is reset
``rx_data{k}``           valid from 200 ps before to 200 ps after each
                         ``rx_clk{k}`` edge; lanes may differ by up to 3 UI,
                         which training removes
``rx_rst_n{k}``          asynchronous, low for at least 16 ``rx_clk{k}``
                         cycles, with ``core_clk`` running
``tx_data{k}``           edge-aligned with ``tx_clk{k}``, each lane within
                         35 ps of it at both corners; any centering for the
                         cube's receiver is the PHY's
drive and load           inputs driven as by ``BUFx4_ASAP7_75t_R``, outputs
                         loaded with at most 5 fF
=======================  =====================================================

During a core reset ``tx_clk{k}`` and ``tx_data{k}`` are held low, so the
PHY and the cube must accept a stopped forwarded clock. ``tx_clk{k}`` runs
again within seven ``core_clk`` cycles after ``core_rst_n`` rises, or eight
where the pin rises within a setup time of a clock edge. After the reset the
link sends the training pattern, and the cube retrains (Link protocol,
section 4.2). A receive reset does not stop the transmit side.

3 Host fabric
=============

The host ports are valid/ready channels on ``core_clk`` with 420 ps of input
delay and 375 ps of output delay, against the mean arrival of ``core_clk`` at
the block's flops. That arrival is at most 595 ps after the ``core_clk`` pin,
and the fabric's own tree must be balanced to it. Port 0 has its pins under
the west half of the south edge and port 1 under the east half.

The fabric must keep these rules:

- A host tag is reused only after its response has been taken.
- Responses come back in any order, and a host port can be kept waiting by
  ``req_ready`` while a link is down, out of tags or out of tokens.
- Requests outstanding at a core reset get no response. The fabric must be
  reset with the block, or drop those tags itself.
- A write whose header was taken before a core reset is ended by the
  fabric. One that keeps its state through the reset offers the data flit
  before ``core_rst_n`` rises and holds it until taken, and the router takes
  it in the first cycle after the reset and discards it without counting it.
  One whose ``req_valid`` is low through the reset has dropped the write,
  and its next flit is a header.
- Requests to a cube whose route is not valid are discarded and counted, with
  no response.

4 Clocks and resets
===================

The clocks that the block needs are listed below.

=================  ===========  =================================================
Clock              Frequency    Notes
=================  ===========  =================================================
``core_clk``       1.0667 GHz   from the chip PLL, pin at the middle of the
                                south edge
``rx_clk{k}``      1.0667 GHz   from each PHY, asynchronous to the rest
``cfg_clk``        100 MHz      from board management, asynchronous
``scan_clk``       100 MHz      from the test pins, used only with ``scan_mode``
=================  ===========  =================================================

Each reset pin is asynchronous, low active and released through the block's
own synchronizers, so it needs no timing at the chip level. The resets may be
released in any order. The sequence below starts the block from power-up.

1. Start ``core_clk``, ``cfg_clk`` and the four ``rx_clk`` with all resets
   low.
2. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles with every
   ``rx_clk`` running, each ``rx_rst_n{k}`` for 16 ``rx_clk{k}`` cycles and
   ``cfg_rst_n`` for 8 ``cfg_clk`` cycles.
3. Release the resets. Each link then starts on its own (section 5).

If an ``rx_clk`` is stopped during a core reset, that link must be given a
receive reset after its clock runs again and before it is used.

5 Link restart after a core reset
=================================

A core reset clears the tags, routes, link registers, link layers and receive
buffers. Every link then starts as in the Link protocol, section 4.2. The
transmitter sends the training pattern until its receiver is trained, then
NULL packets, and the link is up once a NULL packet has been taken with a
good CRC. A cube that sees the training pattern after its link was up
discards every request, response and token of that link and trains again, so
nothing from before the reset can answer a new request. A response that
still arrives with a tag index not in use is discarded and counted in
RESPONSE_ERRORS.

Until a link is up, a host port whose oldest request goes to it takes up to
eight flits and then holds ``req_ready`` low. While that request waits for a
tag of an empty pool, the port takes up to three. Only that port waits. The
top STATUS register shows which links are up (bits 3:0).

A link is started again by a write of RETRAIN. Because the cube then discards
all requests of that link, RETRAIN must only be written while the link has
no request outstanding. Otherwise the tags of those requests are never
released.

6 Register programming order
============================

The register port uses a four-phase handshake on ``cfg_clk``, and the map is
given in the Interface document, section 3. After the resets the block is
brought into use in this order:

1. Read ID and check 0x43520001.
2. For each link whose first cube has an input buffer other than 16 flits,
   write TOKEN_POOL with its size.
3. For each link that is to use fixed slips, write SLIP0 and SLIP1 and set
   SLIP_MANUAL in CTRL.
4. For each link changed in steps 2 or 3, write CTRL with RETRAIN set,
   keeping SLIP_MANUAL as required. No host traffic may be sent to that link
   before this.
5. Wait until the top STATUS shows every link up.
6. Write ROUTE for every cube ID whose link differs from the reset map, in
   which cube ID ``c`` goes to link ``c / 8``.
7. Clear STATUS bits 8 and 9 by writing ones, and start host traffic.

A route written during traffic applies to requests looked up after its
acknowledge, so requests of one host to one cube may then be reordered. The
error counters and the per-link CRC_ERRORS, SEQ_ERRORS and REPLAYS counters
stop at their largest value and are cleared only by a core reset.

7 Test
======

``scan_mode`` is static and selects ``scan_clk`` at every clock root. In the
shift mode ``scan_en`` shifts the 20 chains (``scan_in[19:0]`` to
``scan_out[19:0]``) and opens every clock gate, and the reset synchronizers
hold their outputs inactive. Constraints are delivered for both modes.

The shift constraints assume that the tester applies every input between
1 and 3 ns after each ``scan_clk`` edge at the pins and samples every output
within 3 ns before the next edge. A tester that changes inputs sooner must
be checked against the top's ``scan_clk`` insertion, which the inputs' first
flops are not padded for. The 132 tx launch flops of each partition are on
no chain, because a scan flop's uneven output edges would cost the
transmit window. The chains neither load nor observe them, so their faults,
those of their next-state gates and those of the merge cells (about 2.2% of
a partition's flops and their cones) must be covered by a functional pattern
that sends link traffic and checks it at the tx pins.

8 Hand-off views
================

The views below are built from the repository by ``make``.

=====================  ======================================================
View                   Contents
=====================  ======================================================
GDS                    the merged layout of the top and its partitions
LEF                    the block abstract, with pins, obstructions on M1 to
                       M7 and the power straps on M8 and M9
Liberty                the timing model at SS, TT and FF
netlist                the final Verilog netlist of both levels
SPEF                   the extracted parasitics
SDC                    the constraints of the ``func`` and ``shift`` modes
per-lane report        tx skew and rx setup and hold margin of all 128 lanes
                       at SS, TT and FF, from flat timing (doc/lane_report.rst)
=====================  ======================================================

The chip connects power to the block's M9 straps. The static drop inside the
block is held to 3% of VDD, so the chip's grid must deliver its own share
beyond that.

Figures that rest on the SRAM macros are estimates, because their Liberty is
typical-only. The transmit window is signed in flat timing and given in the
per-lane report. The Liberty model lumps the partition's clock path into
each output arc and cannot reproduce it, so the chip's timing must not re-time
the ``tx_data`` ports against ``tx_clk``. The views are written from
constraints without ``set_driving_cell``.

9 View files
============

``make views`` writes the views of both levels into ``build/views`` from
the final databases of the partition and the top, through the same stages
as ``make signoff``. A later stage can hand in its own databases as
``LINK_FINAL_ODB`` and ``TOP_FINAL_ODB``, and the GDS beside each is taken
with it. Each view is then read back once by the tool that uses it (section
9.7), and a view that does not read back fails the target.

9.1 Files
---------

The files below are written for each level, where ``NAME`` is
``cube_link`` or ``cube_router`` and ``C`` is SS, TT or FF.

=========================  ==================================================
File                       How it is written
=========================  ==================================================
``NAME.gds``               the GDS that the final stage merged; at the top
                           the SRAM cells are drawn in (section 9.6)
``NAME.lef``               the layout's abstract, with every used layer
                           blocked over the block, except M8 and M9 at the
                           top (section 9.2)
``NAME_C.lib``             the timing model of one corner, each in a session
                           with only that corner loaded (section 9.3)
``NAME.v``                 the gate netlist without fill, decap and tap
                           cells and without supply connections
``NAME.physical.v``        the gate netlist with every cell and the VDD and
                           VSS connections
``NAME_C.spef``            the extracted parasitics (section 9.4)
``cube_router_MODE.sdc``   the constraints of ``func`` and ``shift`` as the
                           timer read them (section 9.5)
=========================  ==================================================

9.2 Abstract
------------

Pins lie on the edges and layers of the Specification, section 2.2, with
the lanes and forwarded clocks in the PHY's order. Each link's
``rx_rst_n`` pin stands between ``rx_clk`` and rx lane 16 at both levels,
not west of rx lane 0 as section 2.2 lists it. The partition blocks M1 to M5 over its whole outline. The top blocks M1 to M7
over its outline of 493.776 by 164.72 um and leaves M8 and M9 to the chip,
apart from its power straps, as listed below.

=====  ==================================  =================================
Layer  Held by the top                     Free to the chip
=====  ==================================  =================================
M8     16 horizontal straps, 1.6 um wide,  84% of the layer, in channels of
       as obstructions                     17.4 um between strap pairs
M9     23 VDD and 23 VSS vertical straps,  85% of the layer, in channels of
       1.6 um wide, as the supply pins     17.4 um between strap pairs
=====  ==================================  =================================

The straps come in VDD and VSS pairs, 1.0 um apart, on a 21.6 um pitch. The
chip connects its supply to the M9 pins. A chip wire on M8 or M9 must keep
the layer's spacing to every strap, and the vias between the two layers lie
under the M9 straps.

9.3 Timing models
-----------------

Each model is written with one corner's cell libraries loaded and the
functional constraints read without ``set_driving_cell``, because a driver
is otherwise counted into every arc. The constraints are read after the
parasitics with the tree marked built and clocks propagated, so the port
budgets count from the tree's mean arrival. The top links its four
partitions by their own models of the same corner, and its SRAMs by their
typical views at every corner.

The models leave out the exceptions that end on ports, which are the tx
lanes' multicycle and false paths at both levels. As section 8 states, the
tx window is given by the per-lane report and not by the models.

9.4 Parasitics
--------------

Each level is extracted once with the flow's ASAP7 extraction rules, and
the three corners' files are copies of that extraction. ASAP7 has only this
one set of rules, so the slow corner's maximum and the fast corner's
minimum RC that sign-off reads are the same values. The models of section
9.3 are timed on exactly these files.

A driver whose net has no load, such as an adder's unused carry output,
has no wire and no parasitics. There are 472 such drivers in the partition
and 216 at the top, and every net with a load is annotated.

9.5 Constraints
---------------

Each mode's SDC is written by the timer after it has read the committed
constraints on the final top with all three corners and their parasitics
loaded. The procedures that those constraints source are then resolved: each
port budget names the clock pin of the register nearest the mean arrival
at every corner as its ``-reference_pin``. At the top, the ends of each
partition's chain 3 (``scan_in`` and ``scan_out`` 3, 7, 11 and 15) are
timed on ``rx_clkN``, whose registers all lie inside the partition, so
their budgets in the written file name no reference pin and count from
the clock's port. The specification's budget counts from those registers,
about 160 ps later at SS; the top's flow counts so
(``flow/scripts/top_chain_budgets.tcl``), and flat timing meets on it.
The written file sources nothing and holds the port drivers and loads of
the committed constraints.
Its first line names the constraints, the database and the commit that it
was written from.

The drivers are named by cell alone (``BUFx4_ASAP7_75t_R``), so the file
reads at any corner. Read in OpenSTA, the shift mode gives 132 warnings
that its bounds from the partitions' link outputs start at no timing
start point, as sign-off's own read of the committed shift constraints
does.

9.6 Layout
----------

The partition's GDS is its final stage's GDS. The top's final GDS holds the
partition and standard cells in full but the two SRAM cells empty, because
the kit ships no GDS for them. The view draws each SRAM cell from its LEF:
the outline on the die layer (235/0), the pin shapes on the metal's
drawing and pin purposes, and the pin names as labels. The obstructions are
left out, since as solid metal they would fail the chip's density rules. A
real memory's GDS must replace these cells at the chip. The view therefore
differs from the signed-off GDS only inside the two SRAM cells.

9.7 Read-back
-------------

The checks below run as part of ``make views``. ``make views-bad`` shows
each of them refusing a bad input from ``tests/cases``.

=====================  ===========  =========================================
View                   Reader       Held to
=====================  ===========  =========================================
LEF and Liberty        OpenROAD     pin sides, layers and tx and rx order;
                                    blocked and free layers; the same pins
                                    in both views; an arc at every pin but
                                    ``scan_mode``, ``scan_en``, ``scan_clk``
netlist and SPEF       OpenSTA      linked with no unresolved cell; every
                                    net with a load annotated, each corner
physical netlist       OpenROAD     linked on LEF and Liberty; cells without
                                    a Liberty view are fill, decap and tap
SDC                    OpenSTA      read on the top netlist at SS, TT and
                                    FF with no error or new warning, and
                                    sourcing nothing
GDS                    KLayout      top cell name, no empty cell, the
                                    partition and SRAM cells placed
=====================  ===========  =========================================

10 Measured figures
===================

The figures below are those of release 1.9, from run signoff-21 on the
layouts of that run (commit 027525f), measured flat on both netlists with
sign-off's parasitics unless sign-off is named. Timing carries 5% derates and the
specification's uncertainty. Figures near the SRAMs are estimates, since
their views are typical only.

==================================  ===========================================  ==================
Figure                              Value                                        Source
==================================  ===========================================  ==================
core_clk insertion, both levels     418.7 ps at SS, against 595 ps               make check-clocks
core_clk sink spread, no derates    63.2 ps at SS                                make check-clocks
rx_clk insertion and spread         151.1 ps and 6.3 ps at SS                    make check-clocks
core_clk register skew, derates     92.4 ps setup, 90.1 ps hold at SS, with      make check-clocks
                                    the reconvergence credit, against 100 ps
tx window, top pins, 128 lanes      -6.2 ps setup, -17.0 ps hold at SS;          make lane-report
                                    -1.1 and -2.4 ps at TT; met at FF by
                                    +0.3 ps setup and +2.3 ps hold
rx window, top pins, 128 lanes      met by 145.8 ps setup and 94.6 ps hold at    make lane-report
                                    SS, 170.8 and 126.3 ps at FF
shift-mode hold, flat               +5.8 ps at SS (scan_out[3]), +14.6 ps at     make check-flat
                                    TT, +6.2 ps at FF
static IR drop at the top           1.28% of VDD with each SRAM's full-rate      sign-off ir
                                    basis, against the top's 2% share
static IR drop in a partition       0.35% of VDD, against its 1% share           sign-off ir
==================================  ===========================================  ==================

The host ports carry 420 ps of input delay and 375 ps of output delay in
``func`` against the mean arrival of ``core_clk`` (section 3). In ``shift``
the tester drives every input between 1 and 3 ns after each ``scan_clk``
edge and samples every output within 3 ns before the next (section 7).

11 Known misses
===============

The transmit window misses at SS and TT and meets at FF, as listed above
and per lane in ``doc/lane_report.rst``. The chip must budget the tx skew
from that report, not from the Liberty models, and the block is not signed
off on it. The placed cell count (130,565) is 26.8% over the estimate of about 103,000.
Flat timing meets in functional mode in every group but the tx window's.
The open items with their causes are kept in ``signoff/pending`` of the
repository.
