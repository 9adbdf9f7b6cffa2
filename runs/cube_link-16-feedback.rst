=============================================================================
cube_link 16: a feedback buffer behind every launch flop
=============================================================================

1 What was run
==============

Run cube_link-15 traced the spread of the lanes' centres to the wires from
the launch flops to their merge. This run looked again at what else those
QN nets carry, and built the cure:

- a count, from the routed partition of release 1.3 (run signoff-11), of
  the pins on each launch flop's QN net and of their wire capacitance in
  sign-off's TT parasitics, against the distance from the flop to the
  next-state gates that the net feeds;
- the partition built again from synthesis with one ``HB1xp67`` feedback
  buffer behind each of the 132 launch flops (commit db9bb64 without its
  tx_clk trim, layout A), with four threads in a build folder of its own,
  judged by sign-off's parasitics and slack check on its routed layout
  before the ECO, and by a whole sign-off run of the partition;
- a timer probe (OpenSTA, one corner a session) on layout A with sign-off's
  parasitics and a netlist written from the layout, swapping the cells of
  tx_clk's lane and the data lanes' falling-edge flops, and reading the
  constraints again after each swap so that the generated clock's latency
  follows;
- the partition built again with the chosen tx_clk cells (commit db9bb64,
  layout C), judged as layout A.

2 Cause
=======

Each launch flop's QN drives its merge input and the next-state logic of
its partner flop (``rtl/link/tx_merge.sv``). Synthesis mapped that logic
differently from lane to lane, and the placer put it anywhere near the
cluster. In release 1.3 a QN net carried, beside its merge input, one or
two gates of five kinds (``INVxp33``, ``INVx1``, ``AO33x2``, ``AO221x1``,
or a repair buffer), whose input pins weigh 0.3 to 1.0 fF, and its wire
followed the distance to them:

================  =====================  =======================  ============
Flop              wire, release 1.3      wire, one feedback       correlation
                  (fF, TT)               buffer, layout C (fF)    with distance
================  =====================  =======================  ============
``u_rise_true``   0.12 to 0.52           0.34 to 0.49             0.74
``u_rise_comp``   0.15 to 0.51           0.32 to 0.47             0.82
``u_fall_true``   0.26 to 0.79           0.30 to 0.53             0.38
``u_fall_comp``   0.23 to 0.66           0.29 to 0.57             0.74
================  =====================  =======================  ============

The correlation is that of release 1.3's wire with the distance from the
flop to its next-state gates. With a feedback buffer every QN net carries
the same two pins (the merge input and the buffer's 0.32 fF) at the same
offsets in every lane; what is left of the wire's range is the router's
own and the two slots' different geometry.

3 Fix
=====

``pin_cells.tcl`` puts one feedback buffer (``TX_FEEDBACK_BUFFER``) behind
each launch flop, moves every load of the flop's QN but its merge to the
buffer's output, holds the QN net from repair, and places each slot's four
buffers in a row of their own under the flops, from the same edge as the
slot's flops. The cluster grows from ten rows to twelve, and the launch
tree's leaves move two rows down. The census counts the buffers as lane
buffers.

4 Results
=========

At the tree stage, in the flow's window report, the lanes came out in
pairs of equal slack, with a smooth rise and fall across the cluster that
follows the launch leaves, where release 1.3's lanes jumped by 2 to 4 ps
from one lane to the next.

The probe on layout A, worst lane, slack in ps (rising setup / rising
hold / falling setup / falling hold; estimates, since each swap keeps the
old cell's parasitics):

==========================================  ============================  ============================  ============================
tx_clk rise flop, fall flop, last NAND2;    SS                            TT                            FF
data lanes' fall flop
==========================================  ============================  ============================  ============================
x3, x3, NAND2xp5; DFFLQNx2 (layout A)       -2.3 / -5.2 / -2.8 / -11.7    +1.9 / +0.5 / -1.8 / +1.0     +3.5 / +4.2 / -1.3 / +5.9
x2, x3, NAND2xp33; DFFLQNx2 (layout C)      -3.2 / -5.9 / -1.4 / -13.1    +0.6 / +0.9 / -0.7 / -0.2     +2.0 / +5.2 / -0.4 / +5.0
x2, x2, NAND2xp33; DFFLQNx2                 -3.2 / -5.7 / -9.9 / -4.7     +0.6 / +1.1 / -6.6 / +5.6     +2.0 / +5.4 / -5.3 / +9.9
x2, x2, NAND2xp33; DFFLQNx3                 -3.3 / -5.7 / -19.2 / +3.1    +0.6 / +1.1 / -13.0 / +11.8   +2.0 / +5.4 / -11.1 / +15.0
x3, x3, NAND2xp5; DFFLQNx1                  -2.3 / -5.3 / +1.5 / -17.2    +1.9 / +0.5 / +1.2 / -3.1     +3.5 / +4.2 / +1.7 / +2.7
==========================================  ============================  ============================  ============================

The probe's first row equals sign-off's figures for layout A to 0.1 ps.
The rising edge now has room at TT (a sum of setup and hold of +2.4 ps,
against -2.3 ps on the layout of run signoff-09 in run cube_link-15); the
falling edge's sum stays near -0.9 ps at TT for every falling flop tried,
and a flop size moves it by 3 to 6 ps, so tx_clk's falling flop stays at
x3 and the lane is centred with its rising flop and last NAND2.

Sign-off's slack on the routed partitions, worst lane, setup / hold in ps
(before the ECO, which does not touch the cluster):

=====================================  ==============  ==============  ==============
Layout                                 SS              TT              FF
=====================================  ==============  ==============  ==============
release 1.3 (run signoff-11)           -5.0 / -13.4    -0.6 / -2.1     +0.3 / +2.0
A, feedback buffers                    -2.8 / -11.7    -1.8 / +0.5     -1.3 / +4.2
C, feedback buffers, tx_clk centred    -3.1 / -14.1    +0.7 / -1.2     +2.0 / +3.9
=====================================  ==============  ==============  ==============

In a whole sign-off run of the partition, layout A passed 25 checks,
DRC, LVS, equivalence, gate-level simulation and the mutant draw among
them; its slack was open on the window as above, and its record check
failed on power alone: 8.97 mW against the 8.53 mW that release 1.3
recorded, outside the record's 2% band. The 132 buffers switch with their
flops on every cycle of the workload, about 0.44 mW a partition. The census of layout C with the
top of run signoff-12 counted 22,741 cells in the partition, 212 fewer than
release 1.3 with the 132 buffers included, because repair no longer
buffers the QN nets.

5 Decision
==========

Kept (commit db9bb64): layout C meets the window at FF, misses TT by
1.2 ps of hold on one falling-edge lane where release 1.3 missed by 0.6 ps
of setup and 2.1 ps of hold, and SS by 3.1 / 14.1 ps against 5.0 / 13.4.
Its figures at both levels are those of the release run that follows.

6 Not checked
=============

The falling edge's remaining spread follows the position along its launch
leaf; a leaf driven from both ends or from equal branches was not tried.
The probe was not run on layout C. No trim of each edge apart was built.
