=============================================================================
Link model findings
=============================================================================

The link's retry, order and token rules are model-checked in Murphi before
the link-layer RTL settles. ``model/murphi/link_messages.m`` holds the
messages of both sides over a corrupting channel, and
``model/murphi/link_pipeline.m`` holds the router's tx and rx link-layer
pipelines cycle by cycle against a packet-level cube. ``make model`` runs
both, and each model's head states its sizes and what it leaves out.

1 Runs
======

The runs of ``make model`` are listed below, with 4 threads and a budget of
300 s each. A timeout or a log without a clean finish fails the target.

===============  ========================================  ==========  ======
Run              Errors in the run                         States      Time
===============  ========================================  ==========  ======
messages_errors  2 bad packets, either direction           2,184,832   42 s
messages_reset   1 bad packet, 1 router receive reset      2,240,320   41 s
pipeline         1 corrupted router flit                   4,555,275   49 s
===============  ========================================  ==========  ======

The message model checks token conservation in both directions (totals
modulo 32), in-order single delivery against the sender's retry buffer, RRP
within the unacknowledged entries, no good packet out of sequence outside the
drop state, and that traffic keeps flowing and every drop state ends from
every reachable state. The pipeline model checks the same safety properties
and a token return of at most 7 cycles from a freed receive-buffer entry to
the launch of the first UI that carries it. Its progress property did not
finish within the budget and was removed, so progress is checked at message
level only.

2 Findings and decisions
========================

The following table lists what the models found and what had to be decided.
Each counterexample is reproduced by flipping the named constant in the
model. The fixes are proposals for the link protocol document, which the
models already follow.

====  ==============================  ==============================  ==============================================
No.   Finding                         Decision                        Counterexample trace
====  ==============================  ==============================  ==============================================
M1    A second IRTRY can be sent      An IRTRY is never launched      ``RESEND_AFTER_TRIP`` false, 13 steps: RD
      while the replay for the first  within 64 cycles of the         (SEQ 1) is corrupted; the cube drops and
      is on its way, because an       previous one, counted from      sends IRTRY A, then IRTRY B before the
      IRTRY waits behind a replay in  that launch and whatever came   replay arrives; the router replays RD on A
      progress and the drop state     between, including the first    and again on B; the cube takes the first
      after a receive reset sends     IRTRY after a receive reset.    copy (REPLAY, SEQ 1) and then gets a good
      one at once. The duplicate                                      REPLAY packet with SEQ 1 while it expects 2.
      replay is a false sequence                                      With a receive reset the same duplicate
      error, and with 8 packets                                       follows from the IRTRY sent after the
      taken between the copies its                                    boundary search.
      SEQ aliases and it is taken
      as new.
M2    Section 6 does not exempt       A replayed flit neither takes   ``REPLAY_FREE`` false, 7 steps: RD is
      replayed flits from tokens.     nor waits for a token, because  corrupted, the cube sends IRTRY, the
      Taking one loses a token on     its token was taken when it     router replays RD with a second token and
      every replay.                   was first sent and the          the router's pool, the cube's buffer and the
                                      receiver stored no copy.        uncredited total add up to one flit short.
M3    An IRTRY whose RRP is the last  Kept as documented. The next    ``MARK_NEW_REPLAY`` true, 12 steps: a bad
      flit written gives an empty     IRTRY, 64 cycles later,         packet puts the cube in drop, the router's
      replay. No REPLAY packet        replays the new packet. Note    replay is empty, the cube resends IRTRY,
      follows, so the receiver stays  that REPLAYS counts empty       the router's next RD carries REPLAY and is
      in the drop state and discards  replays.                        taken, and the second replay sends it
      the next new packet. Setting                                    again, a good packet out of sequence.
      REPLAY on the next new packet
      instead races with the
      resent IRTRY.
M4    Section 6 says a total begins   The router's total starts at    None.
      at the receiver's buffer size   RX_BUFFER_DEPTH, the cube's at
      and then that the cube's        0, and the router's pool at
      totals begin at zero.           TOKEN_POOL.
M5    A replay may be restarted by    A replay starts or restarts     Not modeled as a variant.
      an IRTRY between the two flits  only after the tail of the
      of a packet, which breaks the   packet in flight.
      receiver's framing.
M6    A restart can meet a retry-     A restart drops the read in     ``CANCEL_STALE_READ`` false passes, because
      buffer read in flight for the   flight and sends NULL in that   one corrupted flit gives no restart during a
      old pointer.                    slot.                           replay. Unchecked.
M7    START has no stated use, since  Every IRTRY has START set.      None.
      every IRTRY sets it.
M8    The phase search after a        Packets in the search only      None.
      receive reset does not say      prove the boundary, and a
      whether its good packets        pending IRTRY is sent after
      deliver TOTAL and RRP.          it.
M9    Section 5.3 does not say what   An IRTRY still waiting when     None.
      happens to an IRTRY not yet     the drop state ends is
      sent when the drop state ends.  cancelled.
====  ==============================  ==============================  ==============================================

3 Not covered
=============

The models are far smaller than the RTL (a retry buffer of 4 entries, buffers
of 2 flits, two packets in flight), so SEQ aliasing in M1 is argued and not
shown. Neither model covers training, link restart, framing errors inside a
packet or the 64-cycle timer as a count. The pipeline model has no errors on
the cube's lanes and no receive reset, and it carries TOTAL modulo 8.
