=============================================================================
Design review
=============================================================================

The architecture of ``cube_router`` was reviewed before any design work, from
the requirements and the architecture alone. Each finding was shown with a
concrete failing case, and each fix is now part of the specification, the
Interface document or the Link protocol document. Later changes to the link
rules had a second review of the same kind.

1 First review
==============

The findings of the first review are listed below. Sections named in the Fix
column are those of the specification unless another document is named. A
run is a testbench run (``+test=`` name), and a report is one of the flow's
own scripts.

====  ==========================  ========  ==========================  ======================
ID    Failing case                Severity  Fix                         Status
====  ==========================  ========  ==========================  ======================
R1    The host holds              serious   Only flits that take space  fixed; passes
      ``rsp_ready`` low until 12            in the other side's input   at commit 0bb3c85
      response flits fill the               buffer take a token. NULL,  in run ``errors``
      receive buffer while                  IRTRY and training flits
      writes fill the cube's                take none (Link protocol,
      buffer. Both pools reach              section 6).
      zero, and the flit that
      would return tokens needs
      one itself.
R2    The host drops a bad        serious   An IRTRY with a good CRC    fixed; passes
      packet and its IRTRY is               and START set is always     at commit 0bb3c85
      corrupted, so the cube                acted on, even in the drop  in run ``errors``
      drops too. The dropping               state, and each side
      host then discards the                repeats its IRTRY every 64
      cube's IRTRY and both wait            cycles (Link protocol,
      forever.                              section 5.3).
R3    An error 10 to 14 flits     serious   Replayed flits pass the     fixed; passes
      back makes a replay of 20             stamping and CRC stages     at commit 0bb3c85
      to 28 cycles in which no              again with the current      in run ``errors``
      flit carries a fresh                  TOTAL and RRP (Link
      count, so a freed entry               protocol, section 5.4).
      returns its token after
      24 to 35 cycles.
R4    In the worst slot phase     serious   A freed entry is added      fixed; passes
      the token misses the                  into the total in the       at commit 0bb3c85
      header being stamped and              cycle it is stamped. The    in every run
      leaves on the tail after              path is counted at 5        (``token_return_cycles``)
      more than 7 cycles.                   cycles (section 6.2).
R5    Depth 12 leaves the cube    serious   The loop is counted         fixed; passes
      3.5 to 6 cycles, not 8.               (20.5 cycles plus the       at commit 0bb3c85
      With 8 the link carries               cube's turnaround), the     in run ``workload``
      0.44 flit a cycle and the             cube model's turnaround is
      block 1.7 to 1.8.                     stated, and the depth must
                                            cover the loop (section
                                            6.3).
R6    Headers from links 1 and    serious   The link tag carries the    fixed; passes
      3 reach arbitration in                host port in bit 20, so     at commit 0bb3c85
      cycle 4, but their host               arbitration needs no table  in run ``latency``
      port is known only after              read (Interface, section
      the tag-table read of                 2.4).
      cycle 5.
R7    The kit's retry-buffer      serious   The project writes its own  fixed; passes
      model ORs each write into             macro models, which         at commit 0bb3c85
      the old word and drives X             overwrite and hold their    in run ``errors`` and
      when idle, so every replay            output (section 1.2).       the four-state reset
      after 256 flits fails CRC.                                        simulation
R8    With both Gray pointers at  serious   Each side's reset is        fixed; passes
      13, ``rx_rst_n`` alone                carried into the other,     at commit 0bb3c85
      zeroes the write pointer              both are held until both    in run ``resets``
      and the reader sees 3                 are released, and the
      phantom entries.                      minimum lengths cover the
                                            pointer synchronizers
                                            (section 1.5).
R9    At SS the RVT launch stage  serious   SLVT launch cells on one    open; flat, the
      needs about 60 ps of a                leaf buffer, the window     per-lane report
      window, and at the top the            signed in flat timing,      misses by 6.2 ps
      partition's lumped arcs               views written without       setup and 17.0 ps
      add about 0.2 ``P``.                  ``set_driving_cell``        hold at SS and
                                            (section 5.2).              meets at FF, and
                                                                        the lumped arcs
                                                                        cost the top's own
                                                                        run about 70 ps
                                                                        (run signoff-21)
R10   The 52% outline at 3:1 is   serious   Channels may shrink to      fixed; the floorplan
      397 x 132 um and leaves an            abutment and the aspect to  check passes (run
      80 um band, short of the              2.8. The outline is         cube_router-03: band
      upright 84 um retry                   derived at RTL freeze, and  98.3 um at 52.9%)
      buffer and its halos.                 a miss of 52% is listed
                                            with its cause (section
                                            2.1).
R11   A tag macro's Liberty       minor     Macro clocks are gated by   fixed; power and IR
      gives 5.7 mW with both                their enables, and the IR   pass in sign-off at
      clocks running, against               analysis carries the        both levels (run
      the 2 mW of the IR basis.             larger of the basis and     signoff-01); the top
                                            the workload's figure       carries the basis on
                                            (section 4).                each SRAM, 1.57%
                                                                        (run signoff-11)
R12   An XOR2 merge's arc from    serious   The merge is an AO22 whose  fixed for the merge;
      one input depends on the              arcs have fixed             the window is still
      state of the other, and               conditions, and the window  open by 13.7 ps at SS
      ``tx_clk`` alternates                 of each edge is derived     (run signoff-21)
      between those states, so              from Liberty (section
      data minus clock misses               5.2).
      the window once OCV is
      added, even flat.
====  ==========================  ========  ==========================  ======================

The derivation of R12's fix showed that the falling edge at SS leaves only
about 2 ps for lane mismatch in SLVT. With the port buffer that sign-off
needs at every port, ideal lanes timed alone miss by 2.4 ps at SS (run
cube_link-08), so the
window at SS is carried as a risk of the specification's budget (section
5.2 of the specification). The top's own run times each partition as one
Liberty cell, whose tx arcs take OCV on the whole partition clock path with
no reconvergence credit, so its tx rows are listed as a limit of that
method, and flat timing judges the window.

