=============================================================================
Flat 03: shift-mode scope and the derated register skew
=============================================================================

1 What was run
==============

Flat timing of both netlists was run on sign-off's exports of the layouts
of runs cube_link-09 and cube_router-10 (``signoff run --only parasitics``
on each level at commit b33ffe0): shift mode at SS and FF by
``flat_timing.tcl``, and ``clock_tree.tcl`` at SS and FF in functional
mode. The constraints and the check changed at commits 197a536 and the
next two, as below. TT and the functional sessions of ``make check-flat``
were not run on these layouts outside the release run.

2 Cause and fix
===============

Run flat-02 had taken the constant off ``scan_en`` in flat shift timing to
keep the clock gates' arcs, which also timed every scan flop's D input. Its
hold misses of up to 233 ps were crossings between the levels and trees
that no flop captures while shifting. The D inputs, the SRAM inputs (the
macros are written from the chains while shifting but never read back) and
the gates' enables (held open by their SE pins) are now cut in
``cube_router_flat_shift.sdc``, each with its reason. One scan output is
left at the edge of the tester's window::

  scan_clk       hold            -0.0  u_link0/u_rx_buffer.g_output[1].stored[63]$_DFF_P_/QN to scan_out[1]

report_clock_skew gives one pair a clock, and its worst core_clk pair ended
at a clock gate, which hides the registers' own worst pair. The check now
reports that pair without judging it, and judges the worst register pair of
each clock and check from the path ends' clock skew, leaving out gates,
ports and path-delay ends.

3 Results
=========

The judged figures are listed below, in ps, against 100 ps for core_clk and
80 ps for rx_clk.

==========  ======  ========  ========  ============================================
Clock       Check   SS        FF        Worst pair at the worse corner
==========  ======  ========  ========  ============================================
core_clk    setup   142.6     101.4     SRAM ``u_retry_buffer3.u_macro`` to a
                                        partition register (SS)
core_clk    hold    150.2     98.5      a tx lane's rising to falling launch flop (SS)
rx_clk      setup   51.2      43.5      FIFO synchronizer to FIFO entry
rx_clk      hold    69.5      42.8      rx capture flop to its neighbour's scan input
==========  ======  ========  ========  ============================================

Shift-mode hold at SS has no miss, and at FF one endpoint reads -0.0 ps.
The nominal core_clk sink spread is 72.5 ps at SS, with the SRAM clock pins
the latest sinks at 447.8 ps.

4 Not done
==========

The tree was not rebalanced for the derated core_clk skew, and the half-cycle
pairs inside the launch cluster were not examined further. These figures
are listed under ``clock_skew`` in ``signoff/pending``.
