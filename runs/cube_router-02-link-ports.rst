=============================================================================
cube_router 02: link pins without port buffers
=============================================================================

1 Cause and fix
===============

Every lane pin of the top lies straight above its partition pin, but the
placement buffers every port, and the nearest free row to a lane pin is in
the band under the partitions. Each rx lane therefore crossed the partition
twice on its way to a buffer and back::

  21.34  758.74 ^ rx_data0[12] (in)
  48.53  807.27 ^ input742/Y (BUFx12f_ASAP7_75t_L)
  44.44  851.71 ^ u_link0/rx_data[12] (cube_link)       -51.64 slack

A hook before global placement (``top_link_ports.tcl``) now marks the nets
of the rx and tx ports dont_touch, so port buffering and repair leave them
as wires. The netlist of this run also carries another engineer's change to
``host_request`` (packet framing through a reset).

2 Before and after
==================

The worst slack of each group is listed below.

=================================  ==========  ==========
Group (ps)                         Run 01      Run 02
=================================  ==========  ==========
rx lanes to the partitions         -88.2       +26.0
core_clk register to register      -33.1       -59.2
host inputs                        +13.4       -150.6
host outputs                       +68.8       +83.5
partition inputs (core ports)      --          -24.7
=================================  ==========  ==========

3 New misses
============

The host input and the register path both end in the host output queue of
``u_response_path1``. Placement repairs only slew and load, so the pop net
crossed to the queue on a chain of small slew buffers::

  37.30  500.39 ^ _42189_/Y (AND2x2_ASAP7_75t_L)
  67.87  568.26 ^ load_slew14606/Y (BUFx2_ASAP7_75t_R)
  75.97  644.23 ^ load_slew14607/Y (BUFx2_ASAP7_75t_R)
  66.97  711.20 ^ load_slew14608/Y (BUFx2_ASAP7_75t_R)

and then through seven levels of the queue's next-state logic. Run 03 takes
both up.
