=============================================================================
Bench 05: survivors of the release draws
=============================================================================

1 What was run
==============

Release run signoff-05 (commit 9a4b92e) left mutants 5, 7, 20 and 25 of the
top's ``all`` draw and 94, 104, 106 and 107 of its control draw alive, and
17 and 108 of the partition's draw. Each was read against its RTL and the
Specification, Interface and Link protocol documents.

Each top survivor was run, as in records bench-02 and bench-04, on a copy of
the draw's mutated netlist with the bench of the branch, in the simulator
from a start of zeros. Beside the netlist ran the draw's unmutated copy of
the top on the same inputs, and the two were compared at every top output a
quarter period after each ``core_clk`` edge. That gave 170,270 compared
points a mutant over the nine runs at seed 1. Mutants 5, 20, 25, 104, 106
and 107 changed no output there, and every run passed for every survivor.
A probe of the receive FIFO
was added to another copy of the bench. The copies stay in ``build/`` and
are not kept. Two survivors were then proved with Yosys and ABC's PDR.

Sign-off's lock, design and bench checks ran at commit 0744c56, and both
draws at commit dc0089a. The bench, the RTL and the sign-off configuration
are the same at both commits and at every later commit of this record. All
runs used three cores or fewer, one after another.

2 Cause and fix
===============

No survivor is observable at the ports under the documented behaviour in a
way that a check can be written for, so the bench is unchanged. Two are
proved harmless here and one in record bench-02, three are argued, and four
stay listed.

2.1 Mutant 7, proved harmless
-----------------------------

The host output queue of response path 1 pushes whenever a flit is
delivered, without its ready. A grant is only given while the queue is sure
to have a slot for the flit one cycle later, so the ready is low only in the
first cycle of a core reset, when the stage register can still deliver. The
mutant then writes that flit into the head slot, whose valid bit the reset
clears, and ``host1_rsp_flit`` shows it until the next response while
``host1_rsp_valid`` is low. The Interface (section 2.1) gives a flit meaning
only while its valid is high. The comparison found exactly that in the
resets run, at 1,010 points, and no other difference in any run.

``make prove-output-queue`` builds a miter of ``response_path`` and the
mutant on shared inputs from a start of zeros, with no reset assumed. It
claims equal outputs, ``host_flit`` equal while ``host_valid`` is high,
equal registers, equal data in every valid slot, slots filled in order and
no stage flit while the last slot is full. PDR proved it::

  Property proved.  Time =     5.00 sec

A copy that claims ``host_flit`` equal in every cycle fails in frame 3.

2.2 Mutant 106, proved harmless
-------------------------------

A link start no longer clears the replay read pointer of link 0. The same
start clears ``replay_active``, and the next replay loads the pointer from
``last_acked`` before its first read. Until then the pointer reaches
``rb_addr`` only in the second slot cycle, with ``rb_ce`` low, when the
retry buffer ignores its address. No top output moved in the comparison.

``make prove-read-pointer`` builds the same kind of miter on ``tx_link``.
It claims equal outputs but ``rb_addr``, ``rb_addr`` equal whenever
``rb_ce`` is high, equal registers but the pointer and ``rb_addr``, and the
pointer equal during a replay::

  Invariant F[23] : 3176 clauses with 0 flops (out of 3328) (cex = 0, ave = 3.91)
  Property proved.  Time =    86.92 sec

A copy that claims ``rb_addr`` equal in every cycle fails in frame 11.

2.3 Mutants 25 and 104, equal from reset
----------------------------------------

Mutant 25 clears ``last_seq`` and ``return_pointer`` of link 1 only at a
link start, not at a core reset. After a core reset the FIFO's read side
stays in reset until the write side's clear has come back (Specification,
section 1.5). ``link_regs`` leaves reset with ``rx_in_reset_before`` set
and ``link_up`` low, so the end of that wait always raises ``link_start``.
Before it the receiver takes no packet, because the link is not up, and the
transmitter sends only its training pattern, which carries no RRP. Both
registers are therefore cleared before they are read.

Mutant 104 clears ``train_pending`` of link 3 in every cycle without a
command start. A link start is followed by its command in the next cycle
unless the receive side is in reset, and there the mutant loses the
command. The link is then down, so the end of that receive reset raises a
second link start, which trains as the RTL does after it has cancelled its
own first command. A scratch run of the comparison wrote RETRAIN to link 3
in six receive resets. In each the link start came with the receive side in
reset and a second one followed its end, and no output differed.

Neither was proved, because each argument needs the receive FIFO and the
transmitter beside the module that holds the mutant.

2.4 Mutant 20, not reached
--------------------------

