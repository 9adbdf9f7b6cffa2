=============================================================================
cube_router 05: own core_clk trunk, register landing, global route
=============================================================================

1 Cause and fix
===============

The placed top was rebuilt on the partition's routed views (118.8 x
58.32 um). The plan gave the same outline (480.8 x 160.4 um, band
97.76 um).

The ``reg_rdata`` path into ``u_register_port.rdata_hold`` starts at the end
of a partition's own tree (414 ps at SS), crosses up to the whole die on a
chain of ten buffers, and then passes seven levels of read mux and poll
logic. It missed by 10 ps with ideal clocks::

  414.77  188.42 v u_link3/reg_ack (cube_link)
   ...    506.41 v load_slew14961/Y (BUFx3_ASAP7_75t_L)
   ...    887.65 v u_register_port.rdata_hold[28]$_DFFE_PP_/D
           -9.95   slack (VIOLATED)

``register_port.sv`` now registers ``reg_ack`` and ``reg_rdata`` on arrival
(``link_ack``, ``link_rdata``) and uses only those, so a link access takes
one ``core_clk`` cycle more. No port changes. The path no longer shows up
among the placed core_clk paths (worst register path +20.0 ps).

The core_clk tree is now built by ``top_cts_setup.tcl``. The root
multiplexer goes back to the clock pin. Two trunks of BUFx16f (one behind
the multiplexer and one for the partitions' pins, which have their own
multiplexers) run to the middle of the band and then east and west. The
top's registers are cut by x into four groups of 1,433 or 1,434, each on a
tap at its centroid, and the tree builder is run on the four tap nets and
``cfg_clk_root`` only. Each partition pin gets a buffer just below it.
``top_cts_repair.tcl`` then adds BUFx4 delay cells ahead of each tap and
branch, so the branches meet the latest one and the taps meet
``TOP_LEAF_OFFSET`` (220 ps) after it. It also hangs the twelve macro clock
gates on the tree net whose arrival plus the gate's delay (84 to 106 ps) is
nearest that target.

2 Before and after
==================

The figures below are from a session with the slow corner alone, with
derates, and include the partitions' clock tree paths from their views.

=================================  ==========  ==========  ==========
Figure                             Run 04      Trunk, CTS  Trunk, GRT
=================================  ==========  ==========  ==========
insertion, earliest (ps)           207         365         366
insertion, latest (ps)             448         471         513
skew, all sinks, rise (ps)         241         106         147
skew, all sinks, fall (ps)         250         113         150
top registers, late (ps)           --          420-464     --
partition pins, late (ps)          --          201-217     193-209
macro pins, late (ps)              --          433-471     475-514
hold buffers                       551         1,271       3,972
cells (without taps)               38,245      38,245      49,183
utilization                        --          53.6%       54.8%
=================================  ==========  ==========  ==========

The cfg_clk tree has 152 registers, 237 to 274 ps, skew 37 ps.

3 Global route
==============

Global route ended with 69 tracks of overflow on 69 edges (M4 36, M6 21,
M2 12). Its repair_design added 8,237 buffers on 7,175 nets, most for the
router's rule on nets over blocks (RSZ-9972, 6,619 nets over the
partitions), which is also what moved the trunk's arrivals and the skew.
Setup WNS -739 ps (TNS -23,677 ps) and hold -82.6 ps (TNS -10,291 ps)::

  core_clk  u_link2 (rx_clk2) -> scan_out[11]                -720.26
  tx_clk0   u_link0 (core_clk fall) -> tx_data0[5]            -84.95
  rx_clk0   rx_data0[10] -> u_link0                          +124.51

4 Left open
===========

Detailed route, fill and the GDS were not started, because global route
overflowed and the skew is over 100 ps. Next is to turn off the
over-block buffering of the global-route repair and hold the tap nets. The
skew at the tree is set by the top's registers alone (early 365 ps against
late 464 ps), so the four tap trees must meet more tightly. The macro gates
sit on the weak delay cells and slow them. The chain ends against rx_clk,
the tx window (``constraints/cube_router_func.sdc`` is being changed
elsewhere) and shift-mode timing were not judged, and sign-off was not run.
