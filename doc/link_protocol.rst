=============================================================================
Link protocol
=============================================================================

1 Flits on the lanes
====================

A link carries 128-bit flits over 32 lanes in each direction, four unit
intervals (UI) to a flit, one UI on each edge of the link clock. Lane ``l``
carries flit bit ``32*u + l`` in UI ``u`` (``u`` = 0 to 3), so UI 0 holds bits
31:0 and UI 3 holds bits 127:96. A flit takes exactly two ``core_clk`` cycles.

On transmit, UI 0 and UI 2 start at a rising edge of ``tx_clk`` and UI 1 and
UI 3 at a falling edge. ``tx_clk`` is edge-aligned with the data. The 32 lanes
leave the block together, so the receiver in the cube needs no lane deskew,
only the flit boundary, which training shows.

On receive, ``rx_clk`` is center-aligned and each lane may arrive up to 3 UI
later than the earliest lane. The receiver delays each lane by its own slip of
0 to 3 UI so that all lanes line up with the latest one, and then finds the
flit boundary.

2 Packets
=========

A packet is one or two flits. The 64-bit header is bits 63:0 of the first
flit, and the 64-bit tail is bits 127:64 of the last flit. A one-flit packet
carries no data. A two-flit packet carries 128 data bits: data bits 63:0 are
bits 127:64 of the first flit, and data bits 127:64 are bits 63:0 of the
second.

2.1 Commands
------------

The following table lists the commands. Requests travel from the router to
the cube, responses from the cube to the router, and link packets both ways.

=========  ======  ======  ==========  =======================================
Command    Code    Flits   Sequenced   Use
=========  ======  ======  ==========  =======================================
NULL       0x00    1       no          idle slot, carries the token total and
                                       return pointer
IRTRY      0x03    1       no          retry request
TS         (0x3F)  1       no          training pattern, section 4; TS_A's
                                       low bits read as 0x3F
RD         0x30    1       yes         read request, 16 bytes
WR         0x08    2       yes         write request, 16 bytes
RD_RS      0x38    2       yes         read response with 16 bytes
WR_RS      0x39    1       yes         write acknowledgment
=========  ======  ======  ==========  =======================================

Any other code, or a length that does not match the command, is a protocol
error and is handled as a CRC error (section 5.3).

2.2 Header
----------

The header fields are listed below, by bit position within bits 63:0 of the
first flit.

========  =========  ========================================================
Bits      Field      Meaning
========  =========  ========================================================
5:0       CMD        command, section 2.1
7:6       LNG        packet length in flits (1 or 2)
12:8      CUBE       cube ID, selects the link through the route table
23:13     TAG        host tag at the host ports; on the link, bit 20 is the
                     host port, bits 19:13 the tag index and bits 23:21 zero
57:24     ADDR       byte address of a request; zero in responses; in IRTRY,
                     bit 24 is START
58        REPLAY     set in the first packet of a replay
63:59     TOTAL      running token total of the sender, section 6
========  =========  ========================================================

Fields that a packet does not use are zero: CUBE, TAG and ADDR in NULL and
IRTRY packets (but for START), and ADDR in responses. A receiver ignores
them.

2.3 Tail
--------

The tail fields are listed below, by bit position within bits 127:64 of the
last flit, counted from bit 64.

========  =========  ========================================================
Bits      Field      Meaning
========  =========  ========================================================
7:0       RRP        return retry pointer, the FRP of the last good sequenced
                     packet received
15:8      FRP        forward retry pointer, the retry-buffer address of the
                     packet's last flit (zero in unsequenced packets)
18:16     SEQ        sequence number (zero in unsequenced packets)
23:19     TOTAL      running token total of the sender, section 6
31:24     ERRSTAT    error status of a response, zero in requests
63:32     CRC        CRC-32 of the packet, section 3
========  =========  ========================================================

3 CRC-32
========

