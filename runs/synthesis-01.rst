=============================================================================
Synthesis 01 and 02: first netlists of both levels
=============================================================================

1 What was run
==============

Both levels were synthesized at SS with LVT and RVT cells, registers kept by
name and polarity, the macros and, at the top, the partition as black boxes.

2 Cause and fix
===============

The first partition netlist counted 23,690 cells and missed the period by
996 ps. Its worst paths all ended in a CRC register through about 50 XOR
levels::

  Endpoint u_tx_link.base_crc[13]$_DFF_P_/D, slack -995.7740
    ... 36 x XOR2/XNOR2 from the queue select to the CRC register

The CRC was written as the serial register loop of the link protocol, and
synthesis mapped the unrolled loop as a chain. The package now derives, by
constant functions, one mask of flit bits and one of CRC bits for each result
bit, and forms each result bit as the parity of the masked inputs, which maps
as balanced trees. A testbench of 2,000 random flits showed the two forms
equal. The partition then counted 18,337 cells.

The next worst paths started at inputs with 562.5 ps of budget outside the
partition: core_reset into the reset logic of every unit (-584 ps),
req_valid and req_flit into the token pool and request ready (-286 ps), the
register bus into the read multiplexer (-210 ps), and rsp_ready through the
receive buffer into the freed-entry count and the stamped flit (-162 ps).
Each was moved onto a flop: the reset is taken into a flop in the partition,
the register bus is registered (reg_ack then follows two cycles after
reg_req), request ready is registered and worked out for the worst take,
and the response output holds two flits so that its load needs no
rsp_ready.

3 Before and after
==================

The partition's figures before and after these changes are listed below.

===================================  ==========  =========
Figure                               Before      After
===================================  ==========  =========
cells                                23,690      19,886
registers                            5,399       5,961
worst register-to-register (ps)      -996        +5
worst input path (ps)                -584        met
===================================  ==========  =========

4 Not checked
=============

The figures have ideal clocks and wires by fan-out. The tx window, which
misses by about 120 ps with ideal clocks, is judged only once the clock tree
exists. The top's synthesis estimate of -56 ps rests on the partition as a
black box.
