=============================================================================
Bench 06: five RTL faults and their tests
=============================================================================

1 What was run
==============

Five faults of release 1.7's RTL (commit ab17ec3) broke rules of the Link
protocol, the Interface and the Specification. A test was added for each
from those documents, and each fault was then mended at its cause. The
runs below judge the tests and the mends.

- The bench of sign-off (``--only bench``, seed 1) and ``make
  test-link-regs`` on release 1.7's RTL with the new testbench.
- The same on the mended RTL, and the eleven bench runs again at seeds 2 to
  7 in the simulator of sign-off's bench.
- Each mend taken back alone from the mended RTL, with the runs that
  should then fail, so that every test is seen to fail on its own fault.
- Sign-off's coverage and both mutant draws on the mended RTL with the new
  testbench, and the three mutant proofs (``make prove-read-flag``,
  ``prove-read-pointer``, ``prove-output-queue``) on the mended RTL.
- A probe copy of the bench, not kept, that printed when ``tx_clk0`` first
  rose after each core reset of run ``resets``.

Gate-level simulation of the new runs was left to the release run
(signoff-18).

2 Faults and mends
==================

2.1 REPLAY on a new packet after an empty replay
------------------------------------------------

``tx_link`` set its REPLAY mark at every replay start and cleared it only
on the first sequenced packet selected after it. After an empty replay (an
IRTRY whose RRP is the last flit written, model finding M3) that packet
was a new request. It ended the cube's drop state, and the cube's IRTRY
resent 64 cycles later then replayed it, so the cube took it twice. The
mark now goes only on a replayed packet and is cleared when the replay
ends (commit ba11b81).

2.2 A register access undone by a core reset
--------------------------------------------

The core side of ``register_port`` carries an access out at its start and
raises its acknowledge. A core reset then cleared the register written and
the acknowledge, but an acknowledge already in the ``cfg_clk``
synchronizer moved the cfg side on to raise ``csr_ack``, and the access was
never run again. The cfg side now takes the core reset through a
``reset_sync`` of its own on ``cfg_clk``, whose new early output asserts
as the pin falls. ``csr_ack`` is not raised for an access during which a
core reset fell, the cfg side returns to idle, and it launches the access
again once the synchronized core reset has ended (commit 7a77cb5). Only
the ``csr_ack`` flop takes the early reset at the edge that would raise it.

2.3 Slips cleared by a receive reset
------------------------------------

A receive reset clears ``trained`` and the slips on one ``rx_clk`` edge.
``link_regs`` kept the slips whenever the synchronized ``trained`` had been
high for two cycles, so slips that settled one ``core_clk`` edge ahead of
``trained`` were kept as zero and restored after the release. The slips and
offset now pass three synchronizer flops and ``trained`` two, so the
cleared slips reach ``slip_kept`` only once ``trained`` is low there
(commit 9cd865c). Because each crossing is bounded at one period, each
first stage takes the new value on one of two neighbouring edges, and the
extra flop covers that edge.

2.4 Training pattern out of pairs
---------------------------------

``link_regs`` left a core reset with ``rx_in_reset_before`` set, so the end
of the receive FIFO's clear round trip started the link a second time, 10
to 18 cycles into the pattern, and ``tx_link`` sent TS_A after TS_A. At a
RETRAIN from a running link, the flit selected in the start cycle left as
TS_B ahead of the first TS_A. A receive reset now starts the link only
when it began after the core reset, a start during training keeps the
pattern's pairs, and the flit selected in the start cycle leaves as TS_A
with TS_B next (commit 25b4bcc).

2.5 The same excess slip on every lane
--------------------------------------

``rx_deskew`` takes the latest pulse as the one followed by four empty UIs,
circularly over its 8-UI window. A one of the cube's last NULL packet in
the window of the first TS_A pulse wrapped round, hid the real latest pulse
and was taken for it, which gave every lane the same excess, and ALIGN and
VERIFY accept a common excess. The smallest solved slip is now taken off
every lane and the boundary parity moved by it (commit d577359).

3 Results
=========

The table below gives the first failure of each test, at seed 1, on
release 1.7's RTL, on the mended RTL with only that fault's mend taken back,
and on the mended RTL (commit eef935a).