The CRC uses the polynomial 0x04C11DB7 with an initial value of 0xFFFFFFFF,
without reflection and without a final inversion. The packet's flits are fed
in order, each flit from bit 0 to bit 127, with the CRC field taken as zero.
Bit by bit, the register shifts left and is XORed with the polynomial when its
old bit 31 differs from the input bit. The result is the register itself. The
function ``crc_flit`` in ``rtl/common/cube_pkg.sv`` computes one flit.

Example values for a test are given in ``tests/cases/crc_vectors.txt``.

4 Training and link start
=========================

4.1 Training pattern
--------------------

The training pattern is a pair of flits sent repeatedly: TS_A, whose bits 31:0
are all ones and whose other bits are zero, then TS_B, which is all zeros.
Each lane therefore carries one 1 in every 8 UI, at UI 0 of TS_A. Because lane
skew is below 4 UI, the positions of the ones give every lane's slip and the
flit boundary without doubt.

4.2 Link start
--------------

A link starts after ``core_reset`` and after a write of 1 to the RETRAIN bit
of its control register. The steps are:

1. The transmitter sends the training pattern, and the link layer of each
   side holds its state at the start values of section 8.
2. The receiver finds the slips and the boundary from TS_A (or takes the
   stored slips when SLIP_MANUAL is set, section 7 of the interface) and then
   needs 8 more consecutive training pairs that line up. It is then trained.
3. Once its receiver is trained, the transmitter stops sending the training
   pattern and sends NULL packets.
4. Once the receiver is trained and has taken a NULL packet with a good CRC,
   the link is up. Requests are then sent, and only then.

The router leads and the cube follows. The router sends the training
pattern from every link start. The cube sends it only once its own receiver
has trained on the router's pattern, and keeps sending it until it takes a
good NULL. The router's receiver can therefore train only after the cube's
has, and neither side stops the pattern while the other still needs it. A
cube that sees the training pattern after its link was up discards all
requests, responses and tokens of that link, resets its sequence numbers
and retry pointers, and trains again. This is the
link restart that follows a core reset of the router, because the router's
tags and sequence state are gone.

The receiver looks for the pulse of every lane over one training pair (4
``rx_clk`` cycles), takes the slips and the boundary from the latest pulse in
one more cycle, and then waits up to two pairs for a TS_A that lines up on
every lane. The smallest slip is taken off every lane, so the latest lane
always has slip 0, even where a one of the flits ahead of the pattern was
taken for the latest pulse. A search that finds no pulse, or a wait that finds no such TS_A,
starts a new search. The router leaves its training pattern at most 72
``core_clk`` cycles after the cube's first TS_A. The time is counted from the
start of UI 0 of that TS_A on the earliest ``rx_data`` lane to the launch of
UI 0 of the router's first flit after its pattern on ``tx_data``. The bound
holds wherever the receiver is already searching when the cube's pattern
reaches it, as at every link start, because the cube follows. It does not hold
where a training pair is spoiled or a receive reset falls during training.

The worst case is counted in the table below, with an ``rx_clk`` cycle taken
as one ``core_clk`` cycle. In it the search in progress when the pattern
arrives sees the pulses of the earlier lanes only, and the wrong boundary
that it gives finds no TS_A.

===============================================================  ======
Step                                                             Cycles
===============================================================  ======
first pulse of the latest lane, 3 UI after the earliest          1.5
capture flop and lane history                                    2
solve of the search in progress, and a wait of two pairs         9
search over one whole pair, and its solve                        5
wait for the next TS_A                                           4
the TS_A pair and 8 more pairs that line up                      36
``trained`` into ``core_clk``, with one cycle of phase           3
pattern ended at a stamp cycle, first NULL to its UI 0 launch    5
total                                                            65.5
===============================================================  ======

The bound leaves 6.5 cycles over the count. The longest link start measured
in the testbench took 62 cycles.

4.3 Restart after a receive reset
---------------------------------

