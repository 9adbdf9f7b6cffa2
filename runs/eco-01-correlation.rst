=============================================================================
ECO 01: the timing ECO stage, flow against sign-off, and hold margins
=============================================================================

1 What was run
==============

Both levels were built through the new ECO stage (``make final-link
views-link final-top``) at commit ff3a7db and the commits before it that
this record names. The stage finishes each routed level once, runs
sign-off's ``parasitics`` and ``slack`` checks on that layout, reads the SS
and FF SPEF that sign-off extracted, one ``read_spef -corner`` each, and
repairs setup and hold in functional mode and hold in shift mode on them.
The changed nets are routed again incrementally, fill is placed again, and
the level is finished a second time. Before the repair the flow's own timer
writes every endpoint's slack on sign-off's SPEF, one corner a session
(``endpoint_report.tcl``), and ``scripts/correlate.py`` compares the worst
20 endpoints of either timer with sign-off's own slack on the same layout.
The census (``make check-census``) was read after each build.

2 Flow against sign-off
=======================

The differences of the flow's slack from sign-off's are listed below, in ps,
over the worst 20 endpoints of each timer. "All" endpoints are led by the tx
window, register endpoints leave the ports out.

===========  ======  ==========  =================  ================
Level        Corner  Endpoints   Setup              Hold
===========  ======  ==========  =================  ================
cube_link    SS      all         +0.01 to +0.04     -0.01 to 0.00
cube_link    SS      register    -11.46 to +116.71  -0.07 to +1.78
cube_link    FF      all         0.00 to +0.02      0.00 to +0.02
cube_link    FF      register    -0.03 to -0.01     0.00 to +0.89
cube_router  SS      all         -0.18 to -0.16     -0.13 to -0.12
cube_router  SS      register    -4.25 to +0.15     -0.03 to +0.41
cube_router  FF      all         -0.15 to -0.14     -0.14 to -0.11
cube_router  FF      register    -0.01 to 0.00      -0.02 to +0.17
===========  ======  ==========  =================  ================

Hold agrees within 1.8 ps everywhere, so the margin that the flow's repairs
need is what the tree and global-route estimates miss, and the ECO takes
the rest on sign-off's own parasitics. Three register setup endpoints of the
partition at SS disagree by more than 5 ps::

     sign-off ps    flow ps  flow - sign-off  endpoint
           62.18     178.89           116.71  u_rx_link.stage2_tail_crc[17]$_DFF_P_/D
           65.59      54.13           -11.46  u_tx_link.header_ready$_DFF_P_/D
           92.52      82.42           -10.10  u_tx_link.base_crc[22]$_DFF_P_/D

Sign-off's worst path to the first starts at
``u_rx_fifo.read_pointer[0]``, a register behind a clock gate, and the flow
finds no such path. Sign-off times through the clock gates with Liberty
whose gate arcs carry no ``when`` condition, while the flow reads the kit's
own, under which a gate held enabled passes no edge. Such paths keep more
than 60 ps of setup slack here, so nothing is missed today, but the flow
would not see a violation on them. The other two differ in the path that
each timer takes as worst and were not traced further.

3 Hold margins
==============

With the ECO in place the flow's hold margins were brought down, and the
top's repairs leave the tx_data ports out (commits a967b3a, 127dcc4,
6f92feb). At the top the tree stage's hold repair had spent 8,821 buffers,
up to its limit, on a -77 ps hold miss at ``tx_data1[18]`` that only the
partitions' lumped Liberty arcs show.

=================================  =========  =========
Setting                            Before     After
=================================  =========  =========
partition HOLD_SLACK_MARGIN        15 ps      5 ps
top HOLD_SLACK_MARGIN              40 ps      10 ps
top SHIFT_HOLD_MARGIN              35 ps      10 ps
ECO hold margin, both modes        none       5 ps
=================================  =========  =========

The hold buffers of the top's own stages are listed below, from the logs.

=================================  =========  =========
Stage of the top                   Before     After
=================================  =========  =========
tree stage, functional             8,821      694
tree stage, shift                  452        324
global route                       2,479      1,529
ECO, functional and shift          none       71 and 88
=================================  =========  =========

4 Census
========

The placed cells by class are compared below (run census-01-classes
before, ``make check-census`` on this build after).

=========================  ===========  ===========  ===========  ===========
Class                      cube_link    cube_link    both levels  both levels
                           before       after        before       after
=========================  ===========  ===========  ===========  ===========
synthesized logic          17,949       19,221       97,235       102,227
scan                       242          230          1,681        1,648
clock tree                 294          284          1,485        1,464
hold buffers               3,499        2,625        25,746       13,213
repair and slew buffers    3,599        1,995        24,523       18,496
lane and port buffers      645          645          3,490        3,490
ties                       11           11           472          472
placed cells               26,239       25,011       154,632      141,010
=========================  ===========  ===========  ===========  ===========

The total is 136.9% of the estimate of 103,000 and stays listed under
``census`` in ``signoff/pending``. The synthesized netlists alone hold
105,492 cells, and the top's own repair buffers (10,516) are the largest
added class, from setup repair at 1.0667 GHz.

5 Not done
==========

Hold was not met by clock arrival at the macro clock pins or at the
partition pins against the top's registers. The shift-mode hold at the top
still relies on the cfg_clk scan delay buffers and hold buffers. The
correlation was run on the layouts before the ECO, and the ECO's result is
judged by sign-off's whole runs, not by a second correlation.
