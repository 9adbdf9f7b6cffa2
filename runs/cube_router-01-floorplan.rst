=============================================================================
cube_router 01: response queues, floorplan and first placement
=============================================================================

1 What was run
==============

The top was synthesized at SS, floorplanned and placed on the partition's
abstract, written from the placed partition (slow, fast and typical views).
The floorplan comes from the plan of the whole block: partitions abutted
along the north edge, retry buffers upright (MY) at each column's west side,
tag macros (R0) at its east side on the south edge, halos of 2.16 um.

2 Cause and fix
===============

The synthesis estimate missed the period by 56 ps on the response grant::

  Note: [FLOW-046] the latest path runs from u_link0/rsp_flit[20] to u_link1/rsp_ready

Each partition's ``rsp_ready`` was the grant of both response arbiters over
the ``rsp_valid`` and ``rsp_flit[20]`` of all four links, so one
combinational path left one partition and entered another. The abstract
gives ``rsp_ready`` a setup arc of 355 to 391 ps inside the partition, and
the flops behind ``rsp_flit`` leave their own clock-to-output on top, so the
path cannot fit in the period whatever the top does.

Each link now has a two-slot queue at the top (``u_response_queue0`` to
``u_response_queue3``, the ``flit_queue`` of the request side).
``rsp_ready`` comes from its flop, ``rsp_valid`` and ``rsp_flit`` end on its
flops, and the arbiters and the tag-table read index work from the queue
heads. The queue takes a flit every cycle. It adds one cycle to the response
path: the header reaches the host port in cycle 7, against the limit of 8.

3 Floorplan
===========

The floorplan figures are listed below. The floorplan check passed on
utilization, pin sides, macro orientation, halos and routing layers.

=====================  =====================
Figure                 Value
=====================  =====================
die                    480.816 x 160.400 um
core                   476.496 x 156.060 um
partition              117.504 x 58.860 um
channels               none (abutted)
band                   97.2 um (88.9 needed)
utilization            51.6% (placed 52.9%)
=====================  =====================

4 Before and after
==================

The synthesis figures of the top before and after the queues are listed
below.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
cells                              20,676      23,792
registers                          4,442       5,474
estimate of the layout (ps)        -56         +12
=================================  ==========  ==========

5 First placement
=================

Placed with placement-estimated parasitics, the worst core_clk
register-to-register path was -33 ps and the host ports met (+13 ps in,
+69 ps out). Three groups missed::

  scan_out[15]          -667.40   u_link3/rx_clk fall -> scan_out[3] -> 11 buffers
  u_link3/scan_in[0]    -384.64
  u_link0/rx_data[12]    -51.64   input742 (BUFx12f) 48.5 ps, wire 44.4 ps

The rx lanes went through port buffers that could only be placed in the
band below the partition (run 02). The scan paths are taken up in run 03.

6 Not checked
=============

Hold, the rx and tx windows and the clock trees are left for the tree
stage. The placement picture shows the power grid over the cells.
