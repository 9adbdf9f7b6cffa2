=============================================================================
Sign-off 10: the candidate with the mends of run signoff-09, not kept
=============================================================================

1 What was run
==============

A clean clone of commit ea76be2 ran ``make THREADS=8 ECO_SIGNOFF_CORES=6
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record signoff`` with sign-off 1.6d.
The commit brings back the four layout changes of run signoff-09 and mends
that run's three failures:

- a buffer of its own at each of the partition's test ports (scan_en met
  six repair buffers and 20.5 fF at the pin);
- HB1xp67 in place of BUFx2 as the top's delay on each partition chain end;
- the rx FIFO's count assertion judged only after 15 clocks of reset on the
  read side (an RTL change, with run signoff-09 as its reason).

While the top's sign-off ran, timer probes and a partition build of run
cube_link-15 ran beside it on up to seven cores. The own checks were
stopped during the top's lane report, and the views were not written,
because the next candidate (run signoff-11) had started.

2 Results
=========

The partition ended SIGNOFF OPEN on its tx window alone, with 25 checks
passed: -5.0 / -13.4 ps at SS, -0.6 / -2.1 at TT, and met at FF
(+0.3 / +2.0), the first layout to meet the window at FF.

The top ended SIGNOFF FAIL, with 21 checks passed. The three failures of
run signoff-09 are gone: no partition pin breaks the slew limit, and every
gate-level run passes from all four starts. Two new ones came up:

- ``electrical``, slew at every corner and mode: ``input744/A``, the buffer
  of ``scan_in[13]``, 0.437 ns at SS against 0.32. The net from the port
  to its buffer is held, and placement had pulled the buffer 440 um toward
  the start of its chain; 27 input port buffers lay more than 150 um from
  their pins, 16 of them on scan_in ports;
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``: an error, not a
  finding. Sign-off's timing audit in shift mode at SS had not finished
  after the 60 minutes allowed. In run signoff-09 the same audit took 59
  minutes, with the machine otherwise idle.

Own checks that had run by the stop, flat timing of both netlists:

=================================  ======================  ======================
Figure                             run signoff-09          this run
=================================  ======================  ======================
top tx flat, SS (setup / hold)     -9.1 / -16.7 ps         -9.1 / -16.8 ps
top tx flat, TT                    -2.7 / -3.0 ps          -2.3 / -2.7 ps
top tx flat, FF                    -1.0 ps / met           -0.7 / +1.1 ps
core_clk, functional, SS           --                      +59.4 / +18.4 ps
=================================  ======================  ======================

3 Decision
==========

Not kept as a release. The top's input port buffers farther than 150 um
from their pins move back beside them once the tree is built (commit
eb59162), and the top's sign-off gets twice the time-outs (``patience =
6``, commit 15433dc). The next candidate is run signoff-11, on a clean
clone, with no other work on the machine during the top's sign-off.