A receive reset while the link is not up restarts the link (section 4.2).
Once the link is up, a receive reset (``rx_rst_n`` alone) clears the capture,
deskew, receive FIFO and packet framing of that link, but not the link
layer's sequence number, return retry pointer, token totals or stored slips,
which only ``core_reset`` clears. The cube is not reset and keeps sending packets, not the training
pattern. The receiver therefore applies the stored slips, keeps the UI offset
of the boundary, and tries the two ``rx_clk`` phases of the boundary in turn,
64 cycles each, until four packets in a row pass CRC. It then enters the drop
state of section 5.3, which requests a replay from the kept return pointer,
so packets lost during the reset are sent again.

5 Sequence numbers and retry
============================

5.1 Retry buffer
----------------

Each sequenced flit that the router sends is written into the link's retry
buffer, a 256-entry single-port memory, at the write pointer, which then
advances by one. The FRP of a packet is the address of its last flit. A good
RRP from the cube frees every entry up to and including that address. A
sequenced packet is sent only when the buffer has room for all its flits.
NULL and IRTRY packets are not stored and are sent even when the buffer is
full.

5.2 Sequence numbers
--------------------

Each side numbers its sequenced packets 1, 2, ... modulo 8, starting at 1
after a link start. The receiver expects the number after the last good one.

5.3 Errors and the drop state
-----------------------------

A packet with a bad CRC, an unknown command, a wrong length or an unexpected
sequence number is an error. On an error the receiver enters the drop state,
in which:

- it discards every sequenced packet except the one that ends the state;
- its transmitter sends an IRTRY with START set, and again while the state
  lasts, with at least 64 cycles from one IRTRY's launch to the next (the
  first after a receive reset included); IRTRY packets take slots ahead of
  new requests but after a replay in progress, and one still waiting when
  the state ends is not sent;
- the state ends with the first packet that has a good CRC, REPLAY set and
  the expected sequence number; that packet is taken as usual.

Whatever the state, every packet with a good CRC delivers its TOTAL and RRP
(section 6), and every IRTRY with a good CRC and START set is acted on: the
transmitter replays from the entry after the newest RRP taken, which is the
IRTRY's own unless a later packet acknowledged more, restarting a replay in
progress. Because each side repeats its request until replay
arrives, an error in each direction at once still recovers.

5.4 Replay
----------

A replay reads the retry buffer from the entry after the RRP up to the write
pointer, one flit every slot, in the order first sent. Replayed flits pass the
stamping and CRC stages again: their TOTAL and RRP fields are replaced by the
current values and the CRC is computed anew. The first replayed packet has
REPLAY set. The stored flits are not rewritten. New requests wait until the
replay has caught up with the write pointer.

The retry interval of 64 cycles, counted between launches, is longer than
the worst round trip, so a second IRTRY is only sent when the first replay
did not arrive. A replay starts or restarts only after the tail of the
packet in flight.

6 Tokens
========

Only flits that take space in the other side's input buffer need a token: the
router's RD and WR flits, which the cube stores, and the cube's RD_RS and
WR_RS flits, which the router's receive buffer stores. NULL, IRTRY and
training flits take none. A flit takes its token once, when it is first
sent, and a replayed flit neither takes nor waits for one.

Each side sends a running total of the entries it has freed, modulo 32, in the
TOTAL field of every header and every tail, new or replayed. After a link
start the total begins at the receiver's buffer size, which grants the whole
buffer (``RX_BUFFER_DEPTH`` for the router). The other side credits the
difference, modulo 32, between each good total and the last one it credited.
A duplicate or dropped flit therefore loses no token.

The cube's totals begin at zero. The router's token pool for the cube's input
buffer starts at the value of the link's TOKEN_POOL register, which states the
size of that buffer, and grows by each credited difference. A request flit is
sent only with a token in the pool.

7 State after a link start
==========================

The following start values hold after every link start.

====================  ==========================================================
Item                  Start value
====================  ==========================================================
sequence numbers      last sent 0, last received 0
retry buffer          write pointer 0, last acknowledged 255, empty
RRP sent              255
token total sent      ``RX_BUFFER_DEPTH``
last total credited   0
token pool            TOKEN_POOL register
drop state            off
====================  ==========================================================
