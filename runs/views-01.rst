=============================================================================
Views 01: hand-off views of both levels from a clean clone
=============================================================================

1 What was run
==============

``make THREADS=3 views`` was run once in a fresh clone of the ``views``
branch at commit b8719bf, with a new empty build folder, an empty ``HOME``
and ``FLOW_HOME`` unset, so the installed flow was taken by default. It
built both levels from the RTL and wrote and read back every view.
``make views-bad`` was run in the same clone afterwards.

The whole target took 7 min 18 s of wall time at 3 threads, as below.

===================================  =========
Step                                 Time
===================================  =========
synthesis, partition to its views    2 min 9 s
top, floorplan to merged GDS         2 min 15 s
views of both levels                 37 s
read-back of every view              2 min 17 s
===================================  =========

2 Views
=======

The files below were written into ``build/views``. Each SDC starts with a
line that names its source, as the func mode's does below.

::

  # cube_router func mode, written by the timer from constraints/cube_router_func.sdc on build/flow/cube_router/final.odb at commit b8719bf

============================  ==========  ==========================================
File                          Size (MB)   Contents
============================  ==========  ==========================================
``cube_link.gds``             34.6        271 cells
``cube_router.gds``           107.0       316 cells, partitions and SRAMs drawn
``cube_link.lef``             0.1         681 signal pins, M1 to M5 blocked
``cube_router.lef``           0.1         914 signal pins, M1 to M7 blocked,
                                          16 M8 straps, M9 as supply pins
``cube_link_C.lib``           1.9 each    SS, TT and FF
``cube_router_C.lib``         2.7 each    SS, TT and FF
``cube_link.v``               3.2         26,215 instances
``cube_link.physical.v``      5.8         53,189 instances
``cube_router.v``             5.6         49,688 instances
``cube_router.physical.v``    16.6        194,493 instances
``cube_link_C.spef``          31.9 each   one extraction, three copies
``cube_router_C.spef``        71.5 each   one extraction, three copies
``cube_router_func.sdc``      0.5         10 clocks, 2,302 port delays
``cube_router_shift.sdc``     0.4         1 clock, 1,798 port delays
============================  ==========  ==========================================

3 Read-back
===========

All 22 read-backs passed. The lines below are from
``build/views/readback.txt``, one of each kind, with the path cut short.

::

  pass pin_sides: 914 signal pins on their edges and layers
  pass lane_order: 264 lane and clock pins in PHY order
  pass obstructions: M1 to M7 blocked, M8 16 straps, M9 free
  pass liberty_pins: 914 pins, the same as the LEF's
  pass liberty_arcs: every pin but 3 held test inputs has arcs: width 6, period 2, ... hold 592, setup 592, {Reg Clk to Q} 1154
  pass link: 49688 instances of 157 cells, 914 ports, 52267 nets
  pass spef: every net with a load annotated, 216 drivers without a load left bare
  pass link: 194493 instances, 144805 of them fill, decap and tap cells of 22 kinds
  pass supplies: every instance on VDD
  note supplies: 4 fakeram_256x128 without VDD, which its Liberty view lacks
  pass sdc: 10 clocks (cfg_clk core_clk rx_clk0 ... tx_clk3), 2302 port delays
  note sdc: 132 warnings 1554, as the source constraints give
  pass top: cube_router, 316 cells, 107.0 MB
  pass cells: no empty cell
  pass fakeram_256x128: 4 placed, 1242 shapes and 0 instances of its own
  check_view_gds: build/views/cube_router.gds read back

``make views-bad`` refused all seven cases, each with its expected miss::

  FAIL pin_sides: rx_clk on the south edge, not north
  FAIL liberty: build/checks/views_bad/truncated.lib does not read: STA-0164
  FAIL link: 1 instances without a Liberty cell (u_second)
  FAIL link: ORD-2013
  FAIL spef: 1 driven nets without parasitics (u_first/Y)
  FAIL sdc: the file sources another file
  FAIL gds: 1 empty cells (fakeram_256x128)

4 Causes and fixes
==================

The top's merged GDS holds the two SRAM cells empty, because the kit ships
no GDS for them, and the GDS read-back refused it::

  FAIL gds: 2 empty cells (fakeram_256x128, fakeregfile_128x64)

The view now draws each SRAM cell from its LEF (outline, pin metal and
labels). The signed-off ``final.gds`` is unchanged.

The SDC written by the timer named the SS library in every
``set_driving_cell``, and OpenSTA stopped reading it at FF::

  Error 115: cube_router_func.sdc line 3091, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The library option is now taken out of those lines, and both modes read at
all three corners.

The first version extracted each level without the cell libraries loaded.
Its SS model of the partition had the core_clk tree 6.3 ps earlier than the
flow's own view, which is written from the same database. The layout
session now reads the SS libraries before it extracts, and the three
corners' models equal the flow's views but for rounding in the last digit.

Extracting once for each corner gave SPEF that differed in the fifth digit
between sessions, from the threaded extraction. Each level is now extracted
once and the three corners' files are copies.

The table below compares the first and last versions.

=================================  ==============================  ==========================
Item                               Before                          After
=================================  ==============================  ==========================
SRAM cells in the top's GDS        2 empty                         drawn, 1,242 and 809 shapes
func and shift SDC at FF           Error 115, read stopped         read, no error
partition core_clk tree, SS model  220.5 to 252.1 ps               226.8 to 258.4 ps, as the
                                                                   flow's view
SPEF of SS and FF                  34 lines differ (partition)     identical
=================================  ==============================  ==========================

5 Not done or not checked
=========================

No chip-level DRC or LVS was run on the views. The flow's ``make lvs``
fails as installed, and no CDL netlist was written. The drawn SRAM cells
were checked only for their shapes in KLayout. The SDC of the partition,
power models and a DEF view were not written.

The SDC's reference pins are chosen with all three corners loaded, while
sign-off chooses them one corner at a time, so a timer that reads the
written SDC can differ slightly from sign-off at a port budget. This was
not measured. Timing from the top's Liberty models was not compared with
flat timing, and the models leave out the tx lanes' exceptions, as the
integration notes state.

The LEF check holds the lanes and forwarded clocks to the PHY's order. It
does not hold ``rx_rst_n``, which stands after ``rx_clk`` at both levels,
where the Specification, section 2.2, lists it first. The target was run
without ``-j`` only, since the top's floorplan reads the partition's
abstract without a make dependency on it.
