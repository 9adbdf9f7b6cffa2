=============================================================================
cube_router 11: macro clocks ahead of the registers
=============================================================================

1 What was run
==============

The top was rebuilt from its clock tree with the change below (commit
9a4b92e), in a work folder seeded with the stages of run signoff-04, and
timed flat at SS and FF by ``make check-clocks`` and at SS, TT and FF in
both modes by ``make check-flat``. The same commit was then built and
judged from a clean checkout in run signoff-05, whose figures are given
here.

2 Cause and fix
===============

In run signoff-04 the derated core_clk skew missed at SS by 14.6 ps for
setup and 14.8 ps for hold, on pairs between the fourth retry buffer's SRAM
and the partition beside it. The top alone at SS put the retry buffers'
clock pins at the late arrivals below::

  u_retry_buffer0.u_macro    466.7 ps
  u_retry_buffer1.u_macro    421.9 ps
  u_retry_buffer2.u_macro    418.4 ps
  u_retry_buffer3.u_macro    470.2 ps

``top_cts_repair.tcl`` hangs each macro clock gate on the tree net whose
arrival, with the gate and its feed, comes nearest the registers' mean. At
the tree stage every gate landed within 10 ps of that target, with the
placement's estimate of the wires, a target of 432.3 ps. Routed, without
derates, the top's registers arrived between 375.3 and 411.8 ps, well ahead
of it, while the two outer retry buffers, whose feeds run furthest, came
12 to 16 ps after it. Their SRAMs became the latest sinks of the tree.

Each macro clock now aims 25 ps ahead of the registers' mean
(``TOP_MACRO_OFFSET`` in the top's ``config.mk``). The tree builder's
registers and the partitions' branches are balanced as before.

3 Results
=========

The figures of runs signoff-04 and signoff-05 are listed below, in ps. The
tx window, sign-off's other figures and the partition are unchanged.

===================================  ================  ================
Figure                               signoff-04        signoff-05
===================================  ================  ================
core_clk register skew, setup, SS    114.6             96.7
core_clk register skew, hold, SS     114.8             96.9
core_clk register skew, FF           73.4 / 78.6       67.2 / 70.0
core_clk sink spread, SS nominal     72.5              81.6
core_clk insertion, SS               447.8             448.3
core paths flat, setup / hold, SS    +21.6 / +26.1     +25.0 / +26.1
core paths flat, hold, FF            +8.3              +8.3
shift hold flat, SS / FF             +16.1 / -0.0      +19.5 / -1.0
top shift hold, sign-off, FF         +12.5             +12.5
static IR drop, top                  1.18%             1.17%
placed cells, both levels            141,862           141,753
own checks passed                    11 of 15          12 of 15
===================================  ================  ================

The worst pairs still join the fourth retry buffer's SRAM and the
partition ``u_link3`` (96.7 ps for setup, 96.9 ps for hold), so 3 ps remain
to the limit. The latest sink is now a tag macro's read clock
(``u_tag_table1.u_macro/rclk``, 448.3 ps), which raised the nominal spread
to 81.6 ps, within its 100 ps.

The flat shift-mode hold of ``scan_out[1]`` at FF moved from -0.0 to
-1.0 ps, a path from a partition register to the top's scan output that
sign-off's top run sees only through the partition's view (+12.5 ps
there). It stays under ``flat_timing`` in ``signoff/pending``.

4 Not checked
=============

TT was not run by the clock check. Only one offset was tried, and no
macro was given an offset of its own.
