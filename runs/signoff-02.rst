=============================================================================
Sign-off 02: whole runs of both levels after closure
=============================================================================

1 What was run
==============

The whole sign-off was run on the partition of run cube_link-07 and on the
top of run cube_router-09, every mode and corner, at commit 774bfeb. The
figures of both levels had been recorded (``--record``) on the same
layouts at commits a32614b and 7372045. The partition's run took about 18
minutes on 5 cores and the top's about 31 on 9.

2 Results
=========

Both runs end open, with only pending items left::

  SIGNOFF OPEN cube_link (not signed off): 25 passed; open: slack, sdc
  SIGNOFF OPEN cube_router (not signed off): 28 passed; open: slack, levels

The lines below are from the top's run::

  OPEN  slack        36 of 42 items passed, 177 s
  PASS  lvs          7 of 7 items passed, 517 s
  PASS  ir           2 of 2 items passed, 799 s
  PASS  mutants      2 of 2 items passed, 1821 s
  PASS  drc          3 of 3 items passed, 1850 s
  PASS  clocks       13 of 13 items passed, 1865 s
  PASS  sdc          26 of 26 items passed, 1866 s
  OPEN  levels       0 of 1 items passed, 0 s

The open slack items are the tx window at both levels. The partition's
sdc item is the tx_data window that its locked limits cannot state, and
the top's levels item follows the partition's open run. Each is listed in
``signoff/pending`` with its figure.

3 Not checked
=============

Antennas, the frozen table and rebuilt views were not applicable. The tx
window is judged at the top by the project's flat timing, which is not
part of these runs.
