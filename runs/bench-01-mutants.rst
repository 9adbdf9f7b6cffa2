=============================================================================
Bench 01: the partition's mutant draw
=============================================================================

1 What was run
==============

Sign-off's lock, design and bench checks of the top, the partition's mutant
draw and the top's mutant draw were run on the bench of commit 04b0e14, one
after another on three cores. The partition's draw places 30 mutants in
``cube_link`` and runs the top's bench against each, with the bar at 26.
Before this run it caught 25 (run at commit c6e0667).

2 Cause and fix
===============

No run read SEQ_ERRORS except the errors run, and it only required link 2's
count to grow by at least one. Mutant 25, the count enable stuck high,
therefore went unseen. Every run now ends by reading CRC_ERRORS, SEQ_ERRORS
and REPLAYS of each link (Interface, section 3.2). CRC_ERRORS must equal the
packets that the cube model corrupted since the last core reset, SEQ_ERRORS
the packets that it lost (Link protocol, section 5.3), and REPLAYS may not
exceed the good IRTRY packets from the cube. The mutant now fails every
run::

  latency  BENCH FAIL at 2498.580 ns (cycle 2665): link 0: SEQ_ERRORS reads
           2525, the cube lost 0 packets

Mutant 29 inverts one of the 32 compares with SEARCH, the one that takes a
lane's pulse position from its rising-edge sample. It shows only when that
lane's pulse lands on a rising ``rx_clk`` edge, and with seed 1 it never did
at any training. The registers run now retrains every link four times with
the cube's flits one UI later each time, so every lane's pulse is seen on
both edges, and SLIP0 and SLIP1 must read the same trained slips each time
(Link protocol, sections 4.1 and 4.2). The mutant keeps the links down::

  registers  BENCH FAIL at 18360.937 ns (cycle 19585): links not up after
             2000 cycles (cube states 1 1 1 1)

Both checks pass on the RTL with seeds 1 to 10 of the registers run and
seeds 1 to 6 of every run.

3 Results
=========

The sign-off results before and after the change are listed below.

==========================  =============  =============
Item                        Before         After
==========================  =============  =============
bench, 8 runs               pass, 6.1 s    pass, 8.4 s
registers run               15 us, 1.6 s   23 us, 2.5 s
partition draw, all         25 of 30       27 of 30
partition draw, control     18 of 20       18 of 20
top draw, all               26 of 30       26 of 30
top draw, control           16 of 20       16 of 20
partition draw, time        590 s          328 s
top draw, time              1,817 s        1,030 s
==========================  =============  =============

The simulation times are the sum of the eight runs' wall times. The top's
figures before are from the report of its last whole run, which used the
bench of commit c6e0667, unchanged since commit 5eb8eac. The draws' times
depend on the load of the machine. The partition's check reported::

  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent,
  1 set aside)
  pending/all: nothing fails under the pending row cube_link:mutants:all:
  remove the row

The row has been removed from ``signoff/pending``. Run again at commit
78b23ed, the check passes (27 of 30 and 18 of 20, 458 s).

4 Survivors
===========

The partition's draw leaves the mutants below. None of them is answered by a
check, for the reason given.

======  ======================================  ==========================================
Mutant  Change                                  Reason
======  ======================================  ==========================================
6       ``u_pin_reset_rx`` second clear stage   The receive side is still reset through
        stuck at 1                              the read side's clear request, a few
                                                ``rx_clk`` cycles later than from the
                                                pin, and released at the same edge,
                                                because that clear always ends after the
                                                pin's own synchronizer. Only the cycle in
                                                which link STATUS bit 1 falls moves,
                                                which a register read across the
                                                ``cfg_clk`` crossing cannot place.
15      SOLVE's code in the logic of ``step``   SOLVE no longer clears ``step``. After a
        reads as IDLE                           SOLVE that found no pulse, the next
                                                SEARCH runs 32 ``rx_clk`` cycles instead
                                                of 4, and an ALIGN after SOLVE looks 4
                                                cycles, which still span one pattern
                                                pair. Slips, boundary and link start are
                                                unchanged and only the training time
                                                grows, which no document bounds.
17      ``read_this_cycle`` true on retry       Equivalent. A write then also loads
        buffer writes                           ``hold_flit`` and sets ``hold_valid``,
                                                but both are read only during a replay.
                                                ``replay_start`` clears ``hold_valid``
                                                at the edge that starts the replay, and
                                                no write is made while it runs (Link
                                                protocol, section 5.4).
======  ======================================  ==========================================

Mutant 19 is proved equivalent by sign-off and mutant 7 set aside. The
control draw's survivors (100 and 108) and the top's eight are those of the
run before.

5 Not checked
=============

Gate-level simulation and coverage were not run with the new bench. The
partition's whole sign-off was not run again, so its record figures are
those of commit c6e0667.
