=============================================================================
cube_router 10: the top's tx_clk lane buffer trimmed
=============================================================================

1 What was run
==============

The top was routed with the compacted partition of run cube_link-09 and
identical BUFx4f lane buffers on all 33 tx pins of each link, and sign-off
extracted both levels (``signoff run --only parasitics``, commit ee28620).
Flat timing of both netlists (``make check-lanes-top``) then gave the
window at the top's pins. The four tx_clk lane buffers were swapped in the
timer (OpenSTA ``replace_cell`` on the linked flat netlist, with the same
SPEF) to estimate each trim before the top was built again with the chosen
cell.

2 Cause
=======

In the partition alone each pin buffer drives the 5 fF of the partition's
constraints. At the top it drives the top's lane buffer in the band, so the
slew that reaches the top's buffer differs between the data lanes' BUFx3
and tx_clk's BUFx4, and the top's identical BUFx4f buffers turn that into
a difference of delay. Flat at FF the lanes came out late against tx_clk,
with -7.7 ps of setup and +5.7 ps of hold.

3 Estimates
===========

The worst lane's setup and hold slack for each tx_clk lane buffer at the
top are listed below, in ps, from the timer's swap (estimates, since the
parasitics of the old cell are kept).

============  ==============  ==============  ==============
tx_clk cell   SS              TT              FF
============  ==============  ==============  ==============
BUFx4f        -8.1 / -21.5    not run         -7.7 / +5.7
BUFx4         -1.7 / -29.8    +2.9 / -11.2    +2.7 / -5.2
BUFx3 (kept)  -6.6 / -22.8    -1.6 / -6.3     -0.8 / -1.3
BUFx2         not run         +0.9 / -9.1     +1.0 / -3.4
============  ==============  ==============  ==============

The cells do not order by drive, because BUFx4 and BUFx4f differ in their
stages. BUFx3 leaves the worst lane nearest the middle of the window at FF
and within 6.3 ps at TT. No cell closes the window at the top, since each
lane's own top buffer is off the common path as well, which takes about
2 ps more of the window than in the partition alone.

4 Not checked
=============

The estimates keep the old cells' parasitics and pin loads. The figures of
the rebuilt top are those of the release run. Trims of each edge apart
were not possible with a buffer, and were not tried.
