=============================================================================
cube_link 04: routed partition, GDS, views and the tx window
=============================================================================

1 What was run
==============

The partition of run 03 (last tree) was routed globally and in detail on
M2 to M5, with the stock repair at global route, filled, merged into
``final.gds`` and written as ``final.def``. Its LEF and its slow, typical
and fast timing views were written from the routed database, one corner a
session, from ``cube_link_func.sdc`` with ``PORT_DRIVERS=0`` and the tree
marked built. Sign-off was run on slack, clocks and electrical after each
routed layout (``build/so_link_1`` to ``build/so_link_8``).

2 Results
=========

Global routing left two gcell edges one track over the adjusted capacity,
with free tracks, and detailed routing ended clean::

  Total           730751        269856           36.93%             1 /  1 /  2
  [INFO DRT-0199]   Number of violations = 0.

The routed figures are listed below, at SS with extracted parasitics unless
marked. The worst paths are the tx window.

===============================  ==================
Figure                           Value
===============================  ==================
die                              118.8 x 58.32 um
cells without taps               26,055
utilization                      64.5%
WNS / TNS setup                  -68.5 / -2,049 ps
WNS / TNS hold                   -54.8 / -1,695 ps
worst core register path         +50.5 ps
overflow (global route)          0 hard, 2 adjusted
DRC (detailed route)             0
===============================  ==================

Sign-off's items moved as below over the eight layouts.

=====================  ========  ========  ========  ========  ========  ========  ========  ========
Item                   1         2         3         4         5         6         7         8
=====================  ========  ========  ========  ========  ========  ========  ========  ========
port_buffers           33 ports  pass      pass      pass      pass      pass      pass      pass
slew, data (SS)        0.44 ns   0.51 ns   pass      pass      pass      0.34 ns   0.37 ns   pass
hold, shift (SS)       -23 ps    pass      pass      pass      pass      pass      pass      pass
clock slew (TT)        68.2 ps   64.4 ps   62.8 ps   63.8 ps   pass      pass      pass      pass
output setup (SS)      -81.6 ps  -83.5 ps  -80.6 ps  -80.6 ps  -68.1 ps  -69.5 ps  -70.2 ps  -70.3 ps
output hold (SS)       -74.1 ps  -54.1 ps  -72.5 ps  -78.4 ps  -71.7 ps  -54.1 ps  -53.2 ps  -55.6 ps
=====================  ========  ========  ========  ========  ========  ========  ========  ========

Layouts 1 to 4 had one leaf on the launch cluster, layout 5 two, layout 6 the
shorter scan joins, and layouts 7 and 8 the test-net repair with a margin
and then again after the tree.

3 The tx window
===============

Every lane misses at every corner, by 28 to 69 ps on setup and 18 to 55 ps
on hold (SS and FF). Sign-off and the flow agree to a few ps. The window
needs data and ``tx_clk`` to share their path down to the launch leaves,
but the timer builds each edge of the generated clock from the other edge
of ``core_clk``. At the falling-edge check of layout 5, the data is launched
by the falling edge through the tree at late derate, and the ``tx_clk`` fall
is taken through the rising-edge flop whose output falls, at early derate::

  0.6653 v tx_launch_root/Y                          (data, falling edge)
  0.6237 ^ tx_launch_root/Y                          (tx_clk, rising edge)
  0.0000   clock reconvergence pessimism

The two arrivals at the cluster's own buffer already lie 42 ps apart, with
no credit, because the edges differ. The hold check does the same the other
way round (49 ps at the leaves). A scan hop of 4.9 fF on ``tx_clk``'s
falling-edge flop cost hold 18 ps more until layout 6 (run 02). Any merge
input that turns a term off can move the pin in the timer's view, so
neither placement nor the tree can close this while the window is checked
this way. Worked by hand from the same paths, with each ``tx_clk`` edge
taken from the same ``core_clk`` edge and the path to ``tx_launch_root``
credited, the lanes come out within a few ps of the window at SS. That
figure is unchecked.

4 Left open
===========

The tx window stays open (section 3). Full sign-off, flat timing with the
top and the per-lane report at both levels were not run. The views were
written from the routed database and replace the placed abstract that
``abstract-link`` writes to the same files.
