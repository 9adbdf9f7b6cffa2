=============================================================================
Interface
=============================================================================

``cube_router`` connects two host ports to four links of stacked DRAM cubes.
This document states everything that can be seen at its ports and registers.
The link's own rules (flits on the lanes, packets, CRC, training, retry and
tokens) are in the link protocol document.

1 Ports
=======

1.1 Top level
-------------

The ports of ``cube_router`` are listed below. ``k`` runs from 0 to 3 and
``h`` from 0 to 1.

=======================  =====  =====  =======  ==============================
Port                     Dir    Width  Clock    Function
=======================  =====  =====  =======  ==============================
``core_clk``             in     1      --       core clock, 1.0667 GHz
``core_rst_n``           in     1      async    core reset, low active
``rx_clk{k}``            in     1      --       forwarded receive clock
``rx_data{k}``           in     32     rx_clk   receive lanes, both edges
``rx_rst_n{k}``          in     1      async    receive reset, low active
``tx_clk{k}``            out    1      --       forwarded transmit clock
``tx_data{k}``           out    32     tx_clk   transmit lanes, both edges
``host{h}_req_valid``    in     1      core     request flit valid
``host{h}_req_flit``     in     128    core     request flit
``host{h}_req_ready``    out    1      core     request flit taken
``host{h}_rsp_valid``    out    1      core     response flit valid
``host{h}_rsp_flit``     out    128    core     response flit
``host{h}_rsp_ready``    in     1      core     response flit taken
``cfg_clk``              in     1      --       register clock, 100 MHz
``cfg_rst_n``            in     1      async    register reset, low active
``csr_req``              in     1      cfg      register request (level)
``csr_write``            in     1      cfg      1 write, 0 read
``csr_addr``             in     12     cfg      byte address
``csr_wdata``            in     32     cfg      write data
``csr_ack``              out    1      cfg      register acknowledge (level)
``csr_rdata``            out    32     cfg      read data
``scan_clk``             in     1      --       scan clock, 100 MHz
``scan_mode``            in     1      static   selects scan_clk at every root
``scan_en``              in     1      scan     shift enable
``scan_in``              in     20     scan     chain inputs
``scan_out``             out    20     scan     chain outputs
=======================  =====  =====  =======  ==============================

Chains 4k to 4k+3 run through link ``k``, and chains 16 to 19 through the
top's own logic.

1.2 Partition
-------------

The ports of ``cube_link`` are listed below. All but the link ports and
``scan_clk`` are on ``core_clk``.

=======================  =====  =====  ======================================
Port                     Dir    Width  Function
=======================  =====  =====  ======================================
``rx_clk``               in     1      forwarded receive clock
``rx_data``              in     32     receive lanes
``rx_rst_n``             in     1      receive reset, asynchronous, low active
``tx_clk``               out    1      forwarded transmit clock
``tx_data``              out    32     transmit lanes
``req_valid``            in     1      request flit valid
``req_flit``             in     128    request flit, link tag in place
``req_ready``            out    1      request flit taken
``rsp_valid``            out    1      response flit valid
``rsp_flit``             out    128    response flit as received
``rsp_ready``            in     1      response flit taken
``rb_ce``                out    1      retry buffer enable
``rb_we``                out    1      retry buffer write
``rb_addr``              out    8      retry buffer address
``rb_wdata``             out    128    retry buffer write data
``rb_rdata``             in     128    retry buffer read data
``reg_req``              in     1      register access, one-cycle pulse
``reg_write``            in     1      1 write, 0 read
``reg_addr``             in     8      byte address within the link
``reg_wdata``            in     32     write data
``reg_ack``              out    1      access done, one-cycle pulse
``reg_rdata``            out    32     read data, valid with reg_ack
``core_clk``             in     1      core clock
``core_reset``           in     1      synchronous core reset, high active
``scan_clk``             in     1      scan clock
``scan_mode``            in     1      scan mode
``scan_en``              in     1      shift enable
``scan_in``              in     4      chain inputs
``scan_out``             out    4      chain outputs
=======================  =====  =====  ======================================

