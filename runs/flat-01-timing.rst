=============================================================================
flat 01: both levels timed as one netlist
=============================================================================

1 What was run
==============

The top's whole sign-off run at commit 394bb0a and the partition's whole
sign-off run (cube_link-06-rebuild) gave the inputs: each level's
``layout/final.v`` and its ``parasitics/SS.spef`` and ``FF.spef``. The two
netlists were linked as one design in OpenSTA, the top's SPEF was read
once and the partition's once for each of ``u_link0`` to ``u_link3`` with
``read_spef -path``. Each corner ran in a session of its own, with
propagated clocks, on-chip variation, the 5% derates and the 28/10 ps
uncertainty of ``constraints/cube_router_func.sdc``. The scripts are those
of commit 63c8317, run by the targets below.

=======================  =============================  ============================
Target                   Script                         Reports
=======================  =============================  ============================
``check-flat``           ``scripts/flat_timing.tcl``    ``flat_SS.rpt``, ``_FF``
``check-lanes-top``      ``scripts/lane_report.tcl``    ``lanes_top_SS.rpt``, ``_FF``
``check-clocks``         ``scripts/clock_tree.tcl``     ``clocks_SS.rpt``, ``_FF``
=======================  =============================  ============================

The linked design holds 144,109 cells (39,825 at the top and 26,071 in each
partition). Every driver that the parasitics leave out drives no load (the
unused carry outputs, tie cells and macro read bits, 2,256 in all).

2 Partition crossings
=====================

The first flat session read ``cube_router_func.sdc`` alone. The
partitions' FIFO and deskew crossings then met no exception, because the
top's constraints had only ever seen the partitions' timing views. core_clk
showed -499.9 ps setup and -163.7 ps hold, and the receive reset
synchronizers -211.7 ps removal::

  Startpoint: u_link3/u_rx_fifo.entry[2][14]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by rx_clk3)
  Endpoint: u_link3/u_rx_link.stage2_tail_crc[10]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
         -499.9   slack (VIOLATED)

``constraints/cube_router_flat.sdc`` restates the partition's own bound on
these paths for each link (one rx_clk period, no hold check), and flat
timing reads it after the functional constraints. The worst of these
paths, the same one in ``u_link1``, now has +262.2 ps in the path delay
group at SS. OpenSTA still warns that core_clk
and each rx_clk have no common period, which is expected of asynchronous
clocks.

3 Flat timing
=============

Only the transmit window fails, in all 128 lanes at SS and in setup at FF.
The worst slack of each path group is listed below, in ps.

==============  ===========  ===========  ===========  ===========  ==========
Group           Setup, SS    Hold, SS     Setup, FF    Hold, FF     Endpoints
==============  ===========  ===========  ===========  ===========  ==========
core_clk        +23.1        +25.6        +219.8       +7.7         47,926
rx_clk0 to 3    +118.2       +39.1        +161.3       +12.6        2,977 each
tx_clk0 to 3    -22.8        -15.7        -9.8         +1.7         32 each
cfg_clk         +4,178       +44.9        +4,555       +11.8        302
path delay      +262.2       --           +596.2       --           1,883
==============  ===========  ===========  ===========  ===========  ==========

The worst core_clk setup path at SS lies inside the top and is the one its
own sign-off found (``u_response_path1.stage_link[1]`` to
``u_tag_allocator.free[466]``, +23.1 ps). The worst core_clk hold paths lie
on the scan joins of the transmit launch flops inside a partition. Apart
from the transmit lanes, the tightest paths through a partition pin are
listed below, in ps.

==============  ======  ================================================
Check           Slack   Path
==============  ======  ================================================
setup, SS       +80.2   register bus into ``u_link3``
setup, FF       +161.3  receive lane ``rx_data0[11]`` to its capture flop
hold, SS        +100.1  ``u_link2`` response read into the top's queue
hold, FF        +13.9   ``link_reset[1]`` into ``u_link1``
==============  ======  ================================================

4 Lanes
=======

The per-lane report gives the same worst lanes as flat timing. The figures
below are the worst of the 32 lanes of each link, which agree to 0.1 ps
across the four links.

