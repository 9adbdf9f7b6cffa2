=============================================================================
Sign-off 11: release 1.3
=============================================================================

1 What was run
==============

A clean clone of commit 15433dc ran ``make THREADS=8 ECO_SIGNOFF_CORES=6
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` and then ``make THREADS=8
views``, with sign-off 1.6d and nothing else on the machine. Against run
signoff-10 the commit moves the top's input port buffers that lay more than
150 um from their pins back beside them (27 of them) and doubles the top's
sign-off time-outs. Its last line::

  make signoff: SIGNOFF OPEN cube_link; SIGNOFF OPEN cube_router; own checks 15 of 19 passed (failed: check-census check-lanes lane-report check-flat)

Every view was written and read back. ``check-census`` failed on two cells
that it had no class for, the partition's new test port buffers; with them
classed as port buffers (commit after this run's), ``make check-census``
on this run's layouts passes, so the own checks stand at 16 of 19 as in
release 1.2.

2 Results
=========

Both whole runs ended SIGNOFF OPEN, on the items of ``signoff/pending``
alone: the partition with 25 checks passed and only its tx window open, the
top with 26 passed and only its view-based tx rows and ``levels`` open. The
top's shift-mode timing audit took 70 minutes of the 120 now allowed.

=================================  ========================  ========================
Figure                             release 1.2 (signoff-08)  this run
=================================  ========================  ========================
partition tx, SS (setup / hold)    -6.3 / -16.1 ps           -5.0 / -13.4 ps
partition tx, TT                   -2.1 / -3.2 ps            -0.6 / -2.1 ps
partition tx, FF                   -1.2 ps / met             met (+0.3 / +2.0 ps)
top tx via views, SS               -70.7 / -89.9 ps          -77.6 / -89.5 ps
top tx flat, SS                    -6.8 / -22.7 ps           -9.1 / -16.8 ps
top tx flat, TT                    -1.6 / -6.2 ps            -2.3 / -2.7 ps
top tx flat, FF                    -0.8 / -1.2 ps            -0.7 / +1.1 ps
rx window flat, SS                 +119.1 / +109.8 ps        +124.8 / +102.6 ps
core paths flat, SS (setup/hold)   +26.2 / --                +48.0 / +25.5 ps
core paths flat, FF hold           +8.2 ps                   +8.2 ps
flat shift-mode hold               +1.2 ps (FF)              -11.7 ps (SS)
core_clk insertion, SS             419.6 ps                  424.0 ps
core_clk sink spread, SS           39.9 ps                   63.2 ps
core_clk register skew, derated    86.1 / 86.2 ps            92.7 / 92.5 ps
static IR drop, top                1.10%                     1.57%
static IR drop, partition          0.20%                     0.27%
power, whole block (TT workload)   82.2 mW                   81.2 mW
placed cells, both levels          134,738 (130.8%)          131,298 (127.5%)
=================================  ========================  ========================

The three failures of run signoff-09 are gone: no partition pin breaks the
slew limit (the worst pin at SS is 0.270 ns against 0.32), every
gate-level run passes from its three random starts and from all ones, and
the slew at the scan_in buffers that failed run signoff-10 is met.

The census by class (``make check-census``, rerun as said above):

==========================  =========  ===========  ===========
Class                       cube_link  cube_router  both levels
==========================  =========  ===========  ===========
synthesized logic           19,804     25,191       104,407
scan                        229        742          1,658
clock tree                  264        336          1,392
hold buffers                975        2,283        6,183
repair and slew buffers     1,023      9,596        13,688
lane and port buffers       647        910          3,498
ties                        11         428          472
placed cells                22,953     39,486       131,298
==========================  =========  ===========  ===========

1,324 hold buffers sit on the top's SRAM input pins. A timer probe on this
layout's pre-ECO parasitics found the SRAM inputs' setup slack at SS
between 156 and 438 ps and their hold slack at FF between 27 and 73 ps with
those buffers, so the macros' clocks could come earlier than the 25 ps that
``TOP_MACRO_OFFSET`` gives now; that was not tried.

3 New miss
==========

Flat timing in shift mode misses hold at SS by 11.7 ps, on the same path
as in run signoff-09: ``u_link0``'s last flop of chain 3 to ``scan_out[3]``.
The port is timed against a capture flop of ``u_link2`` whose scan clock
arrives 394 ps after that of the launching flop. The HB1xp67 delay of the
ECO added 8 ps over BUFx2, but the capture clock came 22 ps later than in
run signoff-09. The ECO still sizes this delay through the partition's
view, which reads the path better than flat timing; sizing it in flat
timing is not done, and the miss is listed under ``flat_timing``. Shift
hold meets at TT (+6.2 ps) and FF (+8.2 ps), and sign-off's own shift
timing through the views passes at every corner.

4 Decision
==========

Kept as release 1.3 (tag ``v1.3`` on commit 15433dc). The partition's
window, the census and the top's tx hold are better than release 1.2's;
the top's flat tx setup at SS is 2.3 ps worse and flat shift-mode hold is a
new miss, both listed.
