=============================================================================
cube_router 12: delayed partition chain outputs, TT correlation
=============================================================================

1 What was run
==============

The top of commit 0744c56 was rebuilt in a build folder of its own with the
ECO change below (commit 92ca15d), then again from its floorplan with a
typical corner added to the flow (commit f9d3792). Both builds used eight
threads and the partition of run signoff-05 unchanged. Sign-off's
``parasitics`` check exported the second layout, and flat timing
(``make check-flat``) was run on it in shift mode at FF and in functional
mode at SS, one session each.

2 Cause
=======

Flat shift timing of release 1.0 left one scan output short of the
tester's hold at FF::

  scan_clk       hold            -1.0  u_link0/u_rx_buffer.g_output[1].stored[63]$_DFF_P_/QN to scan_out[1]

The partition's timing view is written in functional mode, so the top's
sessions see the chain's last flop through the partition's functional
clock path. In shift mode that flop is clocked through the partition's own
scan clock path, which flat timing puts at 254 ps at FF, well ahead of the
top's registers. The ECO's shift-mode hold repair read this port with 5 ps
to spare and added nothing.

3 Changes
=========

The top's ECO stage now puts one BUFx2 ahead of the port buffer of every
scan output that a partition drives, after its hold repairs
(``ECO_CHAIN_DELAY``). The 16 chain outputs of the four partitions are
delayed, and the census counts the new cells as scan. The endpoint
correlation of the ECO stage also runs at TT, for which the top's flow
takes a typical corner with the partitions' typical views.

4 Results
=========

The flat figures of the rebuilt top are listed below, in ps.

===============================  ==================  ==================
Figure                           Release 1.0         This run
===============================  ==================  ==================
scan_out[1], shift hold, FF      -1.0                +10.9
worst shift hold, FF             -1.0                +8.3
core_clk setup / hold, SS        +25.0 / +26.1       +24.6 / +26.1
cells added by the top's ECO     169                 182
===============================  ==================  ==================

The worst shift-mode hold at FF is now a chain link inside ``u_link2``.
The flow's slack agrees with sign-off's at TT over the worst 20 endpoints
of each timer as below, in ps.

===========  ==========  ================  ================
Level        Endpoints   Setup             Hold
===========  ==========  ================  ================
cube_link    all         +0.01 to +0.03    -0.01 to +0.01
cube_link    register    -3.24 to +0.17    -0.01 to +1.01
cube_router  all         -0.24 to -0.16    -0.19 to -0.11
cube_router  register    -0.00 to +0.01    -0.20 to +0.10
===========  ==========  ================  ================

5 Not checked
=============

Shift mode at SS and TT, and functional mode at TT and FF, were not timed
flat on this layout outside the release run. Sign-off's whole run was not
made on it.