========================  ==============================  ==============================  ========
Fault and test            Release 1.7's RTL               Only this mend taken back       Mended
========================  ==============================  ==============================  ========
1, run errors             every run fails on fault 4      link 1: REPLAY on FRP 0 SEQ 1   pass
                          first                           (newest FRP 255)
2, run csrreset           every run fails on fault 4      ROUTE[29] reads 80000003        pass
                          first                           after a reset 27.4 ns into the
                                                          write of 80000002
3, make test-link-regs    restore sends slips 0 (trained  the same, 4 checks failed       pass
                          1b1b2d2d36360e0e) and offset 0
4, every run              link 0: TS_A after a TS_A at    the same in every run           pass
                          66.8 ns (run workload)
5, run slips              11 of 16 retrainings read       5 of 20 retrainings read SLIP0  pass
                          SLIP0 ffffffff (first form of   ffffffff (run as in commit
                          the run)                        eef935a)
========================  ==============================  ==============================  ========

With only fault 4's mend added to release 1.7's RTL, runs errors and
csrreset failed as in the middle column and run slips, in its first form,
passed. With only fault 5's mend taken back, that form caught nothing at
seeds 1 to 12, because which retraining shows the fault depends on where
the router's search windows fall against the end of the cube's NULL
packets. The run now retrains link 0 20 times, and the cube sends 0 to 4
NULL flits more after its own training, with its flits starting on each UI
in turn, which walks the end of the NULL packets over two turns of the
router's search. It then caught the fault in 4 to 8 of the 20 retrainings
at each of seeds 1 to 12. The eleven
runs passed on the mended RTL at seeds 1 to 7 (77 runs, at commit
eef935a), and the bench of sign-off reported at commit baa306c::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        20 of 20 items passed, 69 s

The draws on the mended RTL with the new testbench are compared below
with release 1.7's (run signoff-17).

==============================  ==================  ==================
Item                            Release 1.7         Mended
==============================  ==================  ==================
top draw, all                   26 of 30            27 of 30
top draw, control               16 of 20            17 of 20
partition draw, all             29 of 30            29 of 30
partition draw, control         19 of 20            19 of 20
coverage, top                   pass                pass, 74 s
==============================  ==================  ==================

The two survivors that record bench-05 had only argued, a ``last_seq``
reset of link 1 and a lost ``train_pending`` of link 3, are caught now,
because both arguments rested on the second link start of fault 4. The
survivors left are the same mutants as before, numbered anew by the draw:
bit 17 of ``start_seen`` on link 2, the host output queue's push (proved
harmless, ``make prove-output-queue``), bit 1 of link 1's synchronized read
pointer, ``settle_restore`` of link 3, the link start of link 0's replay
read pointer (proved harmless, ``make prove-read-pointer``) and the room
check of link 1's receive buffer, each for the reason of record bench-05.
The three proofs still pass on the mended RTL.

The probe saw ``tx_clk0`` rise 6.75 cycles after each rise of
``core_rst_n``, which the bench places a quarter period after a
``core_clk`` edge. That is the four flops of the reset synchronizer, the
two ``core_reset`` registers ahead of the partition's launch flops and the
launch edge, so the Integration notes give seven cycles, or eight where the
pin rises within a setup time of an edge.

4 Not checked, and weaknesses
=============================

- Run slips catches fault 5 only in some retrainings of each seed, and
  keeps the ``rx_clk`` phase of its seed through the run. Seeds above 12
  were not run.
- The pattern check does not judge a zero flit in the first UIs after
  ``tx_clk`` starts again after a core reset, because the pins cannot show
  whether it precedes the link start. The launch register sends zeros there
  until the first flit is loaded.
- The REPLAY check assumes that the wire to the cube loses nothing, as in
  this bench, and takes an FRP more than 128 entries behind the newest as
  old.
- A core reset that falls within the setup window of the ``cfg_clk`` edge
  that would raise ``csr_ack`` may leave the access acknowledged. The test
  keeps both edges of ``core_rst_n`` 1.2 ns from every ``cfg_clk`` edge.
- An access in progress at a core reset may be carried out twice after
  it, once by the core side, which still sees the request, and once more
  after ``csr_ack`` was held back. The Specification (section 1.5) states
  this.
- The slip mend relies on the crossing bound of one period, which sign-off's
  timing holds, to keep the two first stages within one edge of each other.
