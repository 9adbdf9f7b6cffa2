=============================================================================
cube_link 05: the transmit window on the routed partition
=============================================================================

1 What was run
==============

Sign-off's slack check was run on the routed partition of run 04 before and
after a change to the forwarded clock's definition, and the per-lane report
(``scripts/lane_report.tcl``) was run at SS and FF, each corner in its own
session, with the same derates and uncertainty as sign-off.

2 Cause
=======

With ``-divide_by 1`` on its port, the timer could build a ``tx_clk`` edge
from either ``core_clk`` edge, through whichever launch flop gave the worst
case. On the worst setup path at SS the data left on the falling edge
through one leaf, and the ``tx_clk`` fall was built from the rising edge
through the other leaf::

  data  u_fall_comp  (fall, late)   at the pin 361.0 ps after the edge
  clock u_rise_comp  (rise, early)  at the pin 283.7 ps after the edge
  no reconvergence credit, 28 ps uncertainty, -35 ps output delay
  slack -70.3 ps

The clock lane's flops are reset to a known state, and the lane is tied to
a rising-edge bit of 1 and a falling-edge bit of 0, so its rising flops can
only raise ``tx_clk`` and its falling flops only lower it. The generated
clock now says so with ``-edges {1 2 3}``, and the timer credits the tree the
lanes share with ``tx_clk`` (32 ps on the worst setup path).

3 Before and after
==================

The worst slack of the 32 lanes is listed below, in ps.

======  ============  ===========  ===========  ==========
Corner  Setup before  Setup after  Hold before  Hold after
======  ============  ===========  ===========  ==========
SS      -70.3         -22.1        -55.6        -15.3
TT      -46.8         -12.5        -33.7        -3.5
FF      -34.5         -7.8         -22.0        +1.8
======  ============  ===========  ===========  ==========

4 What remains
==============

The window leaves data minus clock between -25 and +7 ps, 32 ps in all.
The spread at SS, with derates, is 57.7 ps on the rising edge and 65.7 ps on
the falling edge, and 37.7 ps at FF. Without derates SS still spreads wider
than 32 ps, so a delay on ``tx_clk`` alone closes neither corner. The worst
setup lane at SS takes 8.3 ps from the merge cell falling slower than it
rises, 2.9 ps from the scan flop's output edges (the flow swapped the launch
flops to scan flops, and the chain loads one output), 2.7 ps from the lane
and the clock lane sitting on different leaves, and 1.6 ps from the pin
buffer. A single ideal lane in SLVT spreads 33 ps on its falling edge.

The next layout takes, in this order: one leaf for the whole cluster at
about 20 ps of slew, the launch flops kept out of scan so that true and
complement outputs carry equal loads, a pin buffer with matched rise and
fall (sign-off needs a buffer at every switching port), and the 8 ps delay
on ``tx_clk`` that the specification derives once the spread fits. Even the
ideal lane uses about 33 of the 32 ps at SS, so the window is also carried
as a risk of the specification's budget.

5 Not checked
=============

The per-lane report was not run on the top, which is not routed yet. No
testbench assertion yet checks the clock lane's pattern in functional mode;
the proof above rests on the RTL.
