=============================================================================
Flat 04: register skew without the uncertainty
=============================================================================

1 What was run
==============

The check was first seen to decompose one path of the partition by hand,
on sign-off's SS parasitics, and then to fail on its bad case
(``make check-clocks-bad``). The corrected ``make check-clocks`` then ran
at SS and FF within the release run signoff-04, on the layouts of runs
cube_link-09 and cube_router-10 built from a clean checkout of commit
b672cad. A first run in the work checkout's build folder gave 99.1 ps for
setup and 95.2 ps for hold at SS, but its exports held the earlier top
layout of run flat-02, whose latest macro clock came at 432.1 ps, so those
figures do not stand for the release.

2 Cause and fix
===============

Run flat-03 judged the worst register pair of each clock by the timer's
clock skew of each path end. That figure is not the skew. On the path from
``u_tx_launch.fall_bits[23]`` to ``lane[23].u_lane_merge.u_fall_comp`` in
the partition alone at SS it reads 46.1 ps for setup, where the launch
clock arrives at 231.6 ps, the capture clock at 198.2 ps and the credit is
15.3 ps::

  clock skew  46.1 = 231.6 - 198.2 + 28.0 (uncertainty) - 15.3 (credit)

The hold end of the half-cycle pair ``u_rise_comp`` to ``u_fall_comp`` reads
-97.2 ps, with the launch at 192.7 ps, the capture at 241.7 ps and 38.2 ps
of credit::

  clock skew  -97.2 = 192.7 - 241.7 - 38.2 (credit) - 10.0 (uncertainty)

The figure therefore carries the uncertainty, and for hold it counts the
credit against the pair. The 150.2 ps of run flat-03 was such a pair, whose
capture clock comes 80.2 ps after its launch with derates, less 60.0 ps of
credit, which is 20.2 ps of skew.

``scripts/clock_tree.tcl`` now takes the launch pin's own arrival,
recovers the credit from the timer's figure, and judges each end by the
skew that works against its check, without the uncertainty: the late
launch less the early capture for setup, and the late capture less the
early launch for hold, each less the credit. A credit recovered below zero
fails the check. On its bad case the check still fails, and its hold pair
reads 289.1 ps from the path ends, the same figure that the lines of
``report_clock_skew`` give::

  clock_tree: core_clk hold register skew 289.1 ps with derates over 100 ps

3 Results
=========

The worst register pairs are listed below, in ps, from run signoff-04,
against 100 ps for core_clk and 80 ps for rx_clk.

==========  ======  ================  ================  ======================================
Clock       Check   flat-03           signoff-04        Worst pair (signoff-04)
==========  ======  ================  ================  ======================================
core_clk    setup   142.6 SS          114.6 SS          SRAM ``u_retry_buffer3.u_macro`` to
                                                        ``u_link3/u_tx_link.hold_flit[6]``
core_clk    setup   101.4 FF          73.4 FF           partition register to the crossbar
core_clk    hold    150.2 SS          114.8 SS          ``u_link3/u_tx_link.rb_addr[5]`` to the
                                                        same SRAM's address pin
core_clk    hold    98.5 FF           78.6 FF           crossbar to a partition register
rx_clk      setup   51.2 SS           23.2 SS           read-pointer synchronizer to a FIFO
                                                        entry
rx_clk      hold    69.5 SS           24.5 SS           deskew slip to the deskew history
==========  ======  ================  ================  ======================================

core_clk still misses at SS by 14.6 and 14.8 ps, both on the SRAM of the
fourth retry buffer, whose clock pin is the latest sink of the tree at
447.8 ps against 379.3 ps for the earliest macro. On the earlier layout,
with that pin at 432.1 ps, the same check read 99.1 ps. FF meets. The tree was
not changed in this run.

4 Not checked
=============

TT was not run, as before. The miss was then fixed in the tree, by aiming
the macro clocks ahead of the registers (run cube_router-11).
