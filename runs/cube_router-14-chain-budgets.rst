=============================================================================
cube_router 14: chain-3 budgets from the partitions' registers
=============================================================================

1 What was run
==============

One change for the functional-mode miss of ``scan_in[15]`` that flat
timing showed in runs signoff-13 and signoff-14 (listed under
``flat_timing``). It was carried through the layout of both levels in the
build folder of run signoff-13 (release 1.4's partition), on commit
ea711a3 with the change below, with four threads: ``make THREADS=4
ECO_SIGNOFF_CORES=4 final-link views-link final-top``. The hash list of
the partition's placement changed with it, so both levels were laid out
again from their floorplans. Then ``signoff run signoff/cube_router.toml
--only parasitics,slack`` extracted the new top, and ``make check-flat``
timed both netlists flat in both modes at SS, TT and FF. Sign-off was not
run on the whole; the release run that follows (run signoff-15) carries
the change.

2 Cause
=======

The specification's port budgets count from the mean clock arrival at the
registers that a port meets, and the constraints say so with
``at_mean_arrival``. Chain 3 of each partition runs on its ``rx_clk``
tree, and every register of that tree lies inside the partition. The top's
flow and sign-off's top run time the partition through its Liberty view,
which folds the tree into its arcs, so at the top ``at_mean_arrival
rx_clkN`` finds no register and the 50 ps outside count from the clock's
port. Flat timing counts them from the registers, 163 ps later at SS. The
top's repair therefore read ``scan_in[15]``'s path met by 133 ps, and left
it with six BUFx3 repair buffers across the die (about 670 ps at SS), 28.5
ps short in flat timing.

3 Change
========

Commit 791866d:

- ``flow/scripts/abstract.tcl``, in the routed partition's views stage,
  writes ``cube_link_CORNER_latency.tcl`` beside each view: the mean
  arrival at each clock's registers after the partition's clock pin
  (125.8 ps for ``rx_clk`` at SS, 74.1 ps at FF).
- ``flow/scripts/top_chain_budgets.tcl``, read by the top's tree stage
  after each reading of the constraints and by the top's ECO after the
  sign-off parasitics, moves the port delays of each chain-3 end by the
  clock's arrival at the partition's ``rx_clk`` pin plus that latency. A
  port delay holds for every corner, so the input's setup bound takes the
  slow corner's figure, and its hold bound and the output's bounds the
  fast corner's. The output's hold bound is then eased at the slow corner
  by the corners' difference (about 60 ps), which flat timing judges.
- ``flow/flow.mk``: the top's tree stage waits for the partition's views
  and hashes the latency files and the new script, as does the top's ECO;
  the partition's placement no longer hashes ``abstract.tcl``, which the
  abstract and views stages hash themselves.

The tree stage read the chain-3 ends from 148.0 ps at SS and 86.7 ps at FF
(``4_1_cts.log``)::

  top_chain_budgets: chain 15 ends count from 148.0 ps (slow) and 86.7 ps (fast) on rx_clk3

4 Results
=========

The partition came out byte-identical to release 1.4's (``final.def``,
views and LEF compared by checksum). At the top, the path of
``scan_in[15]`` now runs through eleven LVT repair buffers (BUFx2 and
BUFx3) behind an LVT BUFx2 port buffer, where release 1.5 had six RVT
BUFx3 behind an RVT BUFx6f. Flat timing (``make check-flat``),
worst slack in ps:

===================================  =====================  =====================
Group, check                         release 1.5            this run
                                     (run signoff-14)
===================================  =====================  =====================
rx_clk3 setup, func, SS              -28.5 (scan_in[15])    +115.7
rx_clk0 to rx_clk2 setup, func, SS   +124.7                 +124.7
core_clk setup, func, SS / TT / FF   +36.0 / +159.6 /       +36.9 / +157.2 /
                                     +223.3                 +220.4
core_clk hold, func, SS              +23.4                  +23.4
cfg_clk setup / hold, func, SS       +4,345.5 / +28.5       +4,343.7 / +28.3
tx_clkN setup / hold, func, SS       -6.9 / -17.4           -6.9 / -17.4
scan_clk hold, shift, SS / TT / FF   +8.1 / +8.3 / +7.5     +23.4 / +12.6 / +7.5
scan_out[3] hold, shift, SS          +18.1                  +68.6
===================================  =====================  =====================

Every other group of both modes meets at every corner as before, and the
tx groups are unchanged at TT and FF. Sign-off's top run, through the
views, reads ``scan_in[15]`` met by 277.4 ps (133.3 ps before), and its tx
rows are unchanged (-75.0 / -91.1 ps at SS). The commit's message says the
other groups moved by 1 ps at most; at SS ``cfg_clk`` setup moved by 1.8
ps, and at TT and FF ``core_clk`` setup by 2.4 and 2.9 ps.

The ECO stage added 213 cells (248 in release 1.5).

5 Decision
==========

Kept, and carried into release 1.6 (run signoff-15). With it, flat timing
in functional mode misses only in the tx groups.