``reg_ack`` follows ``reg_req`` after 1 to 4 cycles (2 in this design), and
``reg_req`` is not raised again before it. The partition registers
``core_reset`` once more, so ``reg_req`` is not raised in the first cycle
after ``core_reset`` falls. The partition holds two response
flits at its ``rsp`` outputs, so ``rsp_valid`` and ``rsp_flit`` come from
flops and ``rsp_ready`` may arrive late in the cycle. The retry buffer is read one cycle after ``rb_ce``
with ``rb_we`` low, and ``rb_rdata`` holds its value until the next read.

2 Host ports
============

2.1 Handshake
-------------

Each channel moves one flit in every cycle in which ``valid`` and ``ready``
are both high at the rising edge of ``core_clk``. ``valid`` and the flit must
stay unchanged until taken. ``ready`` may depend on ``valid`` and on the
flit. A packet's flits are sent in order, and a host may leave cycles between
them.

2.2 Request packets
-------------------

A host sends RD (one flit) and WR (two flits) packets in the format of the
link protocol, section 2. The router reads CMD, LNG, CUBE, TAG and ADDR of
the header and the data, and ignores REPLAY, TOTAL and the whole tail. Host
tags are 11 bits, and a host may reuse a tag only after its response.

2.3 Request handling
--------------------

For each request packet the router:

1. looks CUBE up in the route table (section 3.2), which gives a link;
2. takes a free tag index from that link's pool of 128 and writes the host
   port, host tag, command and cube into the link's tag table;
3. replaces TAG with the host port (bit 20) and the index (bits 19:13);
4. passes the packet to the link, whose round-robin arbiter takes whole
   packets from the two host ports in turn.

The port frames each request by its LNG. LNG 2 takes the next flit with
it, and any other LNG is one flit. A request whose cube has no valid route,
or whose CMD is not RD or WR, or whose LNG does not match CMD, is taken from
the host and discarded. It sets the REQUEST_ERROR bit and counts in
REQUEST_ERRORS, and no response follows.

Every host input is registered, and requests queue ahead of the lookup and
the crossbar. While a port's oldest packet cannot go on because its link is
not up, is busy with the other port's packet, or has no token or
retry-buffer room, the port takes up to eight flits before
``req_ready`` falls. While that packet waits for a tag of an empty pool, the
port takes up to three. Only that host port waits, and nothing is lost or
reordered on a link. Requests from one host port to one link reach the cube
in order. Requests to different links, or from different ports, have no
order.

2.4 Responses
-------------

A response packet (RD_RS, two flits, or WR_RS, one flit) goes to the host
port given by bit 20 of its TAG. The router reads the tag table, puts the
host tag back into TAG, clears bits 63:58 of the header and every tail field
but ERRSTAT, releases the tag index, and passes the packet on. The cube may
answer in any order, so responses reach a host in any order. When two links
have a response for one host port, a round-robin arbiter takes whole packets
from each in turn. Both ports' responses share each link's receive buffer,
so a port that holds ``rsp_ready`` low stops the other port's responses from
every link that holds one of its own. A response whose tag index is not in use is discarded and
counted in RESPONSE_ERRORS.

2.5 Throughput and latency
--------------------------

Each link moves one flit every two cycles in each direction, so the four
links together move two flits per cycle each way, and each host port can take
or give one flit per cycle. Response latency is at most 8 cycles without
contention, from the response header leaving the link's receive FIFO to the
host port. Token return is at most 7 cycles from a freed receive-buffer entry
to the launch of the first UI that carries its token. Both are counted in the
specification.

3 Register port
===============

