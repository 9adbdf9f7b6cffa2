=============================================================================
Census 03: hold repair without padding
=============================================================================

1 What was run
==============

The runs started from release 1.6 as rebuilt in run signoff-16, whose
layouts equal those of run signoff-15. Each was built with four threads in
a build folder of its own.

- A probe of the top's global-route stage. It ran the stage's own steps on
  the tree stage's database (the hook, the global route, repair_design) and
  then read the hold slack at every SRAM input pin at SS and FF, before and
  after the stage's hold repair. It was run once with the repair as the
  flow gives it and once with the router's option that leaves endpoints
  alone when they meet the margin.
- Layout A1: the top rebuilt from its tree stage with that option in the
  tree and global-route stages, the ECO as before.
- Layout A2: the top rebuilt from its tree stage with the option in the
  tree, global-route and ECO stages (commit ef115b1).
- Layout B1: both levels built from synthesis with the option in every
  stage of both.
- Layout B2: as B1, with a buffer at each rx data pin of the partition.

Each layout was judged by sign-off's parasitics, slack and electrical
checks. Layouts A1, A2 and B2 were also judged by ``make check-flat``,
and A1 and A2 by ``make check-clocks`` and ``make check-census``.

2 Cause
=======

At the top's global route of release 1.6, 24 endpoints missed the 10 ps
hold margin, 18 of them on ``u_retry_buffer2``'s SRAM (worst -3.3 ps at
FF). The repair inserted 847 hold buffers. Its first four passes, with
166 buffers, brought every endpoint over the margin (worst +12.4 ps), and
the passes after them added 681 buffers with the worst slack unchanged.
After the repair no retry buffer's SRAM input pin read less than 42 ps of
hold slack at FF, against 24 to 48 ps before it on the three other retry
buffers. With the option, the repair inserted 35 buffers, and the worst
SRAM pin read 10.5 ps. The tree stage and the ECO pad in the same way. At
the ECO of layout A1 the repair found 16 endpoints under its 5 ps margin
and inserted 291 buffers, and 133 more for two shift-mode endpoints.

3 Fix
=====

``flow/scripts/hold_repair.tcl`` gives every hold repair of a level the
router's option against padding when the level sets ``HOLD_PADDING = 0``,
the stock global-route stage's repair included. The top sets it. The
partition keeps its repairs as they were, because every change of its
layout moves its tx window (section 5).

4 Results
=========

The table below gives the top before (release 1.6, run signoff-16) and
after (layout A2). The partition is the same in both, so the cells of both
levels count its 22,741 four times. Sign-off's slack and electrical checks
on A2 fail on the top's six tx 'tool:' rows alone, as before, and flat
timing fails on the tx groups alone.

=====================================  ================  ================
Figure                                 release 1.6       layout A2
=====================================  ================  ================
top's hold buffers                     1,602             517
of them on the SRAM pins               773               133
of them on scan inputs                 63                20
top's placed cells                     38,876            37,784
placed cells, both levels              129,840 (126.1%)  128,748 (125.0%)
cells added by the top's ECO           213               33
core paths flat, SS (setup / hold)     +36.9 / +23.4 ps  +45.5 / +23.4 ps
core paths flat, FF hold               +7.5 ps           +7.0 ps
flat shift-mode hold, SS / TT / FF     +23.4 / +12.6 /   +23.4 / +12.6 /
                                       +7.5 ps           +7.0 ps
tx window flat, SS (setup / hold)      -6.9 / -17.4 ps   -6.9 / -17.4 ps
tx window flat, FF (setup / hold)      +0.7 / +2.7 ps    +0.7 / +2.7 ps
core_clk register skew, derated, SS    99.4 ps           97.4 ps
core_clk register skew, derated, FF    86.9 ps           92.1 ps
=====================================  ================  ================

The skew figures are the worst setup pairs of ``make check-clocks``
(limit 100 ps). In A2 both join ``u_link1`` and ``u_retry_buffer1``'s SRAM.
Layout A1 gave 925 hold buffers at the top, 147 of them on the SRAM pins,
and a derated register skew at SS of 96.8 ps. Its flat timing equalled
release 1.6's in every group but core_clk setup at SS (+30.1 ps).

5 Not kept
==========

Layout B1 cut the partition's hold buffers from 918 to 623, but sign-off's
electrical check failed on its 32 rx data pins, each of which drove its two
capture flops with no buffer between. The placement's port buffering
leaves these pins alone. In release 1.6 the only buffer at each of them is
a hold buffer that the padding put there, which is how that release passes
the check. Layout B2 added an explicit buffer (``BUFx2``) at each rx pin,
in the row under its capture flops. It passed the electrical check, held
455 hold buffers in the partition, and held about 1,640 fewer cells over
both levels than release 1.6, by a count of the routed DEFs. But its tx window moved: the partition missed setup at TT by
0.2 ps (met by 0.7 ps before) and hold by 0.6 ps (1.2 before), the top's
flat tx window missed setup at FF by 0.7 ps (met by 0.7 ps before), and
flat shift-mode hold missed by 15.7 ps at SS on ``scan_out[1]``, whose
chain end the partition now launched earlier. Both layouts were dropped.

6 Not checked
=============

The partition's rx pins still pass the port-buffer rule only through the
hold buffer at each of them, which the partition's padded repair puts
there. No chain-end delay was picked for layout B2, and no centring of its
tx window was tried.
