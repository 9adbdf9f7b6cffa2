=============================================================================
flat 02: both levels flat in every mode and corner
=============================================================================

1 What was run
==============

The inputs were the exported netlists and per-corner SPEF of the latest whole
sign-off runs of both levels (run signoff-02, commit 774bfeb), read in place
from ``/var/cache/skathi/build/signoff/cube_link`` and ``.../cube_router``
(``layout/final.v`` and ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``).
The targets below were run with ``SIGNOFF_LINK`` and ``SIGNOFF_TOP`` pointed
there. Each mode and corner ran in an OpenSTA session of its own on two
threads, with propagated clocks, on-chip variation, the 5% early and late
derates on cells and nets and the 28/10 ps uncertainty of the SDC.

=====================  ==========  ==========================================
Target                 Commit      Sessions
=====================  ==========  ==========================================
``check-flat``         07870f6     func at SS, TT and FF
``check-flat``         d6bd533     shift at SS and TT (1)
``check-flat``         07870f6     shift at FF
``check-clocks``       07870f6     func at SS and FF
``lane-report``        07870f6     func at SS, TT and FF
=====================  ==========  ==========================================

(1) The later commit changes only the verdict on the path delay group, which
the shift mode does not list, so the figures are those of 07870f6.

2 Shift mode flat
=================

The first shift session read ``cube_router_shift.sdc`` alone and left 14,724
endpoints unconstrained, among them the scan inputs of every flop behind a
clock gate::

  Warning: There are 14724 unconstrained endpoints.
  u_link0/u_link_regs.access_address[2]$_DFF_P_/SI

With ``scan_en`` held at 1 the timer disables the ICG's unconditional CLK to
GCLK arc and uses its conditional one (``ENA+(!ENA*SE)``), which the ASAP7
library gives for the falling edge only. The gate output then carries no
rising edge of ``scan_clk``::

  CLK -> GCLK combinational
    Disabled by constant
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 24.28:27.49

``constraints/cube_router_flat_shift.sdc`` takes the constant off
``scan_en`` again, which is static during shift, so every gate passes both
edges. The timed setup endpoints of ``scan_clk`` rose to 60,127. The file
also cuts the hold of the tx ports, which the tester does not sample during
shift. The top's bounds from each partition's tx pins to its ports name
pins that are no startpoints in the flat netlist (warning 1554), so these
ports are timed from their launch flops against the tester's output delay
instead. The partition's own shift constraints need no restating, because
its ports become inner pins and the top's port delays and reset bounds
reach through them.

3 Slack per mode, corner and group
==================================

The worst slack of every path group and check is listed below, in ps. The
four links agree within 0.1 ps, so each row gives the worst of the four.

======  ===========  ==========  ==========  ==========  ==========
Mode    Group        Check       SS          TT          FF
======  ===========  ==========  ==========  ==========  ==========
func    core_clk     setup       +26.9       +157.7      +221.4
func    core_clk     hold        +34.0       +23.4       +12.6
func    rx_clk0-3    setup       +113.5      +142.8      +158.5
func    rx_clk0-3    hold        +43.4       +24.9       +14.2
func    tx_clk0-3    setup       -18.7       -11.5       -7.7
func    tx_clk0-3    hold        -12.6       +0.0        +5.7
func    cfg_clk      setup       +4,044.3    +4,340.9    +4,505.3
func    cfg_clk      hold        +76.6       +46.8       +32.0
func    path delay   max delay   +165.9      +414.0      +545.7
shift   scan_clk     setup       +1,310.9    +1,533.1    +1,656.1
shift   scan_clk     hold        -232.8      -161.1      -128.9
shift   async.       recovery    +9,788.6    +9,848.1    +9,883.0
shift   async.       removal     +81.6       +44.7       +26.3
shift   path delay   max delay   +9,910.8    +9,938.8    +9,953.1
======  ===========  ==========  ==========  ==========  ==========

In functional mode only the tx window misses, in all 32 lanes of every link
in setup at every corner and in hold at SS. Functional mode has no
asynchronous group, because every reset pin and every crossing is bounded
by a maximum delay with its hold check cut.

Shift mode misses hold at every corner, on 448, 510 and 642 endpoints at SS, TT and FF. The worst
paths run from the partition's register read flops to the top's register
port, whose flops sit on the ``cfg_clk`` tree::

  scan_clk  -232.8  u_link0/u_link_regs.reg_rdata[17]$_DFFE_PP_/QN
                    u_register_port.link_rdata[17]$_DFF_P_/D

