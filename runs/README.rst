=============================================================================
Runs
=============================================================================

Every run that decided something is listed below, with a record of its
own beside this file. Timing is at SS (0.63 V, 100 C) with 5% derates and
28/10 ps uncertainty. Placed figures use placement-estimated parasitics and
ideal clocks, and treat the typical-only SRAM views as estimates.

The figures of the last whole sign-off run are kept in ``signoff.csv``,
which ``signoff run signoff/cube_link.toml --record`` writes; sign-off's
record check compares later runs with it.

1 Table of runs
===============

The table below gives, for each run, the stage reached and its figures. A
dash means the stage does not give that figure.

============================  ==========  ===========  ==========  =========  ==========  ========  ===  =======  ==========
Run                           Level       Stage        WNS (ps)    TNS (ps)   Hold (ps)   Overflow  DRC  Cells    Area (um2)
============================  ==========  ===========  ==========  =========  ==========  ========  ===  =======  ==========
synthesis-01                  cube_link   synthesis    -996        -262,666   --          --        --   23,690   3,860
synthesis-02                  cube_link   synthesis    met (1)     --         --          --        --   19,886   3,325
synthesis-02                  top         synthesis    -56 (2)     --         --          --        --   20,676   9,437
cube_link-01                  cube_link   placement    -166 (3)    -4,623     --          --        --   22,718   3,975
cube_link-02-placed           cube_link   placement    -102 (4)    -3,035     --          --        --   22,282   3,877
cube_link-03-clock-tree       cube_link   clock tree   -69.4 (5)   -2,034     -56.2 (5)   --        --   25,785   4,188
cube_link-04-routed           cube_link   routed       -68.5 (5)   -2,049     -54.8 (5)   0         0    26,055   4,225
cube_router-01                top         placement    -33 (6)     --         --          --        --   35,316   --
cube_router-03-placed         top         placement    +56.5 (6)   --         --          --        --   37,199   --
cube_router-04                top         clock tree   -83.4 (6)   --         -112.5      --        --   38,245   --
cube_router-05-trunk          top         global rt.   -739 (7)    -23,677    -82.6       69        --   49,183   --
cube_router-06-route          top         detail rt.   -117 (7)    --         -82.6       0         946  --       --
cube_router-07-tag-pins       top         routed, GDS  -89.2 (8)   --         -83.9 (8)   0         0    --       --
cube_link-06-rebuild          cube_link   routed, GDS  -22.8 (5)   -501       -15.7 (5)   0         0    26,071   --
cube_router-08                top         routed, GDS  -81.5 (9)   --         +8.4 (9)    --        0    --       --
flat-01-timing                both        flat timing  -22.8 (10)  --         -15.7 (10)  --        --   144,109  --
cube_link-07-launch           cube_link   routed, GDS  -12.5 (5)   -263       -12.1 (5)   0         0    --       --
cube_router-09-closure        top         routed, GDS  -81.5 (8)   --         met (8)     --        0    154,536  --
census-01-classes             both        routed       --          --         --          --        --   154,632  --
cube_link-08-launch           cube_link   ideal lanes  -2.4 (11)   --         --          --        --   --       --
views-01                      both        views        --          --         --          --        --   --       --
eco-01-correlation            both        routed, ECO  --          --         --          --        0    141,010  --
cube_link-09-compact          cube_link   routed, GDS  -6.1 (12)   --         -16.2 (12)  --        0    25,011   --
cube_router-10-tx-trim        top         flat timing  -6.6 (13)   --         -22.8 (13)  --        --   141,010  --
flat-03-shift-skew            both        flat timing  --          --         --          --        --   --       --
bench-04-mutant15             cube_link   mutant draw  -- (14)     --         --          --        --   --       --
cube_link-10-one-leaf         cube_link   routed       -15.7 (15)  --         -13.7 (15)  --        --   --       --
flat-04-skew-check            both        flat timing  --          --         --          --        --   --       --
signoff-04                    cube_link   sign-off     -6.1 (16)   --         -16.2 (16)  --        0    25,011   --
signoff-04                    top         sign-off     -70.5 (17)  --         -89.7 (17)  --        0    141,862  --
cube_router-11-macro-clk      top         flat timing  --          --         --          --        --   --       --
signoff-05                    cube_link   sign-off     -6.1 (16)   --         -16.2 (16)  --        0    25,011   --
signoff-05                    top         sign-off     -70.5 (17)  --         -89.6 (17)  --        0    141,753  --
cube_link-11-edge-leaves      cube_link   routed       -10.1 (18)  --         -18.1 (18)  --        --   --       --
cube_router-12-chain-outputs  top         flat timing  --          --         +10.9 (19)  --        --   --       --
bench-05-survivors            both        mutant draw  -- (20)     --         --          --        --   --       --
census-02-hold-feeds          both        routed       --          --         --          --        --   141,753  --
signoff-06                    cube_link   sign-off     -6.1 (16)   --         -16.2 (16)  --        0    25,011   --
signoff-06                    top         sign-off     -70.5 (17)  --         -89.6 (17)  --        0    141,769  --
signoff-07                    cube_link   sign-off     -6.1 (16)   --         -16.2 (16)  --        0    25,011   --
signoff-07                    top         sign-off     -70.5 (17)  --         -89.6 (17)  --        0    141,769  --
cube_link-12-leaf-chains      cube_link   routed, ECO  -6.3 (21)   --         -16.1 (21)  --        --   23,414   --
signoff-08                    cube_link   sign-off     -6.3 (16)   --         -16.1 (16)  --        0    23,414   --
signoff-08                    top         sign-off     -70.7 (17)  --         -89.9 (17)  --        0    134,738  --
cube_link-13-compact-leaf     cube_link   routed       -7.8 (22)   --         -16.2 (22)  --        --   --       --
cube_router-13-placement-b.   both        routed       --          --         --          --        --   133,032  --
cube_link-14-edge-compact     cube_link   routed       -5.1 (23)   --         -13.4 (23)  --        --   --       --
signoff-09                    cube_link   sign-off     -5.1 (23)   --         -13.4 (23)  --        0    22,801   --
signoff-09                    top         sign-off     -77.0 (17)  --         -88.4 (17)  --        0    130,775  --
cube_link-15-lane-spread      cube_link   routed       -3.6 (24)   --         -15.6 (24)  --        --   --       --
signoff-10                    cube_link   sign-off     -5.0 (25)   --         -13.4 (25)  --        0    22,953   --
signoff-10                    top         sign-off     -77.6 (17)  --         -89.5 (17)  --        0    --       --
signoff-11                    cube_link   sign-off     -5.0 (26)   --         -13.4 (26)  --        0    22,953   --
signoff-11                    top         sign-off     -77.6 (17)  --         -89.5 (17)  --        0    131,298  --
cube_link-16-feedback         cube_link   routed       -3.1 (27)   --         -14.1 (27)  --        --   --       --
signoff-12                    cube_link   sign-off     -5.0 (28)   --         -13.4 (28)  --        0    22,953   --
signoff-12                    top         sign-off     -77.6 (17)  --         -89.5 (17)  --        0    131,298  --
signoff-13                    cube_link   sign-off     -3.1 (29)   --         -14.1 (29)  --        0    22,741   --
signoff-13                    top         sign-off     -75.0 (17)  --         -91.1 (17)  --        0    129,348  --
cube_link-17-leaf-trunk       cube_link   probe        -3.1 (30)   --         -14.1 (30)  --        --   --       --
signoff-14                    cube_link   sign-off     -3.1 (31)   --         -14.1 (31)  --        0    22,741   --
signoff-14                    top         sign-off     -75.0 (17)  --         -91.1 (17)  --        0    129,348  --
cube_router-14-chain-budgets  both        flat timing  -6.9 (32)   --         -17.4 (32)  --        --   --       --
signoff-15                    cube_link   sign-off     -3.1 (33)   --         -14.1 (33)  --        0    22,741   --
signoff-15                    top         sign-off     -75.0 (17)  --         -91.1 (17)  --        0    129,840  --
census-03-hold-padding        top         routed (34)  --          --         --          --        --   128,748  --
signoff-16                    cube_link   sign-off     -3.1 (35)   --         -14.1 (35)  --        0    22,741   --
signoff-16                    top         sign-off     -75.0 (17)  --         -91.1 (17)  --        0    129,840  --
signoff-17                    cube_link   sign-off     -3.1 (36)   --         -14.1 (36)  --        0    22,741   --
signoff-17                    top         sign-off     -75.1 (17)  --         -91.1 (17)  --        0    128,748  --
bench-06-rtl-faults           both        bench (37)   --          --         --          --        --   --       --
signoff-18                    cube_link   sign-off     -2.8 (38)   --         -13.3 (38)  --        0    22,940   --
signoff-18                    top         sign-off     -73.4 (17)  --         -86.5 (17)  --        0    130,241  --
signoff-19                    cube_link   sign-off     -2.8 (39)   --         -13.3 (39)  --        0    22,940   --
signoff-19                    top         sign-off     -73.4 (17)  --         -86.4 (17)  --        0    129,663  --
cube_link-18-launch-tree      cube_link   routed (40)  -2.3 (40)   --         -13.6 (40)  --        --   --       --
signoff-20                    cube_link   sign-off     -2.3 (41)   --         -13.7 (41)  --        0    23,029   --
signoff-20                    top         sign-off     -75.5 (17)  --         -89.6 (17)  --        0    130,565  --
signoff-21                    cube_link   sign-off     -2.3 (42)   --         -13.7 (42)  --        0    23,029   --
signoff-21                    top         sign-off     -75.5 (17)  --         -89.6 (17)  --        0    130,565  --
============================  ==========  ===========  ==========  =========  ==========  ========  ===  =======  ==========

