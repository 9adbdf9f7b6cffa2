=============================================================================
Runs
=============================================================================

Every run that decided something is listed below, with a record of its
own beside this file. Timing is at SS (0.63 V, 100 C) with 5% derates and
28/10 ps uncertainty. Placed figures use placement-estimated parasitics and
ideal clocks, and treat the typical-only SRAM views as estimates.

1 Table of runs
===============

The table below gives, for each run, the stage reached and its figures. A
dash means the stage does not give that figure.

=====================  =========  ===========  ========  ==========  =======  ========  ===  =======  =========
Run                    Level      Stage        WNS (ps)  TNS (ps)    Hold     Overflow  DRC  Cells    Area (um2)
=====================  =========  ===========  ========  ==========  =======  ========  ===  =======  =========
synthesis-01           cube_link  synthesis    -996      -262,666    --       --        --   23,690   3,860
synthesis-02           cube_link  synthesis    met (1)   --          --       --        --   19,886   3,325
synthesis-02           top        synthesis    -56 (2)   --          --       --        --   20,676   9,437
cube_link-01-placed    cube_link  placement    -166 (3)  -4,623      --       --        --   22,718   3,975
=====================  =========  ===========  ========  ==========  =======  ========  ===  =======  =========

(1) Register-to-register and port-budget paths met with ideal clocks; only
the tx window, which is judged after the clock tree, missed. (2) The
synthesis estimate of the layout. (3) Before the last change to the request
ready path; the rx and tx window paths with ideal clocks are in this figure.