2 Second review
===============

The second review covered the link's reset and replay rules. Its findings are
listed below.

====  ==========================  ========  ==========================  ======================
ID    Failing case                Severity  Fix                         Status
====  ==========================  ========  ==========================  ======================
S1    A receive reset cleared     serious   Sequence state and the      fixed; passes
      the sequence number and               return pointer are cleared  at commit 0bb3c85
      return pointer that the               only by core reset or a     in run ``resets``
      cube still relied on, so              link start. A receive
      the next packets failed               reset ends in the drop
      the sequence check for                state, which requests a
      ever.                                 replay from the kept
                                            pointer (Link protocol,
                                            section 4.3).
S2    After a core reset alone    serious   A core reset restarts the   fixed; passes
      the cube's old responses              link with the training      at commit 0bb3c85
      could answer new requests             pattern, which makes the    in run ``resets``
      that reused their tags.               cube discard its old
                                            state. No request is taken
                                            until the link is up, and
                                            responses whose tag index
                                            is not in use are
                                            discarded (Link protocol,
                                            section 4.2; Interface,
                                            section 2.4).
S3    Return tokens were lost     serious   Every header and tail       fixed; passes
      when a flit carrying them             carries a running token     at commit 0bb3c85
      was dropped and not                   total modulo 32, so a       in run ``errors``
      replayed.                             dropped or repeated flit
                                            loses nothing (Link
                                            protocol, section 6).
S4    Stored slips did not        serious   The boundary's UI offset    fixed; passes
      restore the flit boundary             is kept with the slips,     at commit 0bb3c85
      after a receive reset, so             and the two ``rx_clk``      in run ``resets``
      the link never framed                 phases are searched until
      again.                                four packets pass CRC
                                            (Link protocol, section
                                            4.3).
S5    An asynchronously           serious   The reset synchronizer's    fixed; passes
      asserting reset reached               output passes two more      at commit 0bb3c85
      running core logic as an              plain flops, so assertion   in run ``resets``
      untimed data signal.                  is synchronous too (Units,
                                            section 1).
====  ==========================  ========  ==========================  ======================

The status of each row gives the run that shows the fix. Bench runs were
made in Verilator and in the simulator at the commit named. A third set of
findings came from the protocol models. The Model findings document lists
them, and the fault they found (M1, retry requests spaced at the receiver)
was fixed at commit fc2d8d8.