=========================================  =========  =========
Figure                                     SS         FF
=========================================  =========  =========
tx setup slack (ps)                        -22.8      -9.8
tx hold slack (ps)                         -15.7      +1.7
tx lanes failing                           128        128
data minus tx_clk, latest (ps)             +29.8      +16.8
data minus tx_clk, earliest (ps)           -40.7      -23.3
rx setup margin (ps)                       +118.2     +161.3
rx hold margin (ps)                        +105.5     +128.8
=========================================  =========  =========

The worst lanes at SS are::

  lane               rise_late rise_early fall_late fall_early     setup      hold
  tx_data0[8]             13.1     -24.3      19.3     -40.7     -12.3     -15.7
  tx_data0[31]            29.8     -26.5      21.5     -32.1     -22.8      -7.1

The window is the partition's own. Its sign-off gave -22.8 and -15.7 ps at
SS and -9.8 and +1.7 ps at FF, the same lanes and figures. The top's own
sign-off, with each partition as a lumped view derated by 10%, gave -89.1
and -83.8 ps at SS, so the lumped arcs, not the top's wiring, made its
larger miss.

5 Clock trees
=============

Insertion runs from the clock's port to the clock pin of every flop and
memory macro, on the propagated tree with the SPEF read, on the edge each
sink acts on. It is the late arrival with the derates removed, so it is
the tree's own delay. Both trees meet their limits at both corners.

==========================  ============  ============  ==========
Figure                      SS            FF            Limit
==========================  ============  ============  ==========
core_clk sinks              23,602        23,602        --
core_clk earliest (ps)      355.4         196.4         --
core_clk latest (ps)        422.1         263.8         595
core_clk skew (ps)          66.7          67.4          100
core_clk, derated (ps)      123.4         98.8          --
rx_clk sinks, each link     1,495         1,495         --
rx_clk earliest (ps)        143.2         81.2          --
rx_clk latest (ps)          148.5         86.3          350
rx_clk skew (ps)            5.3           5.0           80
==========================  ============  ============  ==========

The core_clk sinks are the top's 5,734 flops, its 12 macro clock pins and
4,464 flops in each partition. The latest are the falling-edge launch
flops of lane 0 in each partition (422.1 ps in ``u_link0`` at SS) and the
earliest the top's response output registers (355.4 ps). At SS the top's
flops spread over 36.7 ps, the macro pins over 49.4 ps and each partition
over 26.5 to 27.6 ps, with the partitions 28 to 67 ps after the top's
earliest flop. The four rx_clk trees agree to 0.1 ps.

The derated row is the late arrival of the latest sink less the early
arrival of the earliest, with the constraints' derates. Runs 05 and 06 of
the top gave their skew from sessions with derates (106 to 150 ps). On
this measure SS gives 123.4 ps, over the limit, and the check does not
judge it.

6 Bad inputs
============

Each check was seen to fail on an input of ``tests/cases/``, as listed
below.

=========================  ===========================  ==================================
Target                     Input                        Failure
=========================  ===========================  ==================================
``check-flat-bad``         ``lane_late_tx_top``         tx_clk0 and tx_clk1 setup -32.6 ps
``check-lanes-top-bad``    ``lane_late_tx_top``         ``tx_data0[1]``, ``tx_data1[1]``
``check-clocks-bad``       ``clock_late_leaf``          core_clk skew 275.7 ps
=========================  ===========================  ==================================

``check-flat`` with the SPEF of ``u_link3`` left out of ``FLAT_SPEF``
stopped before the constraints, at ``u_link3/_20184_/Y``, the first loaded
net without parasitics. A missing netlist ends the session with an error.

7 Run time
==========

The run times on two threads, both corners, are listed below. Earlier runs
of the same targets took up to 8 min 23 s, 12 min 10 s and 6 min 39 s on a
busier machine.

=========================  ============
Target                     Time
=========================  ============
``check-flat``             6 min 32 s
``check-lanes-top``        9 min 52 s
``check-clocks``           5 min 42 s
each ``-bad`` target       6 to 13 s
=========================  ============

8 Not checked
=============

Shift mode and the TT corner were not timed flat. The SS and FF SPEF of
each level are the same file byte for byte, so the corners differ in their
libraries alone. The SRAM figures rest on their typical-only views. The
cfg_clk tree and unconstrained endpoints were not judged. The partitions'
10% derate in ``cube_router_func.sdc`` falls on hierarchical instances in
the flat netlist and has no effect there, which the transmit slack, equal
to the partition's own, bears out. Every cell therefore carries the 5%
that the specification gives for flat timing.