3.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``, and holds them
until ``csr_ack`` rises. For a read, ``csr_rdata`` is valid while ``csr_ack``
is high. The host then lowers ``csr_req``, and the router lowers ``csr_ack``.
The next request may start once ``csr_ack`` is low. An access takes about 10
``cfg_clk`` cycles. Reads of unmapped addresses return 0, and writes to them
and to read-only registers are ignored.

3.2 Register map
----------------

The top's registers are listed below. Addresses are byte addresses of 32-bit
words.

==========  ===============  ======  ==========  ===============================
Address     Name             Access  Reset       Function
==========  ===============  ======  ==========  ===============================
0x000       ID               RO      0x43520001  block identifier
0x004       STATUS           RO/W1C  0           bits 3:0 link k up; bit 8
                                                 REQUEST_ERROR, bit 9
                                                 RESPONSE_ERROR (write 1 clears)
0x008       REQUEST_ERRORS   RO      0           requests discarded
0x00C       RESPONSE_ERRORS  RO      0           responses discarded
0x100+4c    ROUTE[c]         RW      see text    bit 31 valid, bits 1:0 link,
                                                 for cube ID c = 0 to 31
0x800+256k  link k           --      --          the link registers below
==========  ===============  ======  ==========  ===============================

After reset, ROUTE[c] is valid and selects link ``c / 8``, so cubes 0 to 7
are on link 0 and cubes 24 to 31 on link 3. A route write takes effect for
every request that is looked up after ``csr_ack`` rises. Requests already
looked up keep their link. The route is looked up as a request leaves the
port's two-flit input queue, so a request still waiting in its port when the
access starts may take either link.

The registers of link ``k`` are listed below, at offsets from 0x800 + 256k
(``reg_addr`` at the partition).

======  ===========  ======  =======  =========================================
Offset  Name         Access  Reset    Function
======  ===========  ======  =======  =========================================
0x00    CTRL         RW      0        bit 0 RETRAIN (write 1 restarts the link,
                                      reads 0); bit 1 SLIP_MANUAL (train with
                                      the stored slips); RETRAIN has restarted
                                      the link when ``csr_ack`` rises, and
                                      requests taken after it wait until the
                                      link is up
0x04    STATUS       RO      0        bit 0 link up; bit 1 receiver trained;
                                      bit 2 drop state; bit 3 replay active
0x08    TOKEN_POOL   RW      16       bits 4:0 size of the cube's input buffer
                                      in flits (2 to 31), taken as each link
                                      start begins (the RETRAIN write, the
                                      end of a core reset)
0x0C    TOKENS       RO      --       bits 5:0 tokens in the pool; bits 11:8
                                      receive buffer entries in use
0x10    CRC_ERRORS   RO      0        packets received with a bad CRC, an
                                      unknown command or a wrong length
0x14    SEQ_ERRORS   RO      0        packets received out of sequence outside
                                      the drop state
0x18    REPLAYS      RO      0        replays started
0x20    SLIP0        RW      0        lanes 15 to 0, two bits a lane
0x24    SLIP1        RW      0        lanes 31 to 16, two bits a lane
======  ===========  ======  =======  =========================================

Bits not listed in the tables above read as 0, and writes to them are
ignored. REQUEST_ERRORS and RESPONSE_ERRORS are 32 bits wide, and CRC_ERRORS,
SEQ_ERRORS and REPLAYS 16 bits. Counters stop at their largest value. Reads
of SLIP0 and SLIP1 give the slips in use, trained or stored. A write stores
slips, which the receiver takes at its next training when SLIP_MANUAL is
set, and at once, at a flit boundary, when SLIP_MANUAL is set and the link
is up. A write to TOKEN_POOL during traffic takes effect at the next link
start, and one after a RETRAIN write at the start that follows it.

4 Resets
========

Each reset is asynchronous at its pin and is released through a synchronizer.
Assertion also passes through the synchronizer, so the logic behind it is
reset synchronously, two to four cycles after the pin falls. No port takes a
transfer while the logic behind it is in reset. Each reset alone does the
following.

