=============================================================================
Sign-off 18: the mended RTL, first build
=============================================================================

1 What was run
==============

A clean clone of commit eef935a ran ``make THREADS=4 ECO_SIGNOFF_CORES=4
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` with sign-off 1.6d. The
commit carries the five RTL mends and the tests of record bench-06, and
both levels were built anew from synthesis. ``make signoff`` took 91
minutes. Its last line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 15 of 19 passed (failed: check-lanes lane-report check-flat check-clocks)

A first run of commit baa306c was stopped when the partition's sign-off had
begun, because run slips was strengthened (commit eef935a). Its layouts
equal this run's, and so do those of a layout-only build of commit d577359,
whose partition and top were judged by sign-off's slack, electrical,
crossings, rtl and structure checks. Views were not written in this run.

2 Results
=========

Both whole runs ended SIGNOFF OPEN on the items of ``signoff/pending``,
the partition with 25 checks passed and the top with 26, as in release
1.7. The bench passed all eleven runs, at both levels and in gate-level
simulation, and the draws caught 29 of 30 and 19 of 20 in the partition
and 27 of 30 and 17 of 20 in the top. The own check of the clock trees
failed, which it had not before.

=================================  ========================  ========================
Figure                             release 1.7 (signoff-17)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -3.1 / -14.1 ps           -2.8 / -13.3 ps
partition tx, TT                   met (+0.7) / -1.2 ps      -0.3 / -1.1 ps
partition tx, FF                   met (+2.0 / +3.9 ps)      met (+0.2 / +3.2 ps)
top tx via views, SS               -75.1 / -91.1 ps          -73.4 / -86.5 ps
top tx flat, SS                    -6.9 / -17.4 ps           -6.6 / -16.6 ps
top tx flat, TT                    -1.6 / -2.7 ps            -1.9 / -1.9 ps
top tx flat, FF                    met (+0.7 / +2.7 ps)      -0.8 / +2.2 ps
core paths flat, SS (setup/hold)   +45.5 / +23.4 ps          +36.0 / +26.5 ps
core_clk insertion, SS             429.9 ps                  446.2 ps
core_clk sink spread, SS           62.7 ps                   73.3 ps
core_clk register skew, derated    97.4 / 88.8 ps            108.1 / 108.0 ps
at SS, setup / hold (limit 100)
placed cells, both levels          128,748 (125.0%)          130,241 (126.4%)
hold buffers on the top's SRAM     133                       577
pins
=================================  ========================  ========================

3 Cause of the clock miss
=========================

The worst pairs of the clock check join ``u_retry_buffer2``'s SRAM and
``u_link2``'s ``tx_link``::

  clock_tree: core_clk setup register skew 108.1 ps with derates over 100 ps, u_retry_buffer2.u_macro/clk to u_link2/u_tx_link.hold_flit[99]$_DFFE_PP_/D
  clock_tree: core_clk hold register skew 108.0 ps with derates over 100 ps, u_link2/u_tx_link.rb_addr[6]$_DFF_P_/CLK to u_retry_buffer2.u_macro/addr_in[6]

That SRAM's clock arrived at 446.2 ps, 29 ps after the latest register.
The top's global-route stage moves each macro gate's feed buffer to the
tree net whose arrival, plus the feed's and gate's delay read where the
feed stands, is nearest the registers' mean, and places the feed at that
net's driver. For ``u_retry_buffer2`` it chose ``core_clk_tap3_clk``,
50 um east of the gate, predicting 14.7 ps off the mean. The move added
that wire to the feed's load, which the prediction had not read, and the
SRAM came out 53.3 ps off. In release 1.7 the same feed stayed on column
2's tap, beside its gate. The top's hold repair then found 353 endpoints
short at global route and put in 701 buffers. The census counts 577
hold buffers on the top's SRAM pins, against 133 in release 1.7.

4 Fix
=====

``flow/scripts/top_grt_setup.tcl`` now times every feed move again on a
new global route and takes back each move that left its macro further from
the registers' mean than before. Run signoff-19 judges it.
