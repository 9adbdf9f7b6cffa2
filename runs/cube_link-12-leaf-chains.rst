=============================================================================
cube_link 12: scan chains by clock leaf
=============================================================================

1 What was run
==============

The partition was rebuilt from synthesis to its ECO stage in a work folder
with the two changes below, then the top on its new views. Both levels
were extracted and timed by ``signoff run --only parasitics,slack``, and
``make check-census``, ``make check-scan``, ``make check-flat``, ``make
check-clocks``, ``make check-lanes`` and ``make check-lanes-top`` were run
on those outputs. The scan links were sorted by the new ``make
report-scan-links`` (``scripts/scan_links.tcl``), on the layout of run
signoff-07 before the change and on this run's after it. The release run
that follows the change is run signoff-08.

2 Cause
=======

Run census-02 found half of all hold buffers on the partitions' scan
links, and judged from the nominal clock arrivals, which lay within 5 ps
for nearly every buffered link, that skew was not the cause. Sorted by
clock leaf, the links of the partition as built before this change read::

  link                       direct  buffered    cells
  one clock leaf               2186        38       63
  two clock leaves             1849      1742     1844
  from a scan input port          0         4        9

Of 2,224 links inside one leaf only 38 carry a buffer, and of 3,591 links
between two leaves 1,742 do. A link inside a leaf gets the whole tree as
common path: one timer session at FF in shift mode gave such a link
(``u_tx_link.tokens[5]`` to ``tokens[4]``) 23.4 ps of reconvergence credit
and +8.7 ps of hold slack with no buffer. A link between two leaves loses
that credit below the leaves' common buffer, and the 5% derate on the
rest of the tree then outweighs the flop's clock-to-output. The skew that
calls for these buffers is the derated one, which the nominal arrivals of
run census-02 did not show, and the conclusion of that record is wrong.

3 Changes
=========

The chains are still stitched by location after the first placement
(``scan_stitch.tcl``). Once the tree is built, ``scan_restitch.tcl``
reorders each chain ahead of timing repair: within each run of rising-edge
flops, the flops of one leaf are made consecutive, the leaves in the order
of their mean place along the old chain and each leaf's flops in their old
order. Every chain keeps its flops, its first and last flop, its
falling-edge flops and the flops under dont_touch. The script checks each
chain against the placement's chain file before and after, fails on any
difference, and writes the new order to the file that ``make check-scan``
reads. ``make check-scan`` now writes its netlists from the final layouts,
not the placements, so that it checks the chains as built.

The first build with the new chains failed sign-off's setup at SS by
-18.3 ps, on ``req_flit[6]`` to ``u_tx_link.tail_discard``. The ECO stage's
shift-mode hold pass had found no endpoint under its margin, yet its
padding of endpoints that meet hold narrowly resized 375 cells, among them an
input hold buffer from BUFx2 to HB2xp67, and that pass reads only the shift
constraints, so it could not see the functional path. The pass now runs
only when shift hold misses the margin at a corner (``eco.tcl``); in this
run it did not (+21.0 ps at SS, +8.2 ps at FF), and the miss was gone.

4 Results
=========

The tree stage reordered 3,563 scan inputs and removed 5 buffers that fed
only old links. Links between two leaves fell from 3,591 to 295::

  link                       direct  buffered    cells
  one clock leaf               5475        45       72
  two clock leaves              232        63       79
  from a scan input port          0         4        9

The partition's tree stage inserted 864 hold buffers in place of 1,469,
and its global-route stage counted 2,090 BUF cells in place of 2,813. Its
figures, with sign-off's slack, are listed below beside run signoff-07
(commit 2f73e5b).

==================================  ====================  ====================
Figure                              signoff-07            cube_link-12
==================================  ====================  ====================
placed cells, partition             25,011                23,414
hold buffers, partition             2,625                 1,024
buffer cells on scan links          1,916                 160
tx window setup, SS/TT/FF (ps)      -6.1 / -2.1 / -1.3    -6.3 / -2.1 / -1.2
tx window hold, SS/TT (ps)          -16.2 / -3.2          -16.1 / -3.2
other setup and hold at SS, TT, FF  met                   met
placed cells, both levels           141,769               134,738
hold buffers, both levels           13,767                7,082
hold buffers on scan inputs, both   7,116                 437
share of the estimate of 103,000    137.6%                130.8%
==================================  ====================  ====================

The top's sign-off slack is as before: only its two 'tool:' tx rows miss,
at -70.7 / -89.9 ps at SS through the partition's views. ``make
check-scan`` passed on both levels with the reordered chains (four
partition chains, 1,528 cycles; twenty top chains, 1,941 cycles). Flat
timing met in shift mode at every corner, with hold at +11.5 ps at SS,
+6.8 at TT and +1.2 at FF (+26.1, +14.4 and +8.3 ps in run signoff-07);
the FF figure is the path from ``u_link0``'s last chain flop to
``scan_out[1]``. The top's ECO stage no longer pads shift-mode hold,
since the top's own timing reads that port at +12.6 ps at FF through the
partition's view; whether that padding is what lowered the flat figure
was not traced.
The core_clk groups met flat as before.

5 Not done
==========

The top's own chains were not reordered, since only 149 of its hold
buffers feed scan inputs. The census stays more than 10% over the
estimate and is listed under ``census`` in ``signoff/pending``.
