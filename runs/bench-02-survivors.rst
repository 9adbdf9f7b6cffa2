=============================================================================
Bench 02: survivors of the partition's mutant draw
=============================================================================

1 What was run
==============

The partition's last draw, in the main build folder, left mutants 6, 15 and
17 of the ``all`` draw and 100 and 108 of the control draw alive. Each was
studied against its RTL and the documents, and single mutants were run on a
copy of the draw's mutated netlist with the bench of the branch. After the
changes, sign-off's mutant draw of the partition was run at commit 9f1261b,
and the top's lock, design, bench and coverage checks and then its mutant
draw at commit 7e3f670. Both commits hold the bench of commit f3f8e30. Every
run used three cores, one after another.

2 Cause and fix
===============

2.1 Mutant 100, caught
----------------------

The mutant pops a flit after every one-flit packet as if it were a tail.
Flits arrive every two cycles, so the FIFO is empty in that cycle, except
where the rising edges of a fast ``rx_clk`` pass those of ``core_clk``. Two
flits then become readable one cycle apart (Specification, section 1.6). The
ppm run now starts link 0's ``rx_clk`` so that this happens near cycle
1,500 and sends 64 held write responses across it as one burst. The lost
response makes SEQ_ERRORS read 1 where the cube lost no packet (Link
protocol, section 5.3)::

  ppm  BENCH FAIL at 7835.310 ns (cycle 8357): link 0: SEQ_ERRORS reads 1,
       the cube lost 0 packets

The RTL passes the ppm run with seeds 1 to 7 on the draw's unmutated
netlist and with seeds 1 to 6 in the simulator, and the mutant fails with
seeds 1 to 7.

2.2 Mutant 17, proved equivalent
--------------------------------

The mutant takes every retry-buffer write as a read, so ``read_inflight``,
``hold_valid`` and ``hold_flit`` load after a write. Writes come only in
phase 1 and never while a replay is active, and the three registers are read
only during a replay, whose start clears ``hold_valid``. ``make
prove-read-flag`` (``scripts/prove_read_flag.sh``) builds a miter of
``tx_link`` and the mutant on shared inputs, from a start of zeros and with
no reset assumed. Besides equal outputs and registers it claims that a
write comes only in phase 1 and never during a replay, that an open packet
during a replay is a replayed one and keeps the replay active, and that
the three registers agree during a replay (``hold_flit`` while it is in
use). ABC's PDR proved all eight claims::

  Invariant F[23] : 3700 clauses with 0 flops (out of 3328) (cex = 0, ave = 4.44)
  Verification of invariant with 3700 clauses was successful.  Time =     4.14 sec
  Property proved.  Time =    65.09 sec

The whole make target took 68 s on one core at commit 7e3f670.

A copy whose read flag is ``rb_ce && rb_we`` fails the same miter in frame
13, so the claims are not empty. The equivalence check of ``tools/`` gave no
answer in 300 s, twice (``tools/eqcheck/read_flag.log``). The proof covers
``tx_link`` under any inputs, so it holds inside ``cube_link`` too. Sign-off
still counts the mutant as a survivor, because its own proof stops after
about a minute.

2.3 Mutants left
----------------

The three mutants below have no check, for the reasons given.

- Mutant 6 leaves the receive side to be reset through the read side's
  clear request (``u_pin_reset_core``, ``clear_request``, ``u_write_reset``),
  about 5 cycles after ``rx_rst_n`` falls instead of 2. Release is set by
  that same path in both designs. In the cycles between, only ``rx_deskew``
  runs on. Its flits go to a FIFO whose read side is already in reset and
  whose write pointer is then cleared, and its ``trained`` level falls about
  3 cycles later. That moves the cycle in which link STATUS bit 1 falls, and
  lets the transmitter leave its training pattern only if training would end
  inside those cycles. The latencies of the ``trained`` crossing, the
  register read and the transmit slot are not stated, so no check can place
  3 cycles against the specification.
- Mutant 15 keeps ``step`` at 4 through SOLVE. A SEARCH after a SOLVE that
  found no pulse then runs 32 cycles instead of 4, and an ALIGN after SOLVE
  runs 4 cycles, which still hold one training pair. Slips, boundary and
  link start are unchanged. In the last draw the unmutated runs brought every
  link up after 12 to 16 of the cube's pairs and the mutant's registers run
  after 12 to 15, so only the training time can grow, and no document bounds
  it.
- Mutant 108 drops a pending slip apply when a restore after a receive reset
  starts first. Both are pending only if a slip write lands in the very
  cycle in which the receive side leaves reset. A trial pass wrote a wrong
  slip on lane 5 of link 3 and the right slips during a receive reset. It
  failed on the unmutated design::

    rxresets  BENCH FAIL at 6689.062 ns (cycle 7135): request 3669 (host 1
              cube 31) not answered after 1500 cycles, state 4

  The apply goes first at the release, and the restore of the kept slips,
  which are the wrong ones, follows it. The Interface document (section 3.2)
  takes a write at once while the link is up, and the Link protocol
  (section 4.3) restores the stored slips after a receive reset, but neither
  orders the two. The trial was therefore not kept, and the order is an open
  question for the specification.

3 Results
=========

The sign-off figures before and after are listed below. The figures before
are from the last whole runs in the main build folder, whose check times
include the load of the other checks.

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
partition draw, all             27 of 30 (90%)      27 of 30 (90%)
partition draw, control         18 of 20 (90%)      19 of 20 (95%)
partition draw, time            1,105 s             306 s
top bench, 8 runs               pass, 259 s         pass, 62 s
top coverage, lines             99.784%             99.784%
top coverage, branches          99.374%             99.374%
top coverage, time              307 s               69 s
ppm run, simulated              8 us                10 us
top draw, all                   26 of 30 (86.7%)    26 of 30 (86.7%)
top draw, control               16 of 20 (80%)      16 of 20 (80%)
top draw, time                  1,745 s             614 s
==============================  ==================  ==================

Mutant 17 still counts as a survivor in the partition's draw, so the ``all``
figure does not move. The top's draw left the same eight survivors as before
(5, 7, 20 and 25, and 94, 106, 108 and 109 of the control draw), which this
record did not study. Both of its bars are still met. The partition's check
reported::

  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

4 Not checked
=============

Gate-level simulation was not run with the new ppm run, and the partition's
and the top's whole sign-off were not run again. Mutants 6 and 15 were argued
from the RTL and the draw's logs, not proved, and the top's survivors were
not studied. The proof of mutant 17 starts both designs from zeros, as
sign-off's own proofs do, and models the clock gates' latches on one global
clock.
