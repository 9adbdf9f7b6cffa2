=============================================================================
cube_link 15: where the spread of the lane centres comes from
=============================================================================

1 What was run
==============

Run cube_link-14 left the transmit window short at TT by the spread of the
lanes' centres. This run takes that spread apart and tries one cure:

- a timer probe (OpenSTA, one corner a session) on the routed partition of
  run signoff-09, with sign-off's own netlist and parasitics: for each of
  the 32 data lanes and each launch edge, the late and early path from both
  of its launch flops to its pin, split into clock arrival at the flop,
  clock-to-QN, merge and pin buffer;
- a second probe on the same layout that swapped the lanes' launch flops
  (``DFFHQNx1``, ``x2``, ``x3`` on the rising edge, ``DFFLQNx2``, ``x3`` on
  the falling edge) together with the ``tx_clk`` lane's last NAND2 and its
  pin buffer, 72 combinations at SS, TT and FF, rereading the constraints
  after each swap so that the generated clock's latency follows;
- the partition built again from synthesis with the rising-edge data flops
  at ``DFFHQNx2`` and the last NAND2 of ``tx_clk`` at ``NAND2xp33`` (the
  probe's best at TT and FF), in a build folder of its own with four
  threads, and judged by sign-off's slack check on its routed layout.

2 Cause
=======

At TT the late arrival of the rising-edge data at the pins spreads over
6.9 ps across the lanes, and that of the falling edge over 4.2 ps
(late paths of the probe, in ps):

=========================  ===========  ===========
Part of the path           rising edge  falling edge
=========================  ===========  ===========
clock wire, leaf to flop   2.9          2.0
flop clock to QN           4.0          2.1
merge (AO22) and buffer    5.0          1.6
whole path, by lane        6.9          4.2
=========================  ===========  ===========

Every lane has the same cells at the same offsets from its pin, and every
flop kind sits in the same row of its tile. What differs is the routed wire
between a flop's QN and its merge input: 0.13 to 0.51 fF for the same
flop of different lanes (``u_rise_comp``: 0.48 fF in lane 4 and 0.19 fF in
lane 5). The rising-edge data flops are ``DFFHQNx1``, the weakest size, so
their clock-to-QN moves by about 3.6 ps over that range (34.6 to 38.2 ps),
and the slower edge slows the merge by 1 to 1.5 ps more. The falling-edge
flops are ``DFFLQNx2`` and move half as much.

3 Results
=========

Probe on the layout of run signoff-09, worst lane, setup / hold in ps
(sums of setup and hold of one edge in brackets):

==============================================  ======================  =====================  ===================
Lane cells (rise flop, fall flop, last NAND2,   SS                      TT                     FF
buffer of tx_clk)
==============================================  ======================  =====================  ===================
x1, x2, NAND2xp5, BUFx4 (the layout's)          -5.1 / -13.4            -1.1 / -2.3            -0.04 / +1.9
                                                (-14.0, -16.0)          (-2.3, -1.4)           (+4.2, +4.8)
x2, x2, NAND2xp33, BUFx4                        -4.4 / -15.1            -0.1 / -1.9            +0.7 / +2.6
                                                (-14.8, -16.5)          (-1.2, -1.8)           (+5.1, +4.5)
x2, x2, NAND2xp5, BUFx2                         -10.3 / -10.2           -4.2 / +2.0            -1.9 / +6.8
                                                (-12.7, -15.7)          (+0.2, -1.1)           (+6.1, +5.1)
x3, x3, NAND2xp33, BUFx4                        -14.4 / -7.3            -6.3 / +4.2            -4.9 / +8.2
                                                (-17.8, -17.7)          (-1.9, -1.7)           (+5.0, +4.0)
==============================================  ======================  =====================  ===================

The stronger rising-edge flop takes up to 2.4 ps from the rising edge's
spread at TT, as the cause predicts. No combination makes the falling
edge's sum positive at TT (-1.0 ps at best), and no flop size helps it,
so TT cannot be met by the lane cells on this cluster.

Sign-off's slack on the routed partitions, worst lane, setup / hold in ps:

=========================================  ==============  ==============  ==============
Layout                                     SS              TT              FF
=========================================  ==============  ==============  ==============
run signoff-10 (DFFHQNx1, NAND2xp5)        -5.0 / -13.4    -0.6 / -2.1     +0.3 / +2.0
rebuilt, DFFHQNx2 and NAND2xp33            -3.6 / -15.6    met / -2.1      met / met
=========================================  ==============  ==============  ==============

4 Decision
==========

Not kept. The rebuilt partition came out close to the probe (TT hold -2.1
against -1.9 foretold, SS -3.6 / -15.6 against -4.4 / -15.1), but the
kept cells, routed again in run signoff-10, now meet FF as well and miss
TT by only 0.6 ps of setup. Against them the stronger flop gains 0.6 ps of
TT setup and 1.4 ps of SS setup, leaves TT hold at -2.1 ps and loses
2.2 ps of SS hold, so the window stays open at TT and SS either way.

The cause stands for a later attempt: the lanes' QN wires are not matched
by the router, so the lanes differ by up to 0.4 fF on a net of about
0.6 fF. Routing those 128 short nets alike (one pattern, placed and held
before detailed routing) or merging with a cell that the flop drives by
abutment would take most of the 4 to 5 ps of flop and merge spread out of
each edge. Neither was tried.

The probe scripts and the rebuilt partition were kept outside the
repository; the change for the rebuild was the rising-edge data flop's
size in ``tx_launch_vt.tcl`` and ``TX_CLOCK_NAND_LAST`` in the partition's
``config.mk``.
