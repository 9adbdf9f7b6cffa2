=============================================================================
Census 02: what the hold buffers feed
=============================================================================

1 What was run
==============

``make check-census`` was run with a new table that follows each hold
buffer through the hold buffers after it to the pins its chain ends on
(commit 0f6ce9a), on the layouts of release 1.0 (run signoff-05). A one-off
timer session on the routed partition, at FF in shift mode with the flow's
own extraction, then read the clock arrival at every scan flop, and the
links of the scan chains were sorted by whether a hold buffer sits on them.
That session's script is not in the tree.

2 Results
=========

The hold buffers of each level are listed below by what they feed. The
last column counts the partition four times.

==========================  =========  ===========  ===========
Hold buffers feeding        cube_link  cube_router  Both levels
==========================  =========  ===========  ===========
scan inputs                 1,724      220          7,116
register data and enables   540        1,006        3,166
SRAM pins                   0          1,422        1,422
logic and other cells       361        619          2,063
==========================  =========  ===========  ===========

Half of all hold buffers sit on the partitions' scan links. Of the 1,674
partition scan links with a hold buffer whose two flops were both found,
1,626 join flops whose nominal clock arrivals lie within 5 ps of each
other at FF, and 48 have a later capture clock by more than 5 ps. The
skew is therefore not what calls for these buffers. A direct QN to SI link
of one leaf has too little delay at FF for the 10 ps hold uncertainty, the
5% derate and the cells' pin-capacitance ranges, so reordering the chains
by clock arrival, which a model of the present chains put at a few hundred
links, would save few buffers. On the top, 1,422 buffers sit on the SRAM
input pins, whose views ask 50 ps of hold at every corner. The macro
clocks already arrive 25 ps ahead of the registers' mean (run
cube_router-11).

3 Not done
==========

No chain was restitched and no margin was changed, so the census stays
at 137.6% of the estimate and is listed under ``census``. The hold buffers
on register data were not sorted by cause.

4 Later
=======

Run cube_link-12 sorted the partition's scan links by clock leaf and found
the reading of section 2 wrong: 1,742 of 3,591 links between two leaves
carried a buffer, and 38 of 2,224 links inside one leaf. The derated tree
below the leaves' common buffer, which nominal arrivals do not show, calls
for them. That run reorders the chains by leaf after the tree is built.
