=============================================================================
Units
=============================================================================

This document gives the modules of both levels, their files and the signals
between them. Every module is in its own file under ``rtl/``, named after the
module. Clock cycles are ``core_clk`` cycles unless stated.

1 Common wrappers
=================

The wrappers below are shared by both levels, in ``rtl/common/``. Kit cells
are instantiated only inside wrappers.

=====================  ==========================================================
Module                 Ports and function
=====================  ==========================================================
``cdc_sync``           ``#(WIDTH=1, STAGES=2) (clk, d, q)``: plain flip-flops
                       without reset; each bit is a separate synchronizer
``reset_sync``         ``(clk, rst_n, test_mode, reset, reset_early)``:
                       ``rst_n`` is the raw asynchronous reset; two flops with
                       asynchronous clear release it, and two more plain flops
                       follow, so ``reset`` (high active) both asserts and
                       releases synchronously to ``clk``; ``reset_early``
                       asserts as ``rst_n`` falls and is released by the
                       first two flops; ``test_mode`` holds both low
``clock_gate``         ``(clk, enable, test_enable, gclk)``: the kit's
                       integrated clock gate ``ICGx1_ASAP7_75t_R``
``clock_mux``          ``(clk_func, clk_scan, scan_mode, clk)``: scan clock
                       select at each clock root, one kit cell
``cube_pkg``           package of flit fields, commands and ``crc_flit``
=====================  ==========================================================

2 Partition units
=================

The units of ``cube_link`` are listed below in data-flow order, with their
clock domains.

=====================  ======  ==================================================
Module                 Clock   Function
=====================  ======  ==================================================
``rx_capture``         rx      64 capture flops, rising and falling edge
``rx_deskew``          rx      per-lane slips, training, boundary, phase search;
                               one 128-bit flit every two ``rx_clk`` cycles
``rx_fifo``            both    8 flits, Gray pointers, two-flop synchronizers,
                               reset carried to both sides
``rx_link``            core    framing, CRC check, sequence and drop state,
                               totals and RRP taken from the cube
``rx_buffer``          core    ``RX_BUFFER_DEPTH`` flits in flops, bypass, the
                               ``rsp`` output register
``tx_link``            core    token pool, sequence, retry pointers, retry buffer
                               access, NULL, IRTRY and training flits, stamping,
                               CRC, replay
``tx_launch``          core    flit register, serializer and launch cluster
``tx_merge``           core    one lane's merge cell and its two launch flops
``link_regs``          core    register bus, counters, slips, control
``cube_link``          --      the partition
=====================  ==========================================================

2.1 Receive FIFO to link layer
------------------------------

``rx_fifo`` gives, on the core side, ``fifo_valid``, ``fifo_flit[127:0]`` (the
head), ``fifo_count[3:0]`` (flits readable) and takes ``fifo_pop``. The head's
LNG field tells ``rx_link`` whether the whole packet is already in the FIFO.

2.2 Deskew control
------------------

``rx_deskew`` runs on ``rx_clk``. The core side talks to it only through
``cdc_sync`` stages:

===================  =========  ==============================================
Signal               Direction  Function
===================  =========  ==============================================
``train_toggle``     core->rx   toggles to start training (link start)
``slip_manual``      core->rx   static; train with the stored slips
``slip_stored``      core->rx   64 bits, static while ``slip_toggle`` settles
``offset_stored``    core->rx   1 bit, boundary on a falling-edge UI, static
                                likewise
``slip_toggle``      core->rx   toggles to apply ``slip_stored`` and
                                ``offset_stored`` at once, without training
``phase_toggle``     core->rx   toggles to move the boundary by one rx cycle
``trained``          rx->core   level, the receiver is trained
``slip_active``      rx->core   64 bits, static while ``trained`` is high,
                                through one flop more than ``trained``
``offset_active``    rx->core   1 bit, static likewise
===================  =========  ==============================================

The core side keeps the last trained ``slip_active`` and ``offset_active``.
After a receive reset it sends them back with ``slip_toggle``, and
``rx_link`` then searches the two ``rx_clk`` phases with ``phase_toggle``.
With SLIP_MANUAL set, a link start takes the SLIP registers as the slips
and still finds the boundary from the TS pattern.

2.3 Transmit slot
-----------------

``tx_link`` keeps the slot counter. In slot cycle 0 it hands a whole flit to
``tx_launch`` (``tx_flit[127:0]``, ``tx_load``). ``tx_launch`` sends UI 0 and
UI 1 in the next cycle and UI 2 and UI 3 in the cycle after it. ``tx_clk``
rises at the start of UI 0 and UI 2.

2.4 Receive pipeline and latency
--------------------------------

The response path is counted in the table below. Cycle 0 is the pop of a
header whose whole packet is in the FIFO.

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
0      ``rx_link`` pops the header
1      ``rx_link`` pops the tail flit (two-flit packets); CRC over the header
2      CRC verdict; write into ``rx_buffer`` or its bypass
3      buffer head into the ``rsp`` output slots; the entry is freed here
4      top: the partition's response queue takes the flit
5      top: response arbitration on TAG bit 20, tag-table read
6      top: host tag restored, host output register
=====  ======================================================================

The host port sees the header in cycle 7, one cycle inside the limit of 8.
The queue at cycle 4 keeps each partition's ``rsp_ready`` on a flop, because
a grant made straight from all four partitions' outputs could not meet the
partition's port budget.

3 Top units
===========

The units of ``cube_router`` are listed below.

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``host_request``       one per host port: input register, route lookup,
                       command check, tag request
``request_xbar``       two host ports to four links, packet-atomic round-robin
                       per link
``tag_allocator``      four pools of 128 tag indices
``tag_table``          one per link, the ``fakeregfile_128x64`` macro behind a
                       wrapper with gated ``rclk`` and ``wclk``
``retry_buffer``       one per link, the ``fakeram_256x128`` macro behind a
                       wrapper with a gated ``clk``
``response_path``      per host port: arbitration on TAG bit 20, tag-table read,
                       host tag restore, tag release, output register
``register_port``      four-phase handshake on ``cfg_clk``, crossing to
                       ``core_clk``, top registers, route table, register bus
``cube_router``        the top
=====================  ==========================================================

The project's own simulation models of the two macros are in ``macros/``.
They overwrite on a write, hold ``rd_out`` or ``rdata_out`` when not read, and
use the pins of the LEF and Liberty views.
