=============================================================================
Bench 04: training time, mutant 15
=============================================================================

1 What was run
==============

Mutant 15 of the partition's draw inverts a constant bit in the SOLVE
branch of ``rx_deskew``, so ``step`` keeps its value of 4 through SOLVE
instead of being cleared. A search after a SOLVE that found no pulse then
runs 32 cycles instead of 4, and an alignment after SOLVE runs 4 cycles
instead of 8. Slips, boundary and link start are unchanged, and only the
training time grows. Record bench-02 (section 2.3) left it alive because no
document bounded that time.

The Link protocol document (section 4.2) now bounds it, and commit 35702d2
checks the bound in the testbench. The unmutated RTL and a copy with the
mutant in ``build/`` were run in the simulator and in Verilator. Sign-off's
mutant draw of the partition and the top's lock, design, bench and coverage
checks were then run at that commit, one after the other, each with three
cores.

2 Cause and fix
===============

2.1 Bound
---------

The router leaves its training pattern at most 72 cycles after the cube's
first TS_A. The time runs from the start of UI 0 of that TS_A on the
earliest ``rx_data`` lane to the launch of UI 0 of the router's first flit
after its pattern on ``tx_data``, so both edges are at the pins. The count in
section 4.2 gives 65.5 cycles for the worst case, in which the search in
progress when the pattern arrives sees only the earlier lanes and the
wrong boundary costs a wait of two pairs. The steps and their lengths were
read from the RTL and confirmed on a copy of ``rx_deskew`` in ``build/``
that prints its state changes. The bound leaves 6.5 cycles over that count.
Any bound from 62 to 81 cycles would pass the RTL and catch the mutant, so
the value rests on the count alone.

2.2 The check
-------------

The cube model times every link start from its first TS_A to the first
flit after the router's pattern, and fails above ``TRAIN_CYCLES`` (72). A
start where a training pair is spoiled, where the receiver is reset during
training (rxtrain's first passes), or where the cube was already sending its
pattern (registers, link 2 after wrong stored slips) is not timed.

In the ordinary starts the mutant stays within the RTL's 48 to 62 cycles.
The cube's pattern follows the router's by a nearly fixed time, so it meets
the mutant's 33-cycle search loop at about one point, where the loop is
about to end. The rxtrain run therefore retrains every link five more times
with the cube holding its pattern back 0 to 19 flits after it has trained,
which moves the first TS_A across the whole loop. The run fails if fewer
than the 20 starts were timed.

3 Results
=========

3.1 RTL and mutant
------------------

The longest start of the unmutated RTL was 62 cycles in every set below.

=============================================  =====  ============  ========
Set                                            Runs   Link starts   Longest
=============================================  =====  ============  ========
simulator, all nine runs, seeds 1 to 8         72     752           62
simulator, rxtrain, seeds 9 to 30              22     528           62
simulator, rxtrain, rx_clk at +/-100 ppm (1)   20     480           62
Verilator, all nine runs, seeds 1 to 5         45     470           62
=============================================  =====  ============  ========

(1) A copy of the bench in ``build/`` that gives the four links the ppm
run's offsets. It fails rxtrain's own 1 ps check of the fourth ``rx_clk``
edge, which assumes no offset, and no training time.

The mutant fails rxtrain with every seed tried (1 to 8 in the simulator, 1
to 5 in Verilator), with 5 to 7 starts over the bound each, and passes every
other run. In the draw it was caught by the same run::

  BENCH FAIL at 1815.703 ns (cycle 1936): link 1: router leaves its training
             pattern 82 cycles after the cube's first TS_A, at most 72 allowed
  [6992.790 ns] training took at most 82 cycles in 24 link starts

The draw's unmutated netlist passes rxtrain::

  [6912.790 ns] training took at most 61 cycles in 24 link starts

3.2 Sign-off figures
--------------------

The figures before are from record bench-03, and the figures after are from
this record's runs.

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
partition draw, all             28 of 30 (93.3%)    29 of 30 (96.7%)
partition draw, control         19 of 20 (95%)      19 of 20 (95%)
partition draw, time            300 s               259 s
top bench                       9 runs, pass, 62 s  9 runs, pass, 38 s
rxtrain run, CPU time           0.42 s              0.74 s
top coverage, lines             99.784%             99.784%
top coverage, branches          99.374%             99.374%
top coverage, time              69 s                44 s
==============================  ==================  ==================

The partition's check reported::

  all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Survivor 17 of the ``all`` draw, proved equivalent in record bench-02, and
108 of the control draw remain.

4 Not checked
=============

The count of section 4.2 is argued from the RTL and the printed state
changes, not proved. No start with stored slips (SLIP_MANUAL) is timed,
because each one in the bench has wrong slips, a spoiled pair, a receive
reset or a cube that was already sending its pattern. The bound is not checked after a
spoiled training pair or a receive reset during training. The top's mutant
draw, gate-level simulation with the longer rxtrain run and the whole
sign-off were not run.
