=============================================================================
census 01: placed cells by class at both levels
=============================================================================

1 What was run
==============

The census was run as ``make check-census BUILD=/var/cache/skathi/build/flow``
at commit 58fa70e of branch ``census``, on the routed databases of the main
build folder, which were read and not changed. It passed. The databases it
read are listed below.

==========  ===============================  ====================  ==========
Level       File                             Written (UTC)         Cells
==========  ===============================  ====================  ==========
cube_link   ``cube_link/final.def``          2026-12-23 08:27:44   26,239
cube_link   ``cube_link/synth.v``            2026-12-23 01:17:46   19,972
top         ``cube_router/final.def``        2026-12-23 06:07:29   49,676
top         ``cube_router/synth.v``          2026-12-23 00:51:46   25,604
==========  ===============================  ====================  ==========

The head of main at the run was 1438b4f (08:14:52), and its checkout held
uncommitted changes to both levels' ``config.mk`` and to ``flow/flow.mk``.
The top's database is older than every commit after 76a65ba (05:20:59), and
the partition's is newer than 1438b4f. Which tree each was built from cannot
be told from the databases, so neither is claimed to match a commit.

The partition was rebuilt while this work ran. An earlier census on the
partition written at 03:45, whose abstract (``cube_link.lef``, 03:46) the
top was built around, gave 26,215 cells and 154,536 in all, the figure of
the README. The table below pairs the top with the newer partition, which
holds 24 cells more.

2 Classes
=========

Every placed standard cell is put in the first class whose rule it meets,
in the order of the table. A cell that meets no rule fails the census with
its name and master. Taps, end caps, decap and fill are counted apart by
their LEF class and stay out of the placed total, as they did before.

========================  ====================================================
Class                     Rule
========================  ====================================================
ties                      master ``TIEHI*`` or ``TIELO*``
synthesized logic         instance name found in the level's ``synth.v``
hold buffers              ``hold<n>``
clock tree                ``clkbuf_*``, ``clkload<n>``, the launch tree
                          (``tx_launch_root``, ``tx_launch_leaf<n>``), the
                          top's trunk, taps and branches (``core_clk_*``) with
                          their ``_delay<n>`` buffers, and the clock gate
                          feeds (``*.u_icg_feed``)
scan                      ``cfg_clk_scan_delay<n>``, and any repair buffer or
                          inverter whose input chain of buffers and inverters
                          starts at ``scan_en``, ``scan_mode``, ``scan_clk``
                          or ``scan_in[n]``
lane and port buffers     ``input<n>``, ``output<n>``, the lane buffers
                          (``tx_data_<n>_buffer``, ``rx_data<k>_<n>_buffer``,
                          ``tx_clk_buffer``, ``rx_clk<k>_buffer`` and the
                          like) and ``rx_rst_n<k>_buffer``
repair and slew buffers   ``rebuffer``, ``split``, ``clone``, ``remap``,
                          ``load_slew``, ``max_cap``, ``max_length`` or
                          ``wire``, followed by a number
========================  ====================================================

Flip-flops swapped to scan flip-flops keep their names, so they count as
synthesized logic. The chains are stitched by connection and the lockup
latches are avoided by the chain order, so scan adds no cells of its own.
Its class holds the buffers of the test nets and the shift-mode delay
buffers only. ``make check-census-bad`` runs the census on
``tests/cases/census_unclassed_link.def``, whose buffer ``eco_buffer_0``
meets no rule, and passes only when the census fails and names that cell.
The same case without that buffer passes the census.

3 Results
=========

The placed cells by class are given below. The total of both levels is the
top's own cells plus four times the partition's, and each share is of its
own column's placed cells.

========================  ==========  =====  ==========  =====  ===========  =====
Class                     cube_link   Share  Top, own    Share  Both levels  Share
========================  ==========  =====  ==========  =====  ===========  =====
synthesized logic         17,949      68.4%  25,439      51.2%  97,235       62.9%
scan                      242         0.9%   713         1.4%   1,681        1.1%
clock tree                294         1.1%   309         0.6%   1,485        1.0%
hold buffers              3,499       13.3%  11,750      23.7%  25,746       16.6%
repair and slew buffers   3,599       13.7%  10,127      20.4%  24,523       15.9%
lane and port buffers     645         2.5%   910         1.8%   3,490        2.3%
ties                      11          0.0%   428         0.9%   472          0.3%
placed cells              26,239             49,676             154,632
========================  ==========  =====  ==========  =====  ===========  =====

The physical-only cells and the synthesized netlists are counted below.

========================  ==========  ==========  ===========
Item                      cube_link   Top, own    Both levels
========================  ==========  ==========  ===========
taps and end caps         836         5,873       9,217
decap                     12,710      113,551     164,391
fill                      13,442      25,381      79,149
synthesized netlist       19,972      25,604      105,492
========================  ==========  ==========  ===========

The SLVT share is 2.53% against the 28% limit, unchanged. The placed total
is 150.1% of the estimate of 103,000 cells. The synthesized logic alone is
97,235 cells (94.4% of the estimate), and the netlists of the present
synthesis hold 105,492, against 100,220 in the specification's synthesis
run. Repair removed or remapped the other 8,257 synthesized cells.

4 Cause
=======

Hold buffers are the largest addition, 25,746 cells, and 11,750 of them sit
at the top. The top's hold repair at the clock tree stage added 8,821
buffers, stopped at its buffer limit and left the worst endpoint,
``tx_data1[18]``, at -77.0 ps before and after. Routing added 2,479 more.
The lines are kept in ``tools/logs/cube_router-hold-repair.log``.

The worst hold endpoint at that stage is a tx lane, whose cells at the pins
are fixed and held, so much of the limit may have been spent on hold that
the repair could not mend. The endpoints behind the 8,821 buffers were not
counted, so this is not shown. Of the top's 10,127 repair cells, 9,976 are
``rebuffer`` cells. Their nets were not listed.

5 Hard cases
============

The ``remap`` cells (2,361 in the partition and 131 at the top) are gates that the resizer
rebuilt from synthesized logic. They are counted as repair, so the
partition's synthesized logic reads lower than its netlist by about that
many.

The 26 ``cfg_clk_scan_delay`` buffers lie on the scan clock ahead of the
cfg_clk multiplexer and were placed by the clock tree stage. They carry
scan_clk alone and exist for shift-mode hold, so they are counted as scan,
not clock tree.

The repair buffers on ``scan_clk`` ahead of the clock multiplexers (18 at
the top) are counted as scan by the same rule, although they carry a clock.

Tie cells are taken by master before the netlist names. None of the
synthesized ties survived in either database, so this order changed no
count.

6 Not checked
=============

The census did not read the partition and top of one build. It was not run
on the sign-off outputs, and the physical-only counts were not compared with
the flow's own fill and tap reports. No other check was run.