================  ===========================  ==============================
Reset             Minimum length               Effect
================  ===========================  ==============================
``core_rst_n``    16 ``core_clk`` cycles,      All core logic of both levels:
                  with ``rx_clk`` running      tags, routes, link registers,
                                               link layers, receive buffers.
                                               Every link restarts (link
                                               protocol, section 4.2).
                                               ``req_ready`` and
                                               ``rsp_valid`` are low until
                                               then. A register access not
                                               yet acknowledged is carried
                                               out after the reset, and
                                               ``csr_ack`` rises only
                                               then.
``rx_rst_n{k}``   16 ``rx_clk{k}`` cycles      Capture, deskew, receive FIFO
                                               and framing of link k, on both
                                               sides of the FIFO. The link
                                               keeps its sequence state and
                                               slips, finds its boundary again
                                               and requests a replay (link
                                               protocol, section 4.3).
``cfg_rst_n``     8 ``cfg_clk`` cycles         The cfg_clk side of the
                                               register port. An access in
                                               progress is lost, and
                                               ``csr_ack`` is low after it.
================  ===========================  ==============================

Responses that are in the router when only ``rx_rst_n`` falls are delivered.
Requests that have not reached the cube are sent again by replay.

A write whose header was taken before a core reset is ended by the host as
follows.

- A host that keeps its state through the core reset offers the data flit
  before ``core_rst_n`` rises and holds it until it is taken.
- The router takes that flit in the first cycle after the reset and
  discards it without counting it.
- A host whose ``req_valid`` is low through the reset has dropped the write,
  and its next flit is a header.

Requests and responses in flight at a core reset are lost, and their tags
with them.

RETRAIN restarts a link without a reset. The cube then discards the link's
requests, and their tags are not released, so RETRAIN must only be written
while the link has no request outstanding.

5 Where requests meet
=====================

The following table states the outcome wherever two requests can meet on one
resource.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
both host ports send to one link in one cycle   the link's round-robin arbiter takes one whole
                                                packet, then the other's; neither is lost
two links hold a response for one host port     the port's round-robin arbiter takes one whole
                                                packet, then the other's
a link's tag pool is empty                      that host port takes up to three flits, then
                                                holds req_ready low until a response frees a
                                                tag
a route is missing                              the request is discarded and counted
a route is changed during traffic               requests looked up after ``csr_ack`` rises go to
                                                the new link, earlier ones keep theirs, and
                                                those looked up while the access is under way,
                                                or still waiting in their port when it starts,
                                                may take either; one host's requests to one
                                                cube may then meet out of order
register writes during traffic                  routes as above; TOKEN_POOL at the next link
                                                start; slips at the next boundary (flits in
                                                between may fail CRC and are replayed)
a replay beside new requests                    new requests wait until the replay has caught
                                                up; their order is kept
a reset in mid-transfer                         section 4
==============================================  =============================================

6 Figures printed by the testbench
==================================

The testbench prints the figures below. Each is measured at the ports.

==============================  ==============================================
Figure                          Measurement
==============================  ==============================================
``request_flits_per_cycle``     request flits taken at both host ports per
                                cycle, over the steady-state window of the
                                sustained workload
``response_flits_per_cycle``    response flits given at both host ports per
                                cycle, over the same window
``response_latency_cycles``     uncontended run only, worst header: cycles
                                from the first ``core_clk`` edge after the
                                last UI of the response packet is at the rx
                                pins to the host port taking the header,
                                less 6 for the receive path (capture, deskew,
                                FIFO and synchronizer), which is at most 6
``token_return_cycles``         every run, worst response flit: cycles from
                                four cycles before the host port takes it
                                (the partition's rsp slot and the top's three
                                response stages) to the launch of the first
                                tx UI whose total includes it; flits held by
                                ``rsp_ready`` low or by the other link in
                                those four cycles are left out
==============================  ==============================================