(1) Register-to-register and port-budget paths met with ideal clocks; only
the tx window, which is judged after the clock tree, missed. (2) The
synthesis estimate of the layout. (3) Before the last change to the request
ready path; the rx and tx window paths with ideal clocks are in this figure.
(4) The tx window with ideal clocks; core register paths +70 ps. (5) Only
the tx window fails; core register paths +50 ps routed, rx window met in
every lane at SS and FF. (6) Register and port-budget paths only; the scan
chain ends in functional mode and the link lanes are left out (see the
record). Cells at the top are its own, without the partitions and taps.
(7) Every path, the tx window through the partition's view included.
(8) The tx window at the top's pins through the partition's view; every
other path met.
(9) Sign-off's figures: the tx window at the top's pins for WNS, and the
worst hold of the other endpoints, both at commit 61fda18.
(10) Both levels linked as one netlist, on the sign-off outputs of
cube_router-07 and cube_link-06. Only the tx window fails, and the core
register paths have +23.1 ps.
(11) The tx window of the best ideal lanes at SS, timed alone without a
layout (record cube_link-08-launch-study).
(12) Sign-off's slack on the routed partition before its ECO, tx window
only; -2.1 / -3.2 ps at TT and -1.3 ps setup at FF.
(13) The tx window at the top's pins, flat; -0.8 / -1.3 ps at FF.
(14) A bench run with no timing. The partition's draw caught 29 of 30
mutants in all and 19 of 20 in control logic.
(15) The best of three one-leaf tries at SS, tx window only, from the
flow's window report on the routed partition; not kept.
(16) From a clean checkout, the tx window only: signoff-04 at commit
b672cad, signoff-05 (release 1.0) at commit 9a4b92e, signoff-06 (release
1.1) at commit 2f73e5b, signoff-07 at the same commit on a new machine with
sign-off 1.6d, and signoff-08 (release 1.2) at commit 6bb9288. (17) The tx
rows through the partition's view ('tool:' rows); flat, -6.6 / -22.8 ps up
to signoff-07 and -6.8 / -22.7 ps in signoff-08. Cells of both levels.
(18) The launch leaves cut by edge, from the flow's window report at SS
on the routed partition, tx window only; not kept. (19) scan_out[1] in
shift mode at FF, flat, after its chain delay.
(20) A bench run with no timing. The top's draw caught 26 of 30 mutants
in all and 16 of 20 in control logic, and the partition's 29 of 30 and 19
of 20, as in the release run. Two top survivors are proved harmless.
(21) Sign-off's slack on the routed partition after its ECO, tx window
only; the census of both levels counted 134,738 placed cells.
(22) The tx pins at half their pitch and the cluster on one leaf, from
sign-off's slack on the routed partition before its ECO, tx window only;
-5.4 / -3.6 ps at TT and -4.8 ps setup at FF; not kept.
(23) Sign-off's slack, tx window only, -1.1 / -2.3 ps at TT and -0.04 ps
at FF; run signoff-09 (commit 3b9d4e2) failed at the top and its changes
were reverted.
(24) Rising-edge data flops at DFFHQNx2, sign-off's slack, tx window
only; TT setup met, -2.1 ps hold, FF met; not kept.
(25) Commit ea76be2; tx window only, -0.6 / -2.1 ps at TT and met at FF.
The top failed on one scan_in buffer's slew and a timing audit's time-out;
not kept. (26) Release 1.3, commit 15433dc, from a clean checkout; tx
window only, -0.6 / -2.1 ps at TT and met at FF; flat, the top's tx window
misses by -9.1 / -16.8 ps at SS.
(27) A feedback buffer behind every launch flop and tx_clk's lane centred
again, sign-off's slack before the ECO, tx window only; TT setup met and
-1.2 ps hold, FF met. (28) Commit 575d227, the chain-end delay of
scan_out[3] at HB3xp67; the layouts of release 1.3 otherwise, flat
shift-mode hold +24.1 ps at SS; not a release. (29) Release 1.4, commit
db9bb64, from a clean checkout with four threads; tx window only, TT setup
met and -1.2 ps hold, FF met; flat, the top's tx window misses by -6.9 /
-17.4 ps at SS and -1.6 / -2.7 ps at TT and meets at FF, and shift-mode
hold misses by 0.03 ps at SS.
(30) Probes on release 1.4's layouts, no layout built: per-lane setup
and hold sums of the tx window (partition alone at SS, TT and FF, the top
flat at TT), the launch leaves' arrivals, and the leaf wires, whose M4
trunk is drawn at the default width.
(31) Release 1.5, commit bd5ec70, from a clean checkout with four threads:
the layouts and figures of release 1.4 but for the chain-end delay of
scan_out[3] at HB4xp67, which brings flat shift-mode hold at SS to
+8.1 ps; flat, the functional rx_clk3 group misses setup by 28.5 ps at
SS on scan_in[15], as it did in run signoff-13.
(32) The chain-3 port budgets counted from the partitions' rx_clk
registers in the top's flow, on release 1.4's partition and a top rebuilt
with four threads; flat timing at SS, where only the tx groups miss: the
rx_clk3 group's setup goes from -28.5 to +115.7 ps and shift-mode hold
from +8.1 to +23.4 ps.
(33) Release 1.6, commit 791866d, from a clean checkout with four threads:
release 1.5's partition and the top of run cube_router-14; tx window
only, TT setup met and -1.2 ps hold, FF met; flat, only the tx groups
miss (-6.9 / -17.4 ps at SS, -1.6 / -2.7 ps at TT at the top's pins).
(34) Layout A2 of the record: commit ef115b1's top, whose hold repairs no
longer pad, on release 1.6's partition, built with four threads; sign-off's
slack and electrical checks on the top fail on the tx 'tool:' rows alone,
and flat timing on the tx groups alone. (35) Release 1.6 and its records,
commit 5d4ea63, rebuilt from a clean checkout on a new machine with four
threads; every figure equals run signoff-15's. (36) Release 1.7, commit
ef115b1, from a clean checkout with four threads: release 1.6's partition
and the top of layout A2 (run census-03); tx window only, TT setup met and
-1.2 ps hold, FF met; flat, only the tx groups miss.
(37) Five RTL faults and their tests, on release 1.7's RTL, on the mended
RTL and with each mend taken back alone; no layout. (38) Commit eef935a,
the mended RTL, both levels built anew with four threads; tx window only
at the partition, now -0.3 ps setup and -1.1 ps hold at TT and met at FF;
flat, the top's tx window misses at SS, TT and FF (-0.8 ps setup at FF),
and the clock check fails on retry buffer 2's SRAM clock (derated register
skew 108.1 ps).
(39) Release 1.8, commit 501b73c, from a clean checkout with four threads:
signoff-18's partition and a top whose global-route stage takes back the
feed move of retry buffer 2; tx window only, as in run signoff-18, and
the clock check passes (derated register skew 97.7 ps).
(40) The launch tree's buffers placed FIRM and the launch arcs trimmed by
their feedback buffers, at the tree stage on release 1.8's placement
(layout G of the record), built with four threads; sign-off's parasitics
and slack check on the routed partition before the ECO, and make
check-lanes: tx window only, +0.5 / -1.0 ps at TT and met at FF (+1.5 /
+3.4 ps).
(41) Commit 55ce11d, from a clean checkout with four threads: layout G of
run cube_link-18 and a top placed again on its views; tx window only at
the partition, met at FF; flat, the top's tx window meets at FF (+0.3 /
+2.3 ps) and misses at SS and TT, and shift-mode hold misses by 0.1 ps at
SS on scan_out[2].
(42) Release 1.9, commit 027525f, from a clean checkout with four threads:
run signoff-20's layouts with an HB3xp67 chain-end delay at scan_out[2]
from the top's ECO stage; every sign-off figure as in run signoff-20; flat,
only the tx window misses, at SS and TT, and shift-mode hold meets (+5.8
ps at SS).
