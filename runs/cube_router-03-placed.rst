=============================================================================
cube_router 03: host output pop, placement repair, error counters
=============================================================================

1 Cause and fix
===============

In every ``flit_queue`` the pop (``pop_ready`` and the head's valid) entered
the slot logic first, and seven levels of next-state logic followed it to
the 128 or 256 data flops. Each use of the queue gets its pop late: the host
port's ``rsp_ready`` after 420 ps of input delay, the partition's
``req_ready`` through the partition's arcs, and the arbiter grants at the
response queues. The queue now forms each slot's next state with and without
a pop and lets the pop choose last, so it passes one mux on its way to each
flop. A random simulation of 200,000 cycles against the old queue, at depths
2 and 3, showed the same outputs.

The placement repaired only slew and load (run 02). A hook after the
placement's resizing (``top_place_repair.tcl``) now repairs setup on the
placement estimate, ahead of legalization.

With both in place (run 3), the worst register path was the RESPONSE_ERRORS
counter::

  u_response_path0.stage_link[0] -> in-use lookup (512 to 1) -> response_error
    -> 32-bit saturating add -> u_register_port.response_count[22]   -18.63

The error flags and counters now take the error pulses from a flop, one
cycle after the error (run 4). The register port reads them through its
crossing, so the cycle is not seen there.

2 Before and after
==================

The worst slack of each group at placement is listed below. Runs 3 and 4 are
the runs of this record. Run 6 is run 4's flow on the partition's views
written after its own tree (partition 118.8 x 57.78 um), with ideal clocks
at the top, so the partition's outputs carry its 195 to 264 ps of tree.

=================================  ==========  ==========  ==========  ==========
Group (ps)                         Run 2       Run 3       Run 4       Run 6
=================================  ==========  ==========  ==========  ==========
core_clk register to register      -59.2       -18.6       +56.5       -20.1
host inputs                        -150.6      +45.6       +59.0       +23.9
host outputs                       +83.5       +129.5      +138.6      +98.6
partition inputs (core ports)      -24.7       +108.5      +107.2      +138.3
partition outputs (core ports)     +41.1       +127.4      +129.8      -20.1
tag-table clock-gate enables       --          +174.6      +206.6      +160.1
tag allocator                      --          +100.5      +85.1       +1.7
register port (cfg_clk)            --          +4,317      +4,236      +4,174
rx lanes                           +26.0       +33.7       +33.7       -11.7
cells (without taps)               36,493      36,479      37,199      37,104
utilization                        53.1%       53.3%       53.4%       52.9%
=================================  ==========  ==========  ==========  ==========

In run 6 the worst register path is ``u_link*/reg_rdata`` into
``u_register_port.rdata_hold``, launched at the end of the partition's
tree. It is judged again with the top's tree in run 04.

The synthesis estimate went from +12 ps to +1 ps with the queue change
(24,968 cells, 5,741 registers) and to 0 ps with the registered errors
(25,484 cells, 5,745 registers). The testbench passed all its tests on this RTL,
with 2.000 request and 2.000 response flits a cycle, a response latency
figure of 4 and a token return figure of 2.

3 Left open
===========

The stage report's WNS (-682.53 ps in run 4, -1,305 ps in run 6) and TNS
(-22,977 ps, -23,544 ps) come from two groups that no change at the top can
close:

- The chain ends in functional mode. Each partition's chains end on a
  falling-edge flop (``scan_out[3]`` on ``rx_clk``), which launches at half
  a period, and the port budget then leaves -28 ps before any wire. The
  chain ends also run from the west edge to each partition's south-east
  corner, up to 470 um (``u_link3/scan_in[0]`` -306 ps, ``scan_out[15]``
  -682 ps).
- The tx lanes against ``tx_clk``, judged on the partition's lumped arcs,
  which the flat timing after the tree replaces.

An early sign-off on run 4 (``build/early_top_1``), and again on run 6
(``build/early_top_2``), failed only on ``constrained``::

  fail endpoints/shift: 4 endpoints are unconstrained: tx_clk0, tx_clk1, tx_clk2, tx_clk3

The partition's views are written in functional mode, so in the shift mode
no arc of the view reaches ``tx_clk``. Hold, the clock trees and the rx and
tx windows were not judged.