Bit 1 of link 1's read pointer, as the FIFO's write side sees it, is stuck
at 1. The writer then takes the FIFO for full when it sees five entries in
use at read pointer 7 or 15, and can miss a full FIFO at other pointers. By
the count of the Specification (section 1.6) the writer sees at most five
entries in use once it has written, so at most four when it writes. The
probe found at most three on every link in all nine runs, the ppm run
included. Neither case of the mutant is reached while the FIFO works as
specified.

2.5 Mutant 107, needs a cube without a token
--------------------------------------------

The receive buffer of link 1 always has room for a two-flit packet. Such a
packet meets 14 of the 15 entries in use only if the cube sends it with one
token, because the router's totals grant exactly the buffer (Link protocol,
section 6). RETRAIN is written only while no request is outstanding
(Interface, section 4), so the buffer is empty at every link start. What the
router does with a packet for which the cube had no token is not stated, so
the mutant stays listed.

2.6 Mutant 5, training time only
--------------------------------

Bit 17 of the even UI is left out of ``start_seen`` on link 2. While it
waits for a TS_A, the receiver then takes one that lines up on every lane
but lane 17, and the check of the following pairs fails in its first cycle
and starts a new search. With SLIP_MANUAL set the receiver goes back to the
wait and takes the next TS_A, as the RTL does. Only the training time
changes, and only after a pattern in which lane 17 alone is out of line. It
is shorter where the search gave lane 17 a wrong slip, and about one pair
longer where the cube spoiled lane 17 of the TS_A that would have been
taken. The bound of the Link protocol (section 4.2) does not hold after a
spoiled pair, and the comparison found no difference, so the mutant stays
listed.

2.7 Mutant 94, recovery time only
---------------------------------

With ``settle_restore`` of link 3 stuck at 0, ``resync_start`` never
rises. The phase search after a receive reset then counts from the release,
which already sets ``searching``, instead of from the restore of the kept
slips five cycles later, so its first phase ends earlier. Link 3's first
IRTRY after each receive reset of the rxresets run was as below, in cycles
after the pin rose.

=============================  ==========  ==========  ==========  ==========
Receive reset of link 3        1           2           3           4
=============================  ==========  ==========  ==========  ==========
RTL                            99.9        103.0       38.8        38.1
mutant                         95.9        93.0        38.8        38.1
=============================  ==========  ==========  ==========  ==========

The Link protocol (section 4.3) gives each phase 64 cycles but does not say
where the first one begins, and in the RTL the first phase already holds
fewer than 64 cycles of flits in the kept slips. The mutant stays listed.

2.8 Mutants 108 and 17 of the partition
---------------------------------------

Mutant 108 drops a slip write that lands in the first five cycles after the
receive side of link 0 leaves reset, because the restore of the kept slips
starts first and takes the apply with it. Record bench-02 (section 2.3)
found that the RTL lets the restore win over a write made during the reset.
A rule that a write is always taken would therefore fail the RTL, and a
narrower one would rest on the RTL's own reset latencies, which the
documents give only as a range. Nothing was added to the specification, and
the mutant stays listed. Mutant 17 is equivalent, as proved in record
bench-02, and was left alone.

3 Results
=========

The figures before are from release run signoff-05 at commit 9a4b92e, whose
check times include the load of the other checks. The figures after are
from this record's runs.

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
top bench, 9 runs               pass                pass, 51 s
top draw, all                   26 of 30 (86.7%)    26 of 30 (86.7%)
top draw, control               16 of 20 (80%)      16 of 20 (80%)
top draw, time                  1,291 s             856 s
partition draw, all             29 of 30 (96.7%)    29 of 30 (96.7%)
partition draw, control         19 of 20 (95%)      19 of 20 (95%)
partition draw, time            454 s               378 s
==============================  ==================  ==================

The bench group reported::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        18 of 18 items passed, 51 s

The lock check compared the project with the lock folder beside the work
checkout. Another checkout's whole sign-off ran on the machine during both
draws, so their times include its load. The draws reported::

  top:       86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
             80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
  partition: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
             95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Both draws left the same survivors as the release run, because the bench
did not change and sign-off's own proofs still stop after about a minute.
The top's draw at commit dc0089a numbers its control survivors 94, 106, 108
and 109 (``train_pending``, the read pointer and ``store_room`` moved up by
two), and this record keeps the numbers of the release run.

4 Not checked
=============

Mutants 5, 94, 107 and 108 stay alive and listed. Mutants 25 and 104 are
argued, not proved, and mutant 20 rests on the Specification's count and a
probe at seed 1. The comparison ran at seed 1 only, in the simulator from a
start of zeros rather than in Verilator from random starts, and both proofs
start from zeros with no reset assumed, as sign-off's own proofs do. Coverage,
gate-level simulation and the whole sign-off were not run again, because
the bench and the RTL did not change.