In functional mode these paths cross from ``core_clk`` to ``cfg_clk`` and
have no hold check. In shift mode both ends run on ``scan_clk``, and the
top's ``cfg_clk`` branch is about 300 ps later than the partition's core
tree. The partition's timing view has no arc from ``scan_clk``, so the top's
own sign-off never timed these paths. The endpoints are functional D pins,
which the scan flops do not capture while ``scan_en`` is 1, but the same
paths would be real in a capture cycle on ``scan_clk``. Their split into D
and SI pins was not counted.

4 Clock skew
============

The skew between launch and capture registers was read with
``report_clock_skew`` for setup and hold, with the derates and the
reconvergence credit, and judged against the limits of the Specification,
section 3 (100 ps for ``core_clk``, 80 ps for each ``rx_clk`` inside its
partition). The judged figure is the latency difference less the credit.

========  =====  ======  =========  =========  ======  =======  =======
Clock     Check  Corner  Launch     Capture    Credit  Judged   Verdict
========  =====  ======  =========  =========  ======  =======  =======
core_clk  setup  SS      427.8      268.2      0.0     159.6    miss
core_clk  hold   SS      362.6      442.5      56.8    23.1     pass
rx_clk    setup  SS      166.7      133.9      13.4    19.4     pass
rx_clk    hold   SS      135.5      166.3      30.4    0.4      pass
core_clk  setup  FF      255.0      153.8      0.0     101.2    miss
core_clk  hold   FF      235.3      289.1      34.2    19.6     pass
rx_clk    setup  FF      96.1       79.2       7.1     9.8      pass
rx_clk    hold   FF      78.0       95.2       16.4    0.8      pass
========  =====  ======  =========  =========  ======  =======  =======

The figures that ``report_clock_skew`` prints do not match the registers'
arrivals, for three reasons. It adds the uncertainty into the skew. For
hold it takes the credit off instead of giving it, so that a flop feeding
itself shows skew (``u_register_port.csr_ack`` at SS prints -70.0 ps, of
which 60 ps are twice its 30 ps credit). Its worst ``core_clk`` setup pair
ends at the clock pin of a clock gate (``u_retry_buffer0.u_gate.u_icg``),
which sits upstream in the tree at 268 ps, and it shares only the
``core_clk`` port with the partition's tree, so it gets no credit. The
check therefore rebuilds the figure from the printed lines, and fails on
that pair at both corners. Whether a clock gate counts as a sink of the
100 ps limit is left to the specification. The ``-clocks`` option of
``report_clock_skew`` fails in this OpenSTA (``can't read "clks"``), so
every clock is reported at once.

The nominal spread of the sinks, without derates, is kept and passes. It
is 50.7 ps at SS and 72.4 ps at FF for ``core_clk`` and 7.2 and 5.8 ps for
``rx_clk``. With the derates the spread is 106.6 and 102.6 ps.

5 Lanes
=======

``doc/lane_report.rst`` is generated from this run and lists all 128
transmit and 128 receive lanes at each corner. Its worst figures are listed
below, in ps.

===================================  ========  ========  ========
Figure                               SS        TT        FF
===================================  ========  ========  ========
tx setup slack, worst lane           -18.7     -11.5     -7.7
tx hold slack, worst lane            -12.6     +0.0      +5.7
tx lanes that miss                   128       128       128
data minus tx_clk, latest            +25.7     +18.5     +14.7
data minus tx_clk, earliest          -37.6     -25.0     -19.3
rx setup slack, worst lane           +113.5    +142.8    +158.5
rx hold slack, worst lane            +106.0    +124.5    +130.6
rx lanes that miss                   0         0         0
===================================  ========  ========  ========

6 Bad inputs
============

Each check was seen to fail on its bad input, as listed below.

=========================  ============================  ===============================
Target                     Input                         Failure
=========================  ============================  ===============================
``check-flat-bad``         ``lane_late_tx_top``          tx_clk0 and tx_clk1 setup
``check-clocks-bad``       ``clock_late_leaf``           skew 237.9 ps setup, 289.1 hold
``check-lanes-top-bad``    ``lane_late_tx_top``,         two late lanes, a missing
                           ``lanes_short.rpt``           receive lane
=========================  ============================  ===============================

A shift case was not added to ``check-flat-bad``, because its netlist has
no scan logic. A shift session that read a script cut off mid-write ended
with an error and no report, and the target failed.

7 Run time and memory
=====================

The sessions used at most 3.1 GB each. Each flat session took about 3 min,
each clock session about 3 min and each lane session about 5 to 6 min,
with other work on the machine (load about 11).

8 Not checked
=============

The shift hold endpoints were not sorted into D and SI pins. The tx ports'
hold in shift is cut on the tester's word alone. The scan enable's own paths
are untimed in shift. The SS, TT and FF SPEF of each level are the same file,
so the corners differ in their libraries alone. The SRAM figures rest on
their typical-only views.
