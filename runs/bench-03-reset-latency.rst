=============================================================================
Bench 03: receive reset latency, mutant 6
=============================================================================

1 What was run
==============

Mutant 6 of the partition's draw holds ``u_pin_reset_rx`` released, so the
receive side of link 0 is reset only through the read side's clear request.
Record bench-02 found no document that bounds this. The Interface document
(section 4) and the Specification (section 1.5) do bound it, and the run
``+test=rxtrain`` was added at commit 0846cd1 to test that bound at the
ports. Sign-off's mutant draw of the partition and the top's lock, design,
bench and coverage checks were then run at the same commit, one after the
other, each with three cores.

2 The check
===========

2.1 Bound
---------

The run retrains link 0 with SLIP_MANUAL set and the right slips stored.
Once the cube sends its own pattern, ``rx_rst_n0`` is lowered 0.1 cycles
before a rising ``rx_clk`` edge, chosen so that the fourth rising edge after
the pin is the centre of the last UI of the cube's ninth training pair on
the latest lane. The run checks that edge time, to within 1 ps. The terms
that show the receiver cannot be trained before the release are listed
below.

======================================  ======================================
Term                                    Source
======================================  ======================================
The logic behind a reset is reset two   Interface, section 4; Specification,
to four cycles after the pin falls.     section 1.5. Read here as reset
It may still update at the fourth       asserted by the fourth rising edge,
edge and is held from the fifth.        which is the later of the two readings.
A lane passes a capture flop before     Specification, sections 2.2 and 3
any logic, so a UI taken at the fourth  (the 64 capture flops at the pins)
edge reaches the deskew logic at the
fifth edge at the earliest.
The receiver needs the TS_A pair and    Link protocol, section 4.2, step 2.
8 more pairs that line up. Before its   The cube sends zeros while it is
first TS_A the cube sends no pattern.   silent.
The transmitter stops its pattern only  Link protocol, section 4.2, step 3
once its receiver is trained.
======================================  ======================================

From the cube's first TS_A until ``rx_rst_n0`` rises, every UI on
``tx_data0`` is therefore either all zeros or all ones. The window ends at the
pin's rise, so neither the release latency nor the latency from ``trained``
to the tx lanes is needed. The lanes are sampled a quarter period after each
``tx_clk`` edge, as the cube model samples them. Pass 1 starts the cube's
flits two UIs later than pass 0, which moves the pattern by one ``core_clk``
cycle, because the transmitter can leave its pattern in only one of the two
cycles of a slot.

2.2 Register port
-----------------

A read of link STATUS bit 1 was not used. The mutant's ``trained`` falls
about 3 cycles late, but the documents give no lower bound on the cycle in
which a ``csr_req`` access samples a link register ("about 10 ``cfg_clk``
cycles", Interface section 3.1). A read that the documents require to show 0
would be sampled long after the mutant's ``trained`` has fallen.

3 Results
=========

3.1 RTL and mutant
------------------

The run passes on the RTL in the simulator with seeds 1 to 6. On a copy of
the main build's draw netlist in Verilator, built as sign-off builds it, the
unmutated netlist passes with seeds 1 to 5 and mutant 6 fails with seeds 1
to 5. In the draw, pass 0 passes on the mutant and pass 1 fails. The draw's
log shows the failing line below, and 35 UIs off the pattern in that pass::

  BENCH FAIL at 946.171 ns (cycle 1009): link 0: router leaves its training
             pattern (tx UI 00000040) while its receiver is held in receive reset

The tx UI 0x00000040 is UI 0 of a NULL flit (LNG = 1).

3.2 Sign-off figures
--------------------

The figures before are from record bench-02, and the figures after are from
this record's runs.

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
partition draw, all             27 of 30 (90%)      28 of 30 (93.3%)
partition draw, control         19 of 20 (95%)      19 of 20 (95%)
partition draw, time            306 s               300 s
top bench                       8 runs, pass, 62 s  9 runs, pass, 62 s
rxtrain run, CPU time           --                  0.42 s
top coverage, lines             99.784%             99.784%
top coverage, branches          99.374%             99.374%
top coverage, time              69 s                69 s
==============================  ==================  ==================

The partition's check reported::

  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Survivors 15 and 17 of the ``all`` draw and 108 of the control draw remain.
Mutant 17 is proved equivalent in record bench-02.

4 Not checked
=============

Mutant 15 was not studied further. Its case in record bench-02 still
stands, because no document bounds the time to find the boundary before the
8 pairs of section 4.2 are counted. The top's mutant draw, gate-level
simulation with the new run and the whole sign-off were not run. The reading
of "two to four cycles" in section 2.1 is this record's own, and the
documents would be clearer if they stated the edge at which the logic is
first held. In the four-state simulator, the draw's unmutated netlist fails
at power-on with seed 3 (link 1 never comes up). The workload and rxresets
runs fail in the same way there, and Verilator passes, so this is not caused
by the new run. The cause was not studied.
