=============================================================================
Flat 04: register skew without the uncertainty
=============================================================================

1 What was run
==============

``make check-clocks`` was run at SS and FF on sign-off's exports of the
layouts of runs cube_link-09 and cube_router-10, in the work checkout's
build folder, with the corrected check below. The same layouts gave the
figures of run flat-03. The check was first seen to decompose one path of
the partition by hand, on sign-off's SS parasitics, and then to fail on its
bad case (``make check-clocks-bad``).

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

The worst register pairs of core_clk are listed below, in ps, against
100 ps. Both corners now pass, and rx_clk stays within its 80 ps.

==========  ======  ================  ================  ======================================
Clock       Check   flat-03           flat-04           Worst pair (flat-04)
==========  ======  ================  ================  ======================================
core_clk    setup   142.6 SS          99.1 SS           SRAM ``u_retry_buffer3.u_macro`` to a
                                                        register of ``u_link3/u_tx_link`` (SS)
core_clk    setup   101.4 FF          69.6 FF           partition register to the crossbar
core_clk    hold    150.2 SS          95.2 SS           ``u_link3/u_tx_link.rb_addr[2]`` to the
                                                        SRAM's address pin (SS)
core_clk    hold    98.5 FF           77.1 FF           crossbar to a partition register
rx_clk      setup   51.2 SS           19.4 SS           capture flop to deskew history
rx_clk      hold    69.5 SS           17.4 SS           deskew slip to a FIFO entry
==========  ======  ================  ================  ======================================

The setup figure at SS leaves 0.9 ps to the limit, between the retry
buffer's macro clock and the partition that reads it. The tree was not
changed.

4 Not checked
=============

The figures are not from the release run. TT was not run, as before.
