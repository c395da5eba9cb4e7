===========================
Coltsfoot-CMP specification
===========================

Coltsfoot-CMP merges two partial images of the same screen, pixel by pixel, by depth. It is the sort-last
compositing engine of a four-die avionics display processor. Each of the four render dies draws a full-screen
partial image of the 1280x1024, 60 Hz cockpit display and carries one copy of this block. Two rounds of binary-swap
exchange over the die-to-die link leave each die with one composited quarter of the screen, which the block sends
out for the display controller.

The block is one flat level, ``coltsfoot_cmp``, on sky130hd, with about 35,000 cells and eight 512x32 SRAMs. It runs
on an 81 MHz core clock, four recovered lane clocks and a 50 MHz fabric clock. The targets are those of the
Coltsfoot-CMP requirements (section Targets), and ``signoff/coltsfoot_cmp.limits.toml`` holds them for sign-off.
What is seen at the ports and registers is specified in ``doc/interface.rst``, and what the chip must do around the
block in ``doc/integration.rst``.


Frame, tiles and throughput
===========================

A frame is cut into 5,120 tiles of 16x16 pixels, 80 columns by 64 rows. A tile ID is 13 bits, {row[5:0],
column[6:0]}, so tile IDs run in raster order of tiles. Within a tile, pixel p is in raster order, and pixel pair q
(0 to 127) holds pixels 2q and 2q+1.

Each die handles, per frame:

=====================================================  =======
traffic                                                tiles
=====================================================  =======
local tiles in on the north port                       5,120
peer tiles in on the lanes                             3,840
merges                                                 3,840
tiles out on the east port                             5,120
of which forwarded local tiles                         2,560
of which round-1 results for the round-2 partner       1,280
of which final tiles for the display controller        1,280
=====================================================  =======

At 60 Hz the merges need 3,840 x 256 x 60 = 59.0 Mpixel/s. The merge pipeline takes one pixel pair a cycle, so a
tile takes 128 cycles of clk_core and the merge rate is 162 Mpixel/s whenever both operands are stored.

The lanes set the sustained rate. A lane packet is 130 flits (header, 128 pixel flits, trailer), one flit per lane
word, so at 62.5 MHz a peer tile takes 2,080 ns or 168.5 core cycles, and the lanes carry at most 123 Mpixel/s. In a
frame the lanes are 48% busy and the north and east ports 49% (5,120 x 128 beats x 60 against 81 MHz).


The swap
========

Die d (the die ID, 0 to 3) has two partners: p1 = d XOR 1 for round 1 and p2 = d XOR 2 for round 2. For tile t with
column c:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - tile
     - condition
     - what the block does
   * - local tile t
     - c[0] = d[0]
     - kept for the round-1 merge with p1's tile
   * - local tile t
     - c[0] /= d[0]
     - forwarded from the north port to the east port for p1 (kind 0)
   * - round-1 result t
     - c[1] = d[1]
     - kept for the round-2 merge with p2's result
   * - round-1 result t
     - c[1] /= d[1]
     - sent to p2 (kind 1)
   * - round-2 result t
     - c[1:0] = d
     - final tile (kind 2), sent on the east port for the display controller

Peer tiles therefore come from p1 as kind 0 with c[0] = d[0], and from p2 as kind 1 with c[1:0] = d. Anything else
(a source other than p1 or p2, a destination other than this die, header bits 31:22 not zero, the wrong kind for its
source, the wrong columns) is a protocol error: the packet is dropped, PROTOCOL_ERRORS counts it and its slot is
released with a credit, except for a source other than p1 or p2, whose credit the sender's status word returns.

The gather in this block is the sending side only. Every die, the display die included, sends its 1,280 final tiles
on its own east port, marked with kind 2 and its own die ID as destination. On the display die the other three
quarters reach the display controller through the link layer outside the block, because bringing them in on these
lanes would add another 3,840 packets a frame and fill 96% of the lane time.

Every source sends its tiles in ascending tile ID order within a frame, and the frame bit in its headers changes at
each new frame. The swap rules below rest on that order.

The block counts frames modulo 8 for the north port and for each partner, one step at each change of that port's
frame bit, and keeps the count with every local slot and every stored peer tile. A local tile therefore only matches
a peer tile of its own frame, and a partner is known to be behind, in or ahead of an operand's frame while the two
are less than four frames apart (four apart counts as ahead). A frame of the full screen brings tiles on the north
port and from both partners, so every port shows every change of frame. Section Status words and lost tiles gives
the rules that use the count, and why it holds through a core reset.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - clock
     - function
   * - ``lane_receiver`` (x4)
     - rxclkK
     - Registers the lane's words, locks the byte rotation on alignment markers, drops idle words, checks every word
       against the lane word table and watches for markers. Its input and previous-word registers hold while
       rxK_valid is low or the incoming word repeats.
   * - ``elastic_buffer`` (x4)
     - rxclkK and clk_core
     - EB_DEPTH entries of 36 bits written in the lane clock, each behind its own clock gate, read through a mux
       into a head register in clk_core. Gray pointers cross both ways. It is also the deskew buffer.
   * - ``deskew``
     - clk_core
     - Lines the four lanes up on a common marker, reads them in lockstep, checks the skew and builds 128-bit flits.
   * - ``framer``, ``crc32``
     - clk_core
     - Classifies flits, checks the header CRC-8 and the packet CRC-32, decodes link-control flits and runs the
       packet state machine. The CRC-32 is one XOR tree per output bit over constant tap masks, 8 logic levels.
   * - ``reorder_buffer``
     - clk_core
     - Four peer tile slots in four SRAMs, lent to p1 and p2 by credit. Keeps each source's highest tile ID, frame
       bit and packet count, and returns credits on the credit port.
   * - ``tile_store``
     - clk_core
     - Four local slots in four SRAMs, the north input register and the round-1 write-back.
   * - ``merge_pipeline``, ``merge_lane``
     - clk_core
     - Two pixel lanes, four stages, one pair a cycle: depth compare and operand select, multiplies, divide by 255
       and sum, coverage and packing.
   * - ``swap_sequencer``
     - clk_core
     - Matches local operands with peer tiles by tile ID, applies the lost-tile rules, schedules merges, grants the
       north port, arbitrates the east port and runs the link restart for each partner.
   * - ``output_stream``
     - clk_core
     - East mux of north, merge and store, header, skid buffer, and the transmit credit count for each partner.
   * - ``ahb_slave``, ``register_file``
     - clk_fab and clk_core
     - AHB-Lite slave, registers, counters and interrupt, with four-phase handshakes between the two halves.

The fixed wrappers ``clock_mux``, ``clock_gate``, ``reset_sync``, ``sync_2ff`` and ``sram_512x32`` hold every kit
cell that the RTL names: the test clock muxes, the clock gates, the reset synchronizers, the two-stage data
synchronizers and the SRAMs with their input and output registers.


Formats
=======

Pixels and flits
----------------

A pixel is two 32-bit words. The colour word is premultiplied RGBA8 (bits [7:0] red, [15:8] green, [23:16] blue,
[31:24] alpha). The second word is {coverage[7:0], depth[23:0]}. A 128-bit flit or beat carries one pixel pair:

=========  ================================
bits       content
=========  ================================
[31:0]     even pixel colour
[63:32]    even pixel {coverage, depth}
[95:64]    odd pixel colour
[127:96]   odd pixel {coverage, depth}
=========  ================================

Tile header
-----------

The same 32-bit header travels on lt_header, on tx_header and in the lane packet header.

=======  ====================================================================================
bits     field
=======  ====================================================================================
12:0     tile ID, {row[5:0], column[6:0]}, column 0 to 79, row 0 to 63
13       frame bit
15:14    kind: 0 local tile, 1 round-1 result, 2 final tile, 3 reserved
17:16    source die (the die that sends it)
19:18    destination die (for kind 2 the sending die itself, marked for the display controller)
20       error flag (a peer tile of some round was lost or failed)
21       restart flag (first packet to that destination after a link restart)
31:22    0
=======  ====================================================================================

On the north port only the tile ID and the frame bit are read. A tile on the north or east port is exactly 128
beats, pair 0 first, and its header travels with the first beat, which lt_first or tx_first marks.

Lane words
----------

Each lane carries 32 data bits and 4 control flags, one flag per byte (byte 0 is bits [7:0]). Only words with
rxK_valid high are used. The PHY may deliver words with their byte boundary rotated, so the receiver keeps the
previous valid word and takes the 4-byte window {current, previous} >> 8r, with r from 0 to 3 bytes. Rotation 0 gives
the previous word whole, a word after its last byte came in, and rotation r of 1 to 3 gives the word (4 - r) bytes
after its last byte, so lanes of rotations 0 and 3 differ by 3/4 of a word.

=================  ==========  ==============================================================
word               flags       data
=================  ==========  ==============================================================
idle               4'b1111     32'h1C1C1C1C (K28.0 in every byte)
alignment marker   4'b0001     32'h4B5241BC (byte 0 K28.5)
header start       4'b0001     byte 0 8'hFB (K27.7), bytes 3 to 1 payload
trailer            4'b0001     byte 0 8'hFD (K29.7), bytes 3 to 1 payload
link control       4'b0001     byte 0 8'h7C (K28.3), bytes 3 to 1 payload
data               4'b0000     any
=================  ==========  ==============================================================

A flagged 0xBC appears only in markers. Any word that matches no row of the table, by its flags or its data, is a
code error. An unaligned lane searches every rotation for a complete marker and locks on the first one found. An
aligned lane loses its lock on a code error or after MARKER_TIMEOUT = 4096 valid words without a marker. It
then stays unaligned until the next marker. Idle words are never written to the elastic buffer. Every other word,
markers included, is written with its flags.

The transmitter sends the same kind of word on all four lanes in the same word slot, and a marker on all four lanes
at least every 2048 words. Markers may fall inside a packet, since deskew removes them. Markers may follow each other
closely, but deskew aligns only on a marker after which the next one is at least 32 words away (section Elastic
buffer and deskew), so at least one marker in every 2048 words must have no other marker within the 32 words after
it. A marker that ends another's trial is paired in turn.

Lane packets
------------

After deskew a flit is {lane3, lane2, lane1, lane0}, so lane K carries flit bits [32K+31:32K], and the flags form
flit_ctrl[15:0] the same way. For header, trailer and link-control flits, all four lanes carry the same byte-0 code
and the 96 payload bits are P = {lane3[31:8], lane2[31:8], lane1[31:8], lane0[31:8]}. A flit whose lanes disagree,
with flags 0001 on some lanes and 0000 on others or with different byte-0 codes, is a framing error. What follows
depends on where the framer stands:

* Inside an open packet, whether the flit stands for a pixel flit or the trailer, the packet fails as a CRC error
  (below) and the rest of it is discarded.
* Outside an open packet, between packets or while the rest of a dropped or failed packet is discarded, the framer
  cannot tell a damaged header from a damaged link-control flit, and a lost credit or init word would leave a credit
  count wrong until the next restart. The flit counts as a bad link-control flit (section Link-control flits): it is
  counted in PROTOCOL_ERRORS, not in HEADER_ERRORS, and starts a link restart with both partners. Flits are then
  discarded up to the next header, trailer or link-control flit. A header flit whose lanes disagree is such a flit,
  so its packet is lost, and the restart takes back its slot and credit.

A packet is 130 flits:

* Header flit. P[31:0] is the tile header, P[39:32] its CRC-8 and P[95:40] zero.
* 128 pixel flits with flit_ctrl = 0, pair 0 to pair 127 in order.
* Trailer flit. P[31:0] is the CRC-32 of the 128 pixel flits and P[95:32] zero.

The receiver ignores P[95:40] of a header and P[95:32] of a trailer.

The CRC-8 has polynomial 0x07, initial value 0, no final XOR, and runs MSB first over P[31:0] from bit 31. These are
the parameters of the SMBus packet error code, whose check value for the ASCII string "123456789" is 0xF4. The
CRC-32 has polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and a complemented result, and takes each
flit MSB first (bit 127 first). These are the parameters of CRC-32/BZIP2 (check value 0xFC891918), and a tile of 128
all-zero flits gives 0x795D178F.

A header whose CRC-8 fails, or a header that arrives inside a packet, is a header error. The packet is dropped whole
and HEADER_ERRORS counts it. A packet dropped for a header error is discarded up to the next header, trailer or
link-control flit, and a header there starts a new packet.
Because the header has its own check, a packet whose pixel data fails still names its
tile and source. A CRC-32 mismatch, a missing trailer (a header, a link-control flit or an alignment loss before it)
or a flag pattern out of place is a CRC error. The packet then fails: its slot is released at once with a credit, its
tile is merged with a transparent peer tile, the result carries the error flag and CRC_ERRORS counts it.
A packet whose 129th flit is not its trailer, or whose trailer comes early, fails as a CRC error, and pixel flits
between packets are ignored.

As an example, die 1 sends its local tile at row 2, column 4 (tile ID 0x104) of a frame with frame bit 1 to die 0.
The header is 0x00012104 and its CRC-8 is 0xCC, so the header flit is:

======  ==============  =====
lane    word            flags
======  ==============  =====
0       32'h012104FB    0001
1       32'h00CC00FB    0001
2       32'h000000FB    0001
3       32'h000000FB    0001
======  ==============  =====

The next word on each lane is word K of pixel pair 0 with flags 0000 (lane 0 the even colour, lane 1 the even
coverage and depth, and so on), and after pair 127 comes the trailer, byte 0 8'hFD on every lane.

Link-control flits
------------------

A link-control flit is a single flit between packets. P[3:0] is its type, P[5:4] the sending die, P[7:6] the
receiving die, P[31:8] the payload and P[39:32] a CRC-8 over P[31:0] as for the header.

======  ==============  ============================================================================================
type    name            meaning
======  ==============  ============================================================================================
1       credit          the sender released one of its slots that the receiver held
2       init request    the sender has started a link restart with the receiver, P[9:8] its restart number
3       init answer     the sender has handled the receiver's init request, P[9:8] that request's restart number
4       status          P[20:8] last tile ID sent to the receiver, P[21] its frame bit, P[24:22] packets sent to the
                        receiver since the last restart, modulo 8
======  ==============  ============================================================================================

A link-control flit with a bad check, one for another receiving die, one from a die that is not a partner, or one of
an unknown type is counted in PROTOCOL_ERRORS and starts a link restart with both partners. So does a framing error
outside an open packet (section Lane packets). For example, a credit from die 0 to die 1 has P[31:0] = 0x00000041
and CRC-8 0xC0, so lane 0 carries 32'h0000417C and lane 1 32'h00C0007C.


Merge arithmetic
================

Round 1 merges the stored local tile with p1's tile. Round 2 merges the stored round-1 result with p2's tile. For
each pixel the operand with the smaller depth is the front operand F and the other the back operand B. On equal
depths the operand that holds the lower die IDs is in front, so that every die computes the same result: in round 1
the local operand is in front when d[0] = 0, and in round 2 when d[1] = 0.

For each colour channel x (red, green, blue, alpha), with premultiplied values:

::

    out_x     = sat255(F_x + div255(B_x * (255 - F_a)))
    out_cov   = sat255(F_cov + div255(B_cov * (255 - F_cov)))
    out_depth = F_depth
    div255(v) = ((v + 128) + ((v + 128) >> 8)) >> 8

div255 rounds v/255 to the nearest integer, halves up, exactly for every v up to 255 x 255 = 65,025. sat255 clamps
to 255. A lost or failed peer tile is replaced by the transparent tile (colour 0, depth 24'hFFFFFF, coverage 0), so
the local pixel passes through unchanged. The error flag of a result is set when its peer operand was transparent
for that reason or when either operand already carried the flag.

Worked example. On die 1 in round 1, the local even pixel has colour 32'h80208040 (red 0x40, green 0x80, blue 0x20,
alpha 0x80), depth 0x001000 and coverage 0x80. The peer pixel from die 0 has colour 32'hFF0010C0, depth 0x002000
and coverage 0xFF. The local pixel is nearer, so it is F, and 255 - F_a = 127.

=========  =====  =====  ===================  ==============  ======
channel    F      B      B x 127              div255          out
=========  =====  =====  ===================  ==============  ======
red        0x40   0xC0   24,384               96              0xA0
green      0x80   0x10   2,032                8               0x88
blue       0x20   0x00   0                    0               0x20
alpha      0x80   0xFF   32,385               127             0xFF
coverage   0x80   0xFF   255 x 127 = 32,385   127             0xFF
=========  =====  =====  ===================  ==============  ======

The result pixel is colour 32'hFF2088A0 and {coverage, depth} 32'hFF001000. Had both depths been 0x001000, die 1
(d[0] = 1) would have put the peer pixel from die 0 in front. Its alpha is 255, so the result would have been the peer
pixel itself, colour 32'hFF0010C0 with coverage 0xFF. Die 0, holding the same two pixels with the roles swapped,
would also put the die 0 pixel in front (d[0] = 0), so the result does not depend on which die merges.


Credits, link restart and lost tiles
====================================

Slots and credits
-----------------

The reorder buffer lends its four slots to the partners: share_r1 slots to p1 and share_r2 to p2 (CONFIG, 2 and 2
by default, their sum at most 4). A source never holds more slots than its share. A good header takes the lowest
free slot. A packet that would exceed its source's share is a protocol error and is dropped without a credit,
because the sender has then used a credit that it did not have.

A slot is released when the merge has read its last pair, or at once when its packet fails. Each release with a
credit puts one credit word for that source on the credit port within 4 clk_core cycles, through a queue that
serves one word a cycle. When releases collide their words follow one a cycle, each within 4 cycles.

The output stream keeps one transmit credit count for p1 and one for p2. A tile for a partner starts on the east
port only when that partner's count is above zero, and the count falls by one when it starts. Each credit flit from
the partner adds one. Final tiles need no credit. A tile that has started therefore never waits on the link layer
for credit, which would block the single east stream and every round behind it.

Link restart
------------

A link restart puts the credits between the block and one partner p back in step. The block starts one with both
partners when its configuration copy first arrives after a core reset, when deskew loses an established alignment,
and on a bad link-control flit or a framing error between packets. A later copy, after a fabric reset, only updates
the die ID and the shares, so a fabric reset alone does not restart the link. The block starts one with p alone when
a packet from p is dropped for want of the restart flag while no init answer from p is awaited, because p's first
packet after the restart was then lost. Starting a restart with p:

1. Every slot that p holds is released as failed, without credit words, since the init replaces them, and the
   credits that status words queued for p are dropped. A slot that
   the merge is still reading is freed when the merge has read it, and p's init words wait for that (below).
2. The open packet from p is closed as failed.
3. The transmit credit count for p is set to 0.
4. An init request with the next restart number goes to p, unless a request to p is still outstanding (below).
   The request is repeated every INIT_RETRY = 4096 clk_core cycles from the restart until p answers, each repeat
   with the next number, and the credit queue can move a word on the port by a few cycles. A request goes out only
   while deskew is aligned. STATUS shows the wait from the cycle in which the restart falls due, also while it waits
   for deskew to align.
5. Packets from p are dropped until p's answer or init request has arrived, and after that until one with a good
   header carries the restart flag, whatever its outcome. A header error in that second phase starts a new restart
   with p, since the failed header may have been p's flagged packet, after which p can be left without credit to
   send another. The header does not say whose packet it was, so every partner in that phase is restarted.

On an init request from p the block releases p's slots as failed, drops the credits that status words queued for
p, closes p's open packet, drops p's packets until
one carries the restart flag, sets its transmit credit for p to its share for p, flags its next packet to p and
sends an init answer that returns the request's restart number. If the block was itself waiting for p's answer, the
request ends that wait as an answer would, whatever its number, because p cleared our slots when it started its own
restart. A request of ours to p that is still in the credit queue then is dropped. Our answer would otherwise reach p
first and end p's wait, p could start a flagged packet, and our request would then set p's count back to its full
share while that packet holds one of our slots. On an init answer that it awaits and that returns the number of its
latest request to p, the block sets its transmit credit for p to its share for p and flags its next packet to p. Any
other answer is ignored, so an answer to an earlier request neither ends the wait nor lets p's packets through.
Credit flits from p are ignored while p's answer is awaited, since they refer to slots from before the restart.

Each partner has its own 2-bit restart number. A request carries the next number after that of the last request that
left for p, and p's answer returns it. A request that never left, because a reset or p's own request found it still in
the credit queue, leaves no gap, so the numbers on the link follow each other by one. The numbers have no reset and
keep their values through every reset, all six reset inputs together included. Their value after power-up does not
matter, since p only echoes them. Packet headers do not carry the number. A repeat takes its number one cycle before
it falls due, and an answer to the earlier request is ignored from then on.

A request to p is outstanding from the restart that sends it until p's matching answer or p's own request arrives. A
restart with p while a request is outstanding sends no request and takes no number. Steps 1 to 3 and 5 still apply
(they change nothing then, since p's packets are already dropped), and the request already queued or sent stands,
with its repeat timer. For example, five bad link-control flits from p2 in five cycles give one request to each
partner, not five.

The block also keeps, for each partner, a flag that is set when a request leaves on the credit port and cleared when
p's matching answer or p's request arrives. The flag is kept through a core reset, a fabric reset and lane resets,
alone or together, and is cleared only while all six reset inputs are asserted together (rst_core_n, rst_fab_n and
the four rst_rxK_n, each seen through a synchronizer in clk_core), which the block takes for power-up. The restart
after a core reset with the flag set sends no request. It waits for p's answer to the request from before the reset,
which is the answer to our latest request, and the repeat follows INIT_RETRY cycles after the restart. A request that
a reset caught in the credit queue never left, so the flag is clear and the restart sends a new request, with the
number that the lost one would have carried.

Waiting for that old answer is safe. p handled our request before it answered: it released every slot that our
packets held, set its transmit count for us to its full share and flagged its next packet to us. We have dropped
every packet from p since our restart, and we keep dropping them until the answer and then until the flagged packet,
so none of our slots holds a packet that p sent before it handled the request. Our transmit count for p stays 0 from
the reset until the answer, so no tile of ours reaches p in between, and our next tile to p carries the flag. If the
answer was lost in the reset or came before the configuration copy, the repeat takes the next number and p handles
it as a new restart.

Power-up forgets the flag while a request from before it may still be on its way to p or back, so the block holds
its requests after power-up. For INIT_RETRY = 4096 clk_core cycles, counted from the first cycle in which the core is
out of reset and the six reset inputs are no longer all seen asserted, no init request leaves for either partner and
every init answer is ignored, whatever its number. The restart that the configuration copy starts, and any other
restart in that time, takes steps 1 to 3 and 5 and the next restart number, and waits for p's answer as after any
restart, with STATUS showing the wait. p's own init request still ends the wait, because p cleared our slots when it
started its restart, and the block answers it at once. When the hold ends, the request of a restart that still waits
leaves with the number that the restart took, and its repeat follows INIT_RETRY cycles later. A restart after the
hold sends its request at once. The count runs on each partner's repeat timer, which a core reset clears, so a
power-up or a core reset in the hold starts it again. The hold adds 4096 cycles (50.6 us) to the bring-up of a link
whose partner does not restart its side, and nothing when it does.

The repeat needs p's answer back within INIT_RETRY of the restart, because a later answer returns a number that the
repeat has replaced and no wait would ever end. The integration notes therefore bound the round trip, from an init
request on the credit port to p's answer on our lanes, below INIT_RETRY. With that bound, every answer arrives within
one round trip of its request or never, and the requests of one wait are INIT_RETRY apart, so a wait that ends leaves
at most one answer to it on the link, and only when p's request ended it. That answer has arrived before p's next
request can, since p answers our request before it sends a new one of its own (its credit queue sends answers first,
and its own wait ends no later than on our request). At most two numbers to p are therefore in flight: that of our
latest request, and that of the request before it when p's request ended the wait before. No reset adds to them. A
core reset keeps the flag of the request that is out, and every request from before a power-up left before the
power-up began, so by the bound every answer to it has arrived before the hold ends. This holds however many resets
of either die fall within one round trip, and 2 bits, which tell four numbers apart, leave two to spare.

A core reset or an alignment loss leaves deskew unaligned, so the restart that it calls for waits until deskew has
aligned again. Meanwhile both transmit counts are held at 0, so no tile for a partner starts, and steps 1 to 4 are
taken in the first aligned cycle, which LINK_RESTARTS counts once. p answers our request and then sends flagged
packets, so every flit that p sends after our request finds the lanes aligned and none is lost without a trace.
Packets that p sent before our request reached it are dropped by step 5, as after any restart. With no slot release
queued, the request to p1 is on the credit port two clk_core cycles after the later of the configuration copy and
the alignment (STATUS bit 4), and the request to p2 one cycle later, except in the power-up hold (above). A repeat
that falls due while deskew is unaligned, and the request of a restart on a link-control flit that was still in the
framer when the alignment dropped, wait for the alignment in the same way.

Init words share the credit queue with slot releases, which go first, so an init answer can wait there for a few
cycles while the flagged packet that follows it is ready to start. The link layer keeps words and packets in the
order in which they leave the block, and p drops a flagged packet that overtakes our answer or request (step 5
above). To avoid this, a tile for p does not start on the east port while an init request or answer for p waits in
the credit queue. A word that leaves the queue is on the credit port in the next cycle, and the first beat of a tile
reaches tx_valid at least three cycles after the tile starts, so the word always leaves first. A repeated request
holds p's tiles in the same way.

The other order matters as well. A tile for p that has started before the init word was queued, but has not yet
sent its first beat (tx_ready low, or a stored result waiting for the read port behind a merge), holds p's init
words in the queue until that beat has been taken. The word then reaches the credit port at least two cycles after
the beat, and the tile reaches p under the rules from before the word. Ahead of our request it is taken or dropped
as p's state before the request decides, and a tile that p takes is released as failed by the request. Ahead of our
answer it is dropped, because p still awaits that answer. Either way it holds no slot of p's new share, so the
transmit count that p's request or answer sets to the full share is exact, and the restart flag goes on the next
tile that starts.

An init word to p also waits while the merge still reads a slot that a restart with p released (step 1). This holds
for our answer to p's request and for our own request to p, first or repeated, after a restart with p alone or with
both partners. The word leaves the queue in the cycle after the merge has read the slot's last pair, or later if
releases or a started tile hold it as above. p sets its transmit count for us to its full share on our word, so
without the wait p's next packet could arrive while that slot is still read, find every other slot held, and be
dropped as a protocol error although p sent it within its share. For example, with shares 1 and 3 p1's one slot is
read by the merge when p1 restarts, and p2 holds the other three. With the wait every slot that the restart released
is free before p can send on its fresh share, whatever the shares, a share of 0 and all four slots lent included. A
restart in the very cycle in which a merge of p's slot starts keeps that slot for the merge, and the word waits for
it in the same way.

The merge reads one pair a cycle and frees the slot in the cycle after it has read pair 127, so the wait is at most
128 cycles, plus one for each cycle in which the merge stalls because its result streams to the east port and the
skid buffer is full (section Memories). If p's request arrives in the cycle in which a busy merge engine takes p's
slot, pair 0 is read in the next cycle and pair 127 in cycle 128, and our answer is on the credit port in cycle 130
rather than cycle 2. With no release queued, no tile to p waiting for its first beat and no slot of p being read,
the answer is on the credit port 2 cycles after p's request arrives.

The wait cannot deadlock, because the merge needs nothing that waits for p's init word. It reads the reorder buffer,
which only the merge reads, and the tile store's read port, where the merge goes first. Its result streams to the
east port only if the merge took the port when it started, and is written back over its local operand otherwise, so
a merge never waits for the port to start a tile. A merge of p's slot never gives a tile for p either. The merge of
p1's slot gives a result kept for round 2 or a result for p2, which streams only if it started with p2's credit and
no init word for p2 queued, and the merge of p2's slot gives a final tile, which needs no credit. A streaming merge
is held only by tx_ready, which the link layer holds low only for its own flow control (integration notes, Link
layer).

A die sets its transmit credit for p to its own share for p, which equals the share that p grants it only because
CONFIG is programmed alike on every die. A restart example, after die 0 leaves a core reset with dies 1 and 2
running:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - event
   * - 1
     - Die 0 takes its configuration copy, sets STATUS bits 5 and 6 and waits for its deskew to align on the
       lanes. It then releases every slot, sets both transmit counts to 0 and puts init requests for die 1 and then
       die 2 on its credit port.
   * - 2
     - Die 1 gets the request. It drops die 0's slots and open packet, drops die 0's packets until the restart flag,
       sets its count for die 0 to its share_r1 (2), and answers.
   * - 3
     - Credit flits that die 1 sent before step 2 reach die 0 and are ignored. Die 1's answer then ends die 0's wait
       for die 1 (STATUS bit 5 clears) and die 0 sets its count for die 1 to 2.
   * - 4
     - The next packet from each side carries the restart flag. The receiver stops dropping at that packet and
       counts it as packet 1 for status words.
   * - 5
     - Die 2 answers the same way. Had neither answer come in 4096 cycles, die 0 would have sent its request again.

Status words and lost tiles
---------------------------

The receive side keeps, for each source p, the highest tile ID with a good header or in a status word, p's frame
bit, and the number of
good-header packets taken from p since the packet with the restart flag (which counts as 1), modulo 8. The link
layer sends status words while it is not sending packets to us. A status word with a different count means that
many packets from p were dropped whole: that many credits go back to p and the count is taken from the word.
While p's packets are dropped after a restart, the count of a status word from p is ignored, since it may date from
before the restart, but its last ID and frame bit still count. The credits of a flagged packet whose header failed
are therefore not returned by status words, and the new restart of step 5 (section Link restart) returns them
instead.

A local operand waiting for p's tile t is lost, unless t is stored or arriving, when p is in the operand's frame and
a packet from p with a higher ID has arrived or a status word from p reports a last ID of t or higher, and when p is
in a later frame than the operand. The second rule holds whatever round the operand is in when p moves on, and
whenever the operand was stored. A lost operand merges with the transparent tile, its result carries the error flag
and LOST_TILES counts it. This includes an operand whose stored peer tile a link restart released. A packet from p
whose ID is not above p's highest ID in the current frame arrived too late: it is dropped and its slot released with
a credit.

A packet that fails (section Lane packets) marks the local slot of its tile and frame as failed for that round,
whether the slot holds the tile already or is filled later, and the operand merges with the transparent tile as soon
as it waits for that round. CRC_ERRORS has counted the packet, so LOST_TILES does not count the operand. The failed
mark is set in the same cycle in which the release of the packet's slot first shows the operand without its peer
tile, so a merge that starts then already takes the operand as failed. This holds for every way a packet fails: a
CRC-32 mismatch, a wrong or missing trailer, flags out of place, and a framing error or an alignment loss inside the
packet. The block
keeps the latest failed packet of each partner until the north port has left that packet's frame, so that a local
tile that comes later still finds it. If a second packet from p fails before the local tile of the first has
arrived, that first operand is counted in LOST_TILES as well.

A peer tile can also lose its local operand, when a core reset has cleared the local slots. A peer tile that is stored
whole and not being merged is such an orphan when no local slot still wants it and the north port can no longer bring
its operand. A round-1 tile is wanted by a local slot of the same tile ID and frame that is filling or waits for round
1, and a round-2 tile also by one that merges or waits in round 1 or waits for round 2. The north port can no longer
bring the operand once it is in a later frame than the peer tile, or once it has taken a tile of the peer tile's frame
with the same or a higher ID since the last core reset. The render target may send the tile that a core reset cut off
once more, so a tile taken before the reset does not count. An orphan is released with a credit and counted in
LOST_TILES. Orphans go one at a time, in a cycle without another release and with the credit queue empty, so every
release still reaches the credit port within 4 cycles.

A core reset keeps the frame counts of the north port and of both partners, how each partner's count stands against
the north port's, and the ID of the last tile that the north port took. The north port takes no tile while the core
is in reset. After it the render target either goes on with the frame that it was in, from the tile that the reset
cut off or the one after it, or starts a later frame. Every frame brings all 5,120 tiles in ascending order, so a
later frame starts with tile 0. The block tells the two apart by the first tile that the north port takes after the
reset:

* a tile with the other frame bit than the kept count is the next frame, and the count steps on by one;
* a tile with the kept frame bit is a later frame, an even number of frames on, when it is tile 0 or its ID is
  below the last one taken;
* any other tile goes on with the kept frame (an equal ID is the cut tile sent again).

For a later frame the block drops both partners' placements and places them again by frame bit, as after power-up
(below). The counts themselves stay, since only their differences are used and the stored peer tiles carry counts of
the same sequence.

A partner may move on meanwhile, and its count steps on with the frame bit of its first packet header or status word
after the reset. No change of frame passes unseen in that time. Each packet that p sends takes one of p's credits,
and a credit goes back to p only for a packet whose header, or a later status word from p, the block has seen, so p
sends at most its share of packets between the last one that the block saw before the reset and our init request.
After the request p's packets are seen again, by their headers or by p's status words. Two changes of frame could
hide among those packets only if a whole frame held fewer of p's tiles for this die than p's share, and a frame of the
full screen holds 2,560 tiles from p1 and 1,280 from p2. When the render target goes on with its frame or starts the
next one, the rules after a core reset are therefore those without a reset: a partner's tile of a later frame than
the north port's is kept until its local tile comes, and one of an earlier frame is an orphan.

For example, die 0 is reset while its north port still brings frame 1 and both partners have sent their first tiles of
frame 2. The reset clears those tiles. The partners' next tiles of frame 2 are kept until the north port brings frame 2
and merge with their local tiles, while the local tiles whose peer tiles the reset cleared merge with the transparent
tile, since the partners have sent higher IDs of frame 2. Had the render target instead left out the rest of frame 1 and
started frame 2, its tile 0 would show the other frame bit, the count would step on to frame 2 and the same tiles would
match. In another case die 0 is reset after the last tile of frame 0, its render target leaves out frame 1 and starts
frame 2 with tile 0, and p2 sends a tile of frame 1. Tile 0 has the kept frame bit, so p2 is placed again by frame bit:
its tile of frame 1 is released as an orphan and counted in LOST_TILES, and its tiles of frame 2 match. Had p2 held back
its last tile of frame 0 and sent it after the reset, with that tile's local operand cleared, it would be released as an
orphan once the north port has taken a tile after the reset. And had die 0 been reset with tile T, the last of frame 0,
still to come on the north port, while its partners lost T on the link and went on to frame 1, their first status words
after the reset would show frame 1, and T would merge with the transparent tile as soon as it is stored.

The first tile cannot tell every case apart, and we made the guesses that can go wrong cost tiles rather than merge
across frames:

* The cut tile 0 sent again is taken as a later frame. Nothing is lost, because at the first tile of a frame no
  partner can be a frame ahead of the north port.
* A render target that starts its frame again from a lower tile is taken as a later frame. The partners are then
  placed in that frame by frame bit, the tiles that they had already sent below the restart merge with the
  transparent tile, flagged and counted in LOST_TILES, and their stored tiles of the next frame are released as
  orphans.
* A later frame that is an odd number of frames on, three or more, is taken as the next frame. The counts stay right
  against the partners as long as the partners' render targets have moved on by the same number, because each
  partner's count then steps once as well.

A partner two or more frames away from the render target's new frame cannot be told from one in that frame or one
frame off, since neither its frame bit nor its count shows a frame that it has not gone through. Its tiles then merge
with local tiles of another frame whatever rule is used, because the power-up placement would match them by the same
bit. This happens only when this die's render target leaves out frames that the partners' render targets go through.

The counts are cleared only while every reset input of the block is asserted, which the block takes for power-up
(section Link restart). The block then does not know how each partner's frames stand against the north port's. It
places a partner's count against the north port's in the first cycle in which the two show the same frame bit, the
partner by a packet header or a status word, and takes them to be in the same frame from then on. Until then the
partner is one frame behind or one ahead, and its frame bit does not tell which. A peer tile matches a local slot of
the same tile ID and frame bit. A local operand of the other frame bit than the partner's waits, since the partner
may be behind, but it is lost once it holds up the north port, that is when a local tile to be kept finds no free
slot.

A stored tile of the partner with the other frame bit than the north port's is told apart by its tile ID. The north
port and the partners stay within a few tiles of each other, because a partner holds at most its share of our slots
while its tiles wait for their local tiles, and our tiles wait in its slots in the same way. A frame has 5,120 tiles,
so a partner one frame ahead sends the first tiles of its frame while the north port still brings the last of its
own, and a partner one frame behind sends the last tiles of its frame while the north port brings the first. The
block therefore keeps the tile as one of the next frame while its ID is below the last ID that the north port has
taken, and the tile matches its local tile once the north port reaches that frame and the partner is placed. A tile
with the same or a higher ID is taken as one of the frame before, and it is an orphan unless a local slot wants it.

The ports stay close only while the render target goes on with its frames. One that leaves out the rest of a frame,
or whole frames, after a reset leaves the partners behind it, and a partner one frame behind could then send tiles
below the north port's last ID. Holding them would fill the partner's share, its tiles of the north port's frame
could not follow, and once the north port reached the next frame, which has the held tiles' frame bit, they would
merge with its local tiles. So when the first tile that the north port takes after any reset, power-up included, is
tile 0 or below the last ID taken, both partners are marked as trailing, and a partner's mark is cleared when it
shows the north port's frame bit. A trailing partner's stored tiles of the other frame bit are orphans unless a local
slot wants them. The north port's last ID and the marks have no reset, since the render target and the partners keep
their places through a power-up of this die. After the chip's own power-up their values do not matter, because the
ports start close together and a mark set in error only loses tiles.

For example, die 0 is reset with all six inputs while its north port brings the last row of frame 1 (tile 0x1FC6)
and p1 has already sent 0x0000 and 0x0002 of frame 2. The reset clears both. After it the render target goes on with
0x1FC6, which is not below the last ID taken, so no partner is marked. p1 answers the restart and sends 0x0004 and
0x0006 of frame 2, which show the other frame bit than the north port's and IDs below 0x1FC6, so they are kept, and
p1 then waits for credit. When the north port takes 0x0000 of frame 2, p1 is placed, local 0x0000 and 0x0002 merge
with the transparent tile and LOST_TILES counts them, since p1 has sent higher IDs, and 0x0004 and 0x0006 merge with
their local tiles. Had the reset come while the north port brought 0x0004 of frame 1 and p2 was still in frame 0,
p2's next tile 0x1FC4 of frame 0 would have shown an ID above the north port's, and it would have been released as
an orphan.

The tile ID guesses wrong only when the ports have drifted most of a frame apart without a trailing mark. That takes
some hundreds of core resets of this die after a power-up and before the partner is placed, since each one frees a
share of slots on both sides of a link:

* A partner one frame ahead whose tile IDs have reached the north port's last ID, while the north port stands still,
  is taken as one frame behind. Its tiles are released as orphans and counted in LOST_TILES.
* A partner one frame behind whose tile IDs have fallen below the north port's last ID, while the partner's render
  target stands still, is taken as one frame ahead. Its held tiles fill its share and stop that link until the next
  reset of this die. They cannot merge across frames, because the north port cannot finish its frame while its own
  tiles for that partner wait in the partner's slots.

The status word is what closes a gap at the end of a frame. If the header of the last tile before a static page
fails, no later packet from p arrives to show the gap, but p's status word reports the last ID and count, so the
local operand merges with a transparent tile and p gets its credit back.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - clock
     - source
     - SDC period
     - contents
   * - clk_core
     - display PLL, 3/4 of the 108 MHz pixel clock, 81 MHz
     - 12.345 ns
     - deskew and everything after it, the core half of every crossing
   * - rxclk0 to rxclk3
     - lane CDR, 62.5 MHz +/-300 ppm
     - 15.995 ns (the fast end)
     - lane K receiver and the write half of its elastic buffer
   * - clk_fab
     - chip fabric, 50 MHz
     - 20.0 ns
     - AHB-Lite slave and the fabric half of the register file
   * - scan_clk_core, scan_clk_rx, scan_clk_fab
     - tester, 25 MHz, all three in phase
     - 40.0 ns
     - the clk_core root, the four rxclk roots and the clk_fab root, in shift mode only

All functional clocks are asynchronous to each other. Each root has a test clock mux (``clock_mux``) at its input
port, which selects the test clock when test_mode is high. There are two modes, each with its own SDC. In func,
test_mode and scan_en are 0. In shift, both are 1 and the test clocks drive every root.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a ``reset_sync`` in that
domain. Every crossing is reset as one unit: a reset clears its own half at once and reaches the other half of each
crossing through a two-stage synchronizer in the other clock, where it clears that half synchronously, in
assertion as well as in release. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - what it does
   * - rst_rxK_n
     - Clears lane K's receiver and the write half of its elastic buffer at once, and the read half within 4
       clk_core cycles. Lane K reads as unaligned until both halves are out of reset and a marker has been written.
       Deskew loses alignment, which counts an alignment loss and starts a link restart with both partners. The
       other lanes, the core and the fabric keep running.
   * - rst_core_n
     - Clears everything on clk_core at once: every slot of both stores (the SRAM contents become meaningless), every
       credit count, the merge, the counters and the core copy of the configuration, but not the frame counts and
       the north port's last tile ID (section Status words and lost tiles), the restart numbers or the flag of an
       unanswered init request (section Link restart). lt_ready, tx_valid and the credit port go low. The lane half
       of every elastic buffer and the fabric half of every register handshake are cleared through their
       synchronizers. Core registers answer ERROR and fabric registers keep working. After the release the core
       takes a fresh configuration copy, starts a link restart with both partners once deskew has aligned and drops
       north beats until one carries lt_first.
   * - rst_fab_n
     - Clears the AHB slave and the fabric half of the register file at once: CONFIG, IRQ_STATUS and IRQ_ENABLE
       return to their reset values and ahb_irq falls. ahb_hreadyout stays low until the slave is out of reset, so
       that a transfer offered meanwhile waits (see the interface). The core half of each handshake is cleared
       through its synchronizer. The core marks its configuration copy as stale and takes no new north tile until a
       fresh copy arrives after the release. Until then it keeps the old values whole, and the fresh copy holds the
       reset values. The counters keep their values and the link is not restarted. The restart numbers and the flag
       of an unanswered init request are kept (section Link restart). Because CONFIG returns to die 0 and 2 and 2
       slots, a fabric reset on a running die with another configuration must go with a core reset (see
       the integration notes).

Minimum reset length
--------------------

A reset must stay asserted until it has cleared the far half of every crossing it owns, so that both halves of each
Gray pointer and each handshake start from their reset state. The far half sees the reset through a two-stage
synchronizer in its own clock and then clears synchronously. Counting whole periods of the receiving clock:

* up to 1 period until the first edge, which can miss the change if it lands in the flop's capture window,
* 2 periods for the two synchronizer stages,
* 1 period for the synchronous clear.

That is 4 periods of the slowest receiving clock, after the port-to-synchronizer delay, which the SDC bounds at
6.0 ns like every asynchronous input.

======================  =========================  =================  =====================
reset                   slowest receiving clock    4 periods          with the 6.0 ns path
======================  =========================  =================  =====================
rst_rxK_n               clk_core, 12.345 ns        49.4 ns            55.4 ns
rst_fab_n               clk_core, 12.345 ns        49.4 ns            55.4 ns
rst_core_n              clk_fab, 20.0 ns           80.0 ns            86.0 ns
any reset, test mode    test clocks, 40.0 ns       160.0 ns           166.0 ns
======================  =========================  =================  =====================

The four-phase handshakes add nothing to this figure. Once both halves are cleared, request and acknowledge are both
low, and each sender reads its acknowledge as high from reset, so it starts no transfer until it has seen the far
acknowledge low through its own synchronizer, after the release.

In test mode every root runs on its 25 MHz test clock, and a reset applied there, or held across a change of
test_mode, must clear through synchronizers clocked at 40 ns. That case sets the length. We specify **200 ns for
every reset**, which leaves 34 ns of margin over 166 ns in test mode and 114 ns over the functional worst case. The
reset synchronizers and the far-half synchronizers only work while their clocks run, so every clock that a reset
must reach has to run during that reset (see the integration notes).

In test mode the ``reset_sync`` outputs follow the reset ports, so scan controls every flop directly. When test_mode
changes, the clock muxes and the reset bypass switch, which can give a runt clock pulse or a runt reset. Every reset
is therefore held asserted across a change of test_mode and for 200 ns after it.


Elastic buffer and deskew
=========================

The lanes cannot be stalled, so the leading lane must hold its lead over the trailing lane plus every word it writes
while the trailing lane's word reaches the core, is read, and the read is seen back in the lane clock. The write half
knows an entry is free only when the read pointer has crossed back, and EB_DEPTH is sized on that view. The write
that fills the last entry in that view already marks the lane as not ready, so deskew drops the alignment before a
word is lost. A word that finds the buffer full is dropped, and the lane stays not ready until a marker has been
written.

The core half reads through two mux trees, one over the even entries and one over the odd entries, each selected by
a registered index that the current pop does not change. The pop only picks one of the two roots, and the word is
loaded into a head register in clk_core. The lane-to-core crossing is therefore the mux alone. read_available and
read_fill describe the word in the head register and are registered from the decoded write pointer.

The latencies, in cycles of each domain, as the buffer is built:

* Write to core, from the trailing lane's write to the pop of that word: 2 clk_core cycles of synchronizer, plus the
  capture window of the first stage (we take 0.5 ns), plus 1 cycle of decode register, 1 cycle of head and fill
  register, and 1 cycle to the pop. That is 5 x 12.345 + 0.5 = 62.2 ns, or 3.89 lane words at the fast end of the
  tolerance (15.995 ns).
* Read to lane, from the pop to the first write that sees the entry free: 2 lane cycles of synchronizer plus the
  capture window, 32.5 ns or 2.03 lane words. The next write after that sees the entry free.

With the trailing lane s word times behind, the leading lane's writer sees at most

::

    W = 1 + floor(s + 3.89 + 2.03) = 1 + floor(s + 5.92)  words

For s = 8 words, W = 1 + floor(13.92) = 14. The skew check below cannot tell every skew up to 9.9 words from 8, so
the buffer must also hold the largest skew that can pass it: 15 words at 8.9 and 16 at 9.9. EB_DEPTH 16 therefore
suffices, with no spare entry at the top of the band in which either outcome is possible. From 9.08 words on, W
reaches 16, and the write that fills the last entry can end the skew as an alignment error before the check does.
No word is lost either way. The plan counted 1 + 8 + 3 + 3 = 15 words without the head register, whose extra core
cycle takes the last spare entry. At the slow end of the tolerance fewer lane words fit in the same time, so the fast
end is the worst case. The four recovered clocks follow one transmitter clock, so the skew does not grow between
markers.

Deskew reads the four buffers in lockstep once aligned, one word from each lane per clk_core cycle when all four
have one, and removes markers. While aligned, a marker at the head of some lanes but not all, or a lane that stops
being ready, drops the alignment. So does a lane whose fill is above SKEW_LIMIT + 1 while another lane has no word.
The fill does not see idle words, so a marker can stay at the head while only idles follow, and this check bounds
every buffer below its depth whatever the skew at lock.

Aligning is harder than staying aligned, because a marker says nothing about its word slot. Idle words are not
written, so on a quiet link a lane's buffer holds only its markers, and a lane that kept running while another was
reset or lost its lock holds a marker that the other lane never wrote. After a core reset the four write halves start
at different lane edges, so a marker that arrives between them is written on some lanes only. Deskew therefore pairs
markers by their arrival in time and then checks the pairing:

1. Searching. Each lane drops head words until its head is a marker. When all four heads are markers and all four
   lanes are ready, the markers are popped together and the trial starts. A marker that has waited MARKER_WAIT = 16
   clk_core cycles without the other three is dropped, with any other held marker, because 8 words of skew take at
   most 10.4 cycles at the slow end of the lane tolerance, plus a cycle for each pointer synchronizer. A lane whose
   head is a marker and which holds more than SKEW_LIMIT = 8 words behind it raises an alignment error, and every
   head is dropped.
2. Trial. For CHECK_CYCLES = 26 clk_core cycles the four lanes are read in lockstep as when aligned, but no flit is
   made. A marker at any head, a lane that is not ready, a lane that holds words while another has none for
   MARKER_WAIT cycles, or the fill check above ends the trial: every head that is not a marker is dropped, and the
   search starts again on the markers at the heads. A marker that ends a trial is thus paired in turn, so a marker
   that follows the paired one within the trial, on some lanes or all, is never lost.
   A lane that missed the paired slot holds the slot after its partners', and shows its next marker within the trial.
3. Aligned. STATUS bit 4 is set after the trial, and flits are made from the next words.

Deskew thus aligns on a marker common to the four lanes after which the next marker is at least 32 words away, about
37 clk_core cycles after that marker is on the pins of the last lane. It is the first such marker unless the marker
before it came less than 13 words earlier and is missing on some lanes, in which case the two can be paired, fail
their trial, and deskew aligns on the marker that ended the trial or a later one. A marker followed more closely by
the next may pass its trial or not; the next is then paired in turn, so a pair of markers, the second with 32
words after it, aligns on the second.

The loss of an established alignment, whatever its cause, is counted in ALIGN_LOSSES and starts a link restart. An
alignment error raised while deskew is not aligned, or a trial that fails, is neither counted nor a restart.

Both lanes are sampled by the same core edges, but their two synchronizers resolve independently, so the measured
count carries one word of uncertainty. A phase sweep of the buffer and the check (all core phases, both outcomes of
each capture window, both ends of the lane tolerance) gives:

=======================  ===========================================================================================
skew (lane word times)   outcome
=======================  ===========================================================================================
up to 8.9                never an alignment error
8.9 to 9.9               either outcome, by phase
9.9 and above            an alignment error once a packet is on the lanes. With only idle words, markers and
                         link-control flits on the lanes deskew can align and stay aligned (a long run of
                         link-control flits can end it), and the first packet then ends the alignment as a loss
=======================  ===========================================================================================

The table counts skew at the receiver outputs, so the 8 words of the requirements stay within 8.9 with any rotations
(8.75). A test for a guaranteed error therefore uses 10 words of skew or more, with a packet behind the markers, and a
test for no error at most 8.9, or 10.65 and 8.15 words of lane skew when rotations differ.


Memories
========

The eight memories are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um, one read-write and one read port,
typical Liberty only, read data valid after the falling edge of the clock). Each sits behind ``sram_512x32``, which
registers its inputs beside the macro and captures dout1 in an output register only in the cycle that read data is
valid. Port 0 only writes and port 1 only reads. A read requested in cycle c returns data in cycle c+3, and a write
in cycle c is seen by a read requested in cycle c+2 or later.

======================  ==============  ====================  ==============  ====================
store                   bank 0          bank 1                bank 2          bank 3
======================  ==============  ====================  ==============  ====================
reorder buffer R0-R3    even colour     even coverage, depth  odd colour      odd coverage, depth
tile store L0-L3        even colour     even coverage, depth  odd colour      odd coverage, depth
======================  ==============  ====================  ==============  ====================

The address is {slot[1:0], pair[6:0]}. Banks 0 and 1 of a store form its even pair and share one clock gate, and
banks 2 and 3 its odd pair. The pair gates sit ahead of the wrapper registers in the clock tree, so a request
computed in the same cycle arrives too late for their enable (run 4, trial clock tree). Their enable comes from
registered activity instead:

* tile store: any slot holds a tile (from its first write to the read request of its last pair), a write-back or a
  north write is registered for this cycle, or a request was made in one of the two cycles before,
* reorder buffer: a write is registered for this cycle, any slot is complete or being merged, or a request was made
  in one of the two cycles before.

Every read and write falls inside these windows, which the RTL asserts, so a pair may get more clock edges than its
requests need but never fewer.

The merge reads pair q from all eight banks in the same cycle and writes its result back 8 cycles later (3 of read
latency, 4 of merge latency and the write-back register), so the write-back of pair q meets the read of pair q+8 of
the same slot and never the same address. The reorder buffer's write port serves only the framer and its read port
only the merge. On the tile store the merge has priority on both ports: its write-back over north writes (north
stalls) and its reads over reads for the east port (a stored tile's east transfer pauses). A slot is read for the
east port only after its last write-back is in the array. The sequencer never issues a write and a read of one
address in one cycle, since the macro gives no defined result there, and the RTL asserts it.

The local tile store holds local tiles that wait for their round-1 peer tile, round-1 results that wait for p2's
tile, and results that could not leave at once. A merge never waits for the east port to become free. A round-1
result for p2 streams straight to the east port only when the port is free, p2 has credit, and no earlier result
for p2 waits in the store, so p2 sees its tile IDs in ascending order. No operand waits for a partner that is in a
later frame (section Status words and lost tiles), so a result for p2 never falls behind the next frame's results
either. A final tile streams when the port is free.
Otherwise the result is written back over its own local operand and sent later, oldest first.

The choice is made when the merge starts. Every beat of a streaming tile needs room in the 12-beat skid buffer of
the output stream when it is issued, so if tx_ready stays low until the buffer is full, the merge stalls until room
returns rather than switching to write-back. The stall counts in MERGE_BUSY.


Sizes and budgets
=================

Outline
-------

The outline is a rectangle of 2:1 sized for 45% utilization of cells and macros:

::

    SRAM       8 x 683.1 x 416.54 um                       = 2.276 mm2
    cells      35,000, of which about 6,800 flops
               6,800 x 28 um2 + 28,200 x 8 um2             = 0.42 mm2
    core       (2.276 + 0.42) / 0.45                       = 5.99 mm2
    2:1        height sqrt(5.99 / 2) = 1,731 um, width     = 3,462 um

Tap cells add about 0.06 mm2, one point of utilization.

The RTL is frozen. From here on an RTL change needs a reason from a report, a review finding or a failing test, and
is recorded with it. At freeze the netlist has 38,310 cells after synthesis, and with its scan flops the cells and
macros take 2.663 mm2 of the 5.872 mm2 core of a 3,460 x 1,730 um die at the floorplan, a starting utilization of
45.3%. The outline is therefore fixed at 3,460 x 1,730 um (2:1).

The trial synthesis chose EB_DEPTH 16, the smallest depth allowed and the one nearest the planned size, and after
the later RTL fixes the netlist has 38,657 cells at that depth (run 1). The placement at ss in func mode (run 3) uses
a die of 3,460 x 1,730 um at 47% utilization, taps included, and meets setup with +0.947 ns on clk_core, +2.667 ns on
the worst rxclk and +2.784 ns on clk_fab.

The memories take a row of four at the top and at the bottom, with a 60 um channel on the outer side of each row, so
the middle band is 1,731 - 2 x (416.54 + 60) = 778 um high. Across a row, 60 um at each edge and 60 um between the
two banks of a pair leave a centre gap of 3,462 - 4 x 683.1 - 4 x 60 = 489 um.

The four lane regions are stacked at the west end of the band, 600 x 190 um each (760 um of the 778). They are sized
for the largest depth the trial may choose. At EB_DEPTH 32 a lane holds 1,152 entry flops (sdfxtp_1, 30,300 um2), 32
entry gates (600 um2), a 32:1 read mux for 36 bits (9,900 um2), the receiver (5,800 um2) and the pointers,
synchronizers and decode (2,600 um2), about 49,000 um2 and 51,000 um2 with buffers, which is 45% of 114,000 um2. At
EB_DEPTH 16 the same region is about 25% full.

Pins
----

=====  =====  ========================  ==============
edge   pins   length                    pitch
=====  =====  ========================  ==============
west   157    778 um of the band        5.0 um
north  166    lt_data over its banks,   21 um over the banks,
              the rest over the gap     13 um in the gap
east   169    778 um of the band        4.6 um
south  124    489 um of the centre gap  3.9 um
=====  =====  ========================  ==============

Clock insertion
---------------

clk_core enters at the centre of the north edge, which halves the farthest distance its tree must cover. The
farthest clock pin is clk0 of R0 in the bottom-left corner, about 3.3 mm away: about 2.2 mm of trunk to the even
R pair's gate where its branch leaves the band, and about 1.1 mm of branch to the pin. The budget at ss, from the
kit's Liberty, with 0.15 fF/um of wire:

==========================================================================  =========
stage                                                                       ns
==========================================================================  =========
test clock mux, mux2_2 rising, 10 to 20 fF                                  0.45
trunk, three clkbuf_16 stages of about 730 um (0.12 pF each)                1.20
clock gate, sdlclkp_1 into one buffer                                       0.36
branch, two buffer levels to the four macro clock pins and 170 flops        0.80
wire RC, about 10 ps a stage                                                0.03
5% late derate                                                              0.14
total                                                                       2.98
cap                                                                         3.50
spare                                                                       0.52
==========================================================================  =========

No gate sits in the trunk, and every flop passes at most one gate. In shift mode scan_clk_core enters beside clk_core
into the same mux, so the tree and its insertion are the same. Each rxclk tree covers one lane region, about
600 x 190 um: mux 0.45, one buffer stage 0.40, the entry gate 0.36 and a leaf level 0.38 give about 1.7 ns with the
derate, against the 3.0 ns cap.

A stock trial tree on the placed database gave 6.23 ns of clk_core insertion (run 4), because it put five levels of
clkbuf_16 ahead of the gates and moved the root mux towards the centre of its loads. The budget above needs the
trunk from the north-centre root with the gates at its taps. The clock script measures the final tree on the
routed layout. In run 17, clk_core reaches its latest sink in 3.775 ns at ss with 0.608 ns of skew, against 3.5 ns
and 0.6 ns, and 1.361 ns and 0.217 ns at ff (run 15, without trunk repeaters: 3.477 ns and 0.761 ns). Run 19, whose
balancing pads are the smallest clock buffers that hold the skew, gives 3.669 ns and 0.524 ns at ss, and 1.328 ns
and 0.192 ns at ff. Run 17 puts a
repeater halfway along every trunk path longer than 1.5 mm, since 2 mm trunks broke the met3 antenna rule and the
antenna repair rerouted them onto met1 (run 16); the repeaters make the routed tree about 0.2 ns later, and the ECO
rounds pad the early leaves on the extracted layout. The tree that meets this budget on paper is longer in practice: the
clock gates are copied to the head of each group of their registers, and the groups nearest the root are padded with
buffers to the latest arrival, which makes every branch as long as the far ones. The trunk drivers run straight to
their hubs over up to 2.4 mm of wire. On run 12's routed layout the leaves arrived from 0.27 ns earlier to 0.59 ns
later than the placement estimate had them (the latter behind a trunk rerouted on met1), and such differences are
the skew that balancing on the estimate cannot see.

Every pin of the clock trees (root muxes, buffers, gates, and register and macro clock pins) is held to 0.30 ns of
transition, which both SDCs set with ``set_max_transition -clock_path``. The figure is the sign-off's 150 ps at a
clock pin at tt, carried over to ss. For the same load and input, the kit's clock cells switch 1.5 to 1.9 times
slower at ss than at tt, read from the Liberty tables where the tt output transition is 150 ps:

=========  ============  =============
cell       rising ss/tt  falling ss/tt
=========  ============  =============
clkbuf_16  1.52          1.63
clkbuf_8   1.56          1.73
clkbuf_4   1.59          1.78
clkbuf_2   1.56          1.83
sdlclkp_1  1.57          1.91
sdlclkp_2  1.62          1.86
sdlclkp_4  1.65          1.79
mux2_2     1.65          1.86
=========  ============  =============

150 ps times the largest ratio is 0.29 ns, which we round to 0.30 ns, so a tree that meets the sign-off at tt is not
held tighter here. Run 17 agrees: its register clock pins reach at most 0.136 ns at tt and 0.215 ns at ss. The ss
tables show what the limit buys. A clock buffer's output transition hardly depends on its input (clkbuf_16 at
0.15 pF gives 0.250 ns from a sharp edge and 0.253 ns from 0.63 ns), but every clock cell and flop clock pin adds
about 0.45 ns of delay per ns of input transition (sdfxtp_1 clock to Q is 0.655 ns at 0.08 ns and 0.754 ns at
0.30 ns). A stage fed at the limit is about 0.1 ns later than one fed with a sharp edge, whereas a 0.85 ns feed
costs 0.35 ns, more than half the skew cap. OpenSTA applies a ``-clock_path`` limit to ideal clocks only, so the
timer reports nothing against it on the built trees, and the own clock slew check reads the transition at every
pin of every tree at ss, tt and ff in both modes. On run 17's routed layout 402 pins are over at ss in each mode,
all of them buffer pins in the trunks and lane roots and the antenna diodes beside them, the worst 0.851 ns at
clock_core_east_1_0_feed0/A. No register, gate, macro or mux pin is over. Run 19 has 370 over at ss, the worst
0.845 ns at the same pin.

The test clock mux stays a mux2_2. The trial tree of run 4 measured 1.15 ns at ss for the clk_core port and its
mux, which the tree builder had moved towards the centre of its loads. On run 17's routed layout the mux sits at its
port and drives the two root buffers (19 fF with its wire): the port wire and the mux take 0.394 ns to the root
buffers' input at ss, within the 0.45 ns of this budget, so the routed path does not call for a stronger cell. The
ss Liberty would give a mux2_8 0.29 ns against 0.38 ns rising at that load, about 0.09 ns off every clock, which
is small beside the 1.36 ns by which run 17's trunk exceeds its budget (section Clock tree on the routed layout).

Clock tree on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 17 the latest clk_core sink is u_tile_store.north_data[125] (a north-channel register at 3,170, 1,688 um),
reached in 3.775 ns at ss, func mode, on extracted parasitics. Its path, stage by stage:

=====  ==============================  =========  =======  =========  ========  ======  ======================================
stage  cell                            type       in slew  cell (ns)  wire      fanout  routed wire (um)
=====  ==============================  =========  =======  =========  ========  ======  ======================================
1      u_core_clock_mux.mux            mux2_2     0.047    0.399      0.001     2       22 (met1 13, met2 9)
2      clock_core_root_east            clkbuf_16  0.187    0.469      0.038     6       983 (met4 873)
3      clock_core_east_branch5         clkbuf_16  0.306    0.385      0.002     6       36
4      clock_core_east_3_1_4           clkbuf_16  0.111    0.416      0.033     1       910 (met3 901)
5      clock_core_east_3_1_4_repeater  clkbuf_16  0.291    0.580      0.275     3       1,838 (met1 164, met2 822, met3 852)
6      clock_core_east_3_1_feed11      clkbuf_16  0.718    0.524      0.001     2       116
7      u_tile_store.hold_gate copy     sdlclkp_4  0.093    0.305      0.000     1       10
8      balancing pad                   clkbuf_4   0.067    0.331      0.001     6       105
=====  ==============================  =========  =======  =========  ========  ======  ======================================

Against the budget above (delays without derate, the derate as its own line):

==========================================  ======  ======  =========
budget line                                 budget  routed  over (ns)
==========================================  ======  ======  =========
test clock mux, with the port wire          0.45    0.394   -0.056
trunk                                       1.23    2.594   +1.364
clock gate                                  0.36    0.290   -0.070
branch below the gate                       0.80    0.317   -0.483
5% late derate                              0.14    0.180   +0.040
total                                       2.98    3.775   +0.795
==========================================  ======  ======  =========

The whole overrun is in the trunk. It has five clkbuf_16 levels where the budget has three: the branch buffer at
the band centre (0.37 ns), added when 18 trunk drivers on one root buffer gave 0.62 ns, and the hub's feed buffer
(0.50 ns), which splits a hub's gates by location. The repeater stage takes 0.81 ns against about 0.41 ns for a
budgeted stage, since its 1,838 um net has 986 um on met1 and met2 (run 18) and reaches the feed with 0.718 ns of
transition, which also slows the feed. The sink's path also runs a detour: down the centre gap to the band, east
along it and back up the 60 um channel between tile-store banks 2 and 3, about 3,100 um for a register 1,430 um from
the root. Below the gate the routed tree gives back 0.48 ns, with one pad where the budget has two levels. The
earliest sink (u_output_stream.entry[6].word[123], 3.167 ns) has no repeater and two pads below its gate. The
shift-mode tree is the same apart from the port (3.779 ns and 3.172 ns). The 259 sinks over 3.5 ns all sit behind
feeds in or beside the SRAM channels.


SRAM read
---------

The read data leaves the macro after the falling edge of its clock and is captured at the next rising edge, half a
cycle later. The kit's cells are 1.7 to 2.1 times slower at ss than at tt, so the slow-corner SDC derates the SRAM's
typical arcs by 2.1 rather than the 10% that the sign-off takes as a minimum.

=====================================================================  =========
item                                                                   ns
=====================================================================  =========
half period of clk_core                                                6.17
clock to dout1, typical 0.38 to 0.53 over the pin's load range, x 2.1  -1.11
capture flop setup, sedfxtp_1 at ss                                    -0.90
setup uncertainty                                                      -0.35
clock duty distortion                                                  -0.30
derate on the clock paths below their common point                     -0.10
left for the wire from dout1 to the capture flop                       3.41
=====================================================================  =========

dout1 may drive at most 27.6 fF, so the capture flops sit within about 150 um of routed wire of their pins, which the
wrapper strips give. The path closes even if the SRAM at ss were 8 times slower than its typical model. Every figure
on this path rests on the typical-only model and is an estimate.

The Liberty allows 0.04 ns of transition on the address and mask pins, which no cell meets at ss (a buf_8
within 20 um gives about 50 ps), and sets none on the data pins. We hold all three to 0.10 ns instead. OpenSTA takes
``set_max_transition`` only on clocks, ports and the design, so the limit cannot stand in the SDC: the flow reads a
run-time copy of the SRAM view with 0.10 ns on the address, data and mask buses, and a project check
(``make check-sram-pins``) reads the transition at each of those pins on the final layout at ss and ff. The sign-off
lists them as macro pins and holds them to the SDC's 0.75 ns.

Placement gives each such pin a buf_8 of its own in the wrapper's strip, at the point nearest the pin, and takes a
driver that the legalized estimate still puts above 0.09 ns up to buf_12 and then buf_16. From the scan stitching on,
the wrapper registers and these pin drivers are locked in place. A repair may resize one only where the larger cell
fits in place and never to a smaller drive, so that no later legalization moves it out of its strip.

Other budgets
-------------

======================  ===================================================================================
path                    budget
======================  ===================================================================================
credit return           slot release to the credit port within 4 clk_core cycles: release, queue, port
                        register, one more cycle when two releases collide
Gray pointer buses      6.0 ns from launch flop to first synchronizer, 1.0 ns bit-to-bit spread, both
                        read off the routed layout at both corners. The synchronizers sit with their buffer
                        in the lane region, so each bus runs a few tens of microns.
AHB                     no combinational path from an input to an output, since 9.0 + 9.0 ns leaves too
                        little of 20 ns
IR drop                 3% of 1.60 V = 48 mV per rail at ss, from the met5 straps down, with 6 mW for each
                        SRAM. At full load the block draws about (26 + 8 x 6) mW / 1.6 V = 46 mA per rail.
======================  ===================================================================================


Floorplan
=========

The floorplan follows the data. Lane words enter at the west, flits leave the lane regions in clk_core only, local
tiles come down from the north into the local banks, peer tiles go down to the reorder banks, and the merge lanes sit
between the two halves of each store. Results leave at the east.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - region
     - contents
   * - top row
     - L0 to L3, orientation MX, lower edge at y = 1,731 - 60 - 416.54 = 1,254 um. The write port faces the 60 um
       channel under the north edge, the read port faces the band.
   * - bottom row
     - R0 to R3, orientation R0, lower edge at y = 60 um. The write port faces the 60 um channel above the south
       edge, the read port faces the band.
   * - each row, left to right
     - 60 um, bank 0 at x = 60, 60 um, bank 1 at x = 803, centre gap of 489 um, bank 2 at x = 1,976, 60 um, bank 3
       at x = 2,719, 60 um
   * - band, 3,462 x 778 um
     - West 600 um: the four lane regions, lane 0 at the top. Beside them deskew and the framer. West-centre: the
       even merge lane. Centre: the sequencer and the tile store control. East-centre: the odd merge lane. East:
       the output stream.
   * - north channel and top centre gap
     - north input registers above the banks they feed, the clk_core root and its test clock pin
   * - south channel and bottom centre gap
     - reorder write registers, the AHB slave, the register file and their synchronizers

Macros sit on a grid that the router accepts, with their band edges 0.6 um (tile store) and 0.5 um (reorder buffer)
above a multiple of 6.9 um, the global router's cell. The macro's obstruction reaches 0.62 um inside its edge, so it
then ends below the cell edge and leaves the next row of cells, where the pins are reached, all its vertical tracks.
The coordinates above are snapped by the floorplan script.

Pins follow the data. The lane pins are grouped by lane on the west edge of the band, lane 0 at the top, with
scan_clk_rx among them. The lt_data bits of bank k sit above local bank k, and lt_header, lt_first, lt_valid and
lt_ready above the top centre gap, with clk_core, scan_clk_core and rst_core_n at its centre. The tx pins are on the
east edge of the band. The AHB, fabric clock, test and scan pins sit in the bottom centre gap. West and east pins
are on met3, north and south pins on met2.

Under both orientations only dout1, clk1, addr1[1:0] and csb1 face the band. addr1[6:2] lie on the right edge and
addr1[8:7] on the write-side edge, so each wrapper places its registers in strips 15 to 20 um wide along the edges
that carry its pins, with the address and mask buffers beside the pins. Soft blockages keep other cells out of the
rest of the channels, where the router needs them.

The power grid has met1 rails, met4 straps and met5 straps that stand for the chip's straps over the block. The met5
straps are the supply pins and the feed points for IR analysis. Each SRAM ring on met4 is met by the met5 straps
that cross it. Signals use met1 to met4.


Scan and clock gating
=====================

Every flop is a scan flop. There are 16 chains, each inside one functional domain, so no lockup latch is needed:
chains 0 to 10 on clk_core, chains 11 to 14 on rxclk0 to rxclk3, and chain 15 on clk_fab. Chain k runs from
scan_in[k] to scan_out[k]. No chain ends on the first stage of a synchronizer. The lane chains are the longest
(about 760 flops at EB_DEPTH 16 and 1,330 at 32), because each carries its lane's buffer entries. The SRAMs are not
in the chains, and their wrapper registers are.

Clock gates are sdlclkp cells behind ``clock_gate``, with scan_en on the test enable, so every gate is open in
shift. They gate each unit (merge lanes, reorder writes, tile store, output stream), each elastic buffer entry, each
stage of the flit path by its own valid, the counters by their events, each SRAM pair where its branch leaves the
band, and each register bank that synthesis finds. No gate sits in the trunk near a root, and every flop passes at
most one gate, so the insertion delay does not grow.


Idle power budget
=================

The idle target is standard-cell power at most 15% of full-load power, with the lanes carrying idle words and
markers and no tiles. In idle only the lane monitors, the pointer synchronizers, the alignment and restart control,
the register handshakes and the clock trunks up to the gates run. Every data path is gated.

The lane receivers' input and previous-word registers sit behind their own clock gates and hold while rxK_valid is
low or the incoming word equals the held one (an idle lane repeats 32'h1C1C1C1C), so that an idle lane clocks only
its control flops and its pointer synchronizers. The hold is a pure enable, since the registers would load the value
they already hold.

The table gives run 17 as measured: standard-cell power at ss from the final netlist and its extracted parasitics,
with the activity of the bench's idle and workload runs over the windows of the idle-power script. A clock tree cell
is counted with the unit whose registers and SRAMs it alone clocks, and a logic cell with the unit that owns most of
the register and SRAM inputs it feeds. The clock columns hold the tree cells and the internal power at the flops'
clock pins. The SRAM macros are left out (0.14 mW in idle, 32.3 mW at full load). The budget column is the estimate
made before layout from flop counts and the kit's Liberty, mapped onto these rows, and its 0.24 mW of leakage now
lies inside the measured rows.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - unit
     - idle, clock (mW)
     - idle, data (mW)
     - idle (mW)
     - full load (mW)
     - share of idle
     - budget (mW)
   * - clock trunks shared by units
     - 6.32
     - 0.00
     - 6.32
     - 6.32
     - 24.3%
     - 0.41
   * - lanes 0 to 3, with their rxclk trees
     - 3.95
     - 0.13
     - 4.08
     - 10.18
     - 15.7%
     - 1.21
   * - output stream
     - 4.00
     - 0.05
     - 4.04
     - 10.76
     - 15.6%
     - 0.13
   * - tile store
     - 1.95
     - 1.38
     - 3.33
     - 8.35
     - 12.9%
     - 0.09
   * - reorder buffer
     - 2.90
     - 0.03
     - 2.93
     - 8.46
     - 11.3%
     - 0.17
   * - swap sequencer
     - 2.15
     - 0.02
     - 2.17
     - 2.28
     - 8.4%
     - 0.35
   * - register file and AHB slave, with the clk_fab tree
     - 1.51
     - 0.01
     - 1.52
     - 1.56
     - 5.9%
     - 0.30
   * - framer and crc32
     - 1.09
     - 0.03
     - 1.12
     - 6.23
     - 4.3%
     - 0.13
   * - merge pipeline
     - 0.29
     - 0.04
     - 0.33
     - 7.72
     - 1.3%
     - 0.02
   * - root clock muxes and reset synchronizers
     - 0.06
     - 0.00
     - 0.06
     - 0.06
     - 0.2%
     -
   * - deskew
     - 0.05
     - 0.00
     - 0.05
     - 0.91
     - 0.2%
     - 0.08
   * - output port buffers and ties
     - 0.00
     - 0.01
     - 0.01
     - 0.84
     - 0.0%
     -
   * - total
     - 24.25
     - 1.70
     - 25.95
     - 63.65
     - 100%
     - 3.1

Run 17 draws 25.95 mW in idle against 63.65 mW at full load, or 40.8%, about eight times the budget. The clock
network takes 24.25 mW of the idle figure. Its gates are closed in idle (their outputs draw 0.02 mW), but the 60
trunk drivers, 32 repeaters and 198 feed buffers above them, all clkbuf_16, switch every cycle and take 9.83 mW, and
the clock pins of the 1,261 gate copies take 2.01 mW. In idle 1,368 flops stay clocked, against 502 in the estimate,
and all 350 of the swap sequencer's are among them. They take 4.07 mW at their clock pins, and the balancing pads in
front of them 6.13 mW. Of the data power, 1.35 mW is the north input buffers, because the bench drives random words
on lt_data and lt_header while lt_valid is low.

By clock-tree level, from the same run and windows (the SRAM macros again left out):

======================================================  ======  =========  ==============  =============
level                                                   cells   idle (mW)  full load (mW)  share of idle
======================================================  ======  =========  ==============  =============
root clock muxes                                        6       0.02       0.02            0.1%
trunk root and branch buffers                           28      0.74       0.74            2.8%
trunk drivers                                           60      3.68       3.68            14.2%
trunk repeaters                                         32      1.62       1.62            6.2%
hub feed buffers                                        198     4.53       4.53            17.5%
clock gates, clock pin                                  1,261   2.01       2.01            7.7%
clock gates, output and gated net                       1,261   0.02       2.17            0.1%
balancing pads of the tree stage                        2,378   6.13       13.52           23.6%
balancing pads of the ECO rounds                        59      0.03       0.13            0.1%
leaf buffers                                            152     1.13       1.13            4.4%
SRAM clock buffers                                      16      0.00       0.13            0.0%
tree-builder buffers (clk_fab)                          25      0.27       0.27            1.0%
register clock pins (flop internal)                     8,799   4.07       9.73            15.7%
registers, data part                                    8,799   0.18       4.22            0.7%
logic, repair buffers and the rest                      35,893  1.52       19.76           5.9%
total                                                           25.95      63.65           100%
======================================================  ======  =========  ==============  =============

Most of the idle figure lies above the gates and cannot stop in idle as the tree stands: the trunk drivers,
repeaters and feeds (9.83 mW) and the gates' own clock pins, and the pads, which run 17 built as clkbuf_16. The flow
now takes each balancing pad down to the smallest clock buffer that keeps its sinks within the clock's latest arrival
(clkbuf_4 for most of them). Reaching 15% needs gates above the feeds, so that in idle a whole hub stands still,
with enables registered early enough for a gate near the root.

Verification
============

The self-checking top-level testbench (``tb/coltsfoot_cmp_tb.sv``) is written from this specification by someone
other than the RTL's authors. It builds the render target, both partner dies, the link layer and the fabric around
one die, and checks every tile on the east port against its own model of the swap and the merge. It runs under
Verilator with ``--binary --timing``, in at most twelve runs that take under 40 s together, each with a watchdog,
and it ends with BENCH PASS.

============  ==================================================================================================
run           what it covers
============  ==================================================================================================
workload      Overlapped round-1 and round-2 traffic on die 1 (480 tiles and 360 merges, about 9% of a frame).
              Reads MERGE_BUSY and TILES_MERGED over AHB and prints ``FIGURE tile_cycles N`` (locked goal: at
              most 128). Then a final merge while a slow forwarded tile holds the east port, which must write
              back at once. Gives the full-load activity for power.
idle          Lanes carrying idles and markers, no tiles. No east tile and no credit word, counters at zero.
              Gives the idle activity.
resets        Each reset alone in mid-traffic at 200 ns, all together from a random point, a lane reset and a
              core reset in each quarter-cycle of a pointer transfer, a core reset at beats 1, 60 and 127 of a
              north and of an east tile and in each of the first four cycles of an east tile, and an access in
              the first cycle after a fabric reset. After each core reset alone, before the lanes carry a marker
              again, every counter from TILES_IN to MERGE_BUSY reads 0, and IRQ_STATUS, cleared before the
              reset, has no cause set other than a lost tile (an operand that the previous core reset cleared
              may merge with the transparent tile in between). The power-up from a running link checks the
              hold: partner 1's stale init answers, one with each restart number, leave STATUS waiting for
              partner 1, partner 2's own request is answered at once and ends its wait, and our one request,
              to partner 1, leaves when the hold ends.
skew          8 words of skew at both ends of the lane tolerance (no error, no loss), 9 words (either outcome,
              each handled), and 10 words (alignment error, interrupt, link restart).
errors        CRC and header errors, a dropped packet, a wrong kind, a header error on the last tile before a
              pause (recovered by the status word), alignment lost mid-packet, error flags, a late tile, a
              packet over its share, a status word three packets off, a frame change that loses a tile, a
              marker timeout; counters and interrupt.
credit        One partner starved of credit while the others flow, stored round-1 results leaving in order as
              credits return one at a time, shares of 1 and 3, and two merges that become ready behind a merge
              stalled on the east port (the older goes first, with tx_ready released on either cycle parity).
dies          Each die ID: every final tile leaves on the east port marked for the display controller.
ahb           Reset values, every register, every ERROR case, a core-register read during a core reset with
              the core clock stopped (ERROR, no stall), a core reset during a crossing read, a fabric reset in
              each cycle of a CONFIG write, a share sum above 4, the interrupt.
restart       Link restarts: a partner late at power-up (our first request to it when the hold ends, the repeat
              INIT_RETRY later, and none to the partner whose own request ended the wait), a lost answer and the
              repeated request, a restart from the partner's side, a core reset while a partner holds our
              credits, bad link-control flits, an answer nobody waits for, orphan peer tiles after a core reset,
              and one case for each rule that the protocol models produced: a status word while packets are
              dropped, a flagged packet ahead of the init answer, the packet count from the restart flag, and an
              init request taken as the answer. A partner's init request among slot releases for the other
              partner while a forwarded tile waits for credit, swept over 0 to 10 idle words, and an answer that
              arrives as the repeated request is queued: the init word leaves before the flagged tile's first
              beat. A partner's init request decoded in the very cycle in which our repeated request to it falls
              due, with the other partner's request in the next lane word: the queued repeat is dropped, no
              request follows our answer, the partner's flagged packet is taken and our next request carries the
              following restart number. A partner's second init request one idle word after its first while a
              forward for it waits for credit. A status word with the other frame bit while packets are dropped
              loses the waiting local tile.
links         The link layer against restarts: an init request decoded as the merge of that partner's slot
              starts, a credit flit with different codes on its lanes, four lane resets and one lane reset
              across markers, core resets with markers every 8 to 80 words and skewed lanes, tiles that have
              started when an init word for their partner is due (forwards, a streaming and a stored result),
              a header error on a partner's flagged first packet, a core reset on a clean link with every
              packet after our requests counted, and two restarts of one partner in quick succession
              (``restart_twice``). A second restart, or a core and fabric reset, while our request to a
              partner is unanswered sends it no new request, and the answer to the request that stands ends
              the wait. Bursts of bad link-control flits with 150 cycles of link each way (five in a row amid
              traffic, and one, an idle word and four more, so that partner 2's requests wait behind partner
              1's), and all six resets together while a partner's answer to our request from before them is
              on its way, with our request after them when the hold ends: no answer to an earlier request may
              end the wait for a later one, and no partner is sent or holds more than its share. With every
              slot lent (shares 1 and 3), partner 1
              restarts 0 to 60 cycles after its tile whose merge reads its only slot, or its flagged tile
              after our answer fails its header check while that merge is stalled on the east port, so that
              we restart with partner 1 alone, and with shares 3 and 1 partner 2 restarts during the round-2
              merge of its only slot. The flagged tile after each init word is stored and merges without the
              error flag, and PROTOCOL_ERRORS stays 0.
              Four assertions of all six resets within one round trip to partner 2 (3,400 cycles out), each
              as soon as the request after the one before has left: STATUS shows the wait for partner 2, and
              none of its packets is taken, until it has answered our latest request.
capture       Test mode with the scan clocks at 40 ns and scan_en low, resets through the bypass, tiles in test
              mode, and the return to functional mode with the resets held across the change.
frames        The frame bit, with frames that reuse tile IDs. Partner 2's frame-0 tiles fail (by its restart or
              their CRC-32) while their local tiles wait for round 1, or before the local tile comes in, and
              partner 2 moves on to frame 1. Partner 1 loses its last four kept tiles of a frame, or its last
              one, and moves on before their local tiles come in. A core reset clears the partners' tiles for
              the last kept tile of a frame before its local tile comes in, and their tiles of the next frame
              stored meanwhile wait for their local tiles. A peer tile arrives after a core reset cleared its
              local tile (shares 3 and 1, and 2 and 2). A tile is lost two frames after it failed. After a core
              reset partner 2's first tile is an orphan of the frame before the north port's, and partner 2 then
              crosses four frames. After a core reset alone, and after all six resets together, the partners'
              tiles of the next frame wait for their local tiles while the north port finishes its frame, and
              LOST_TILES counts only the operands that the reset cleared. Each lost or failed operand merges
              with the transparent tile, LOST_TILES counts the losses and orphans but not the operand of a
              packet that failed its CRC-32 while the merge was idle, and partner 2 gets every round-1 result
              of a frame before any of the next.
============  ==================================================================================================

Every run checks the power-up hold at the credit port: no init request leaves within INIT_RETRY cycles of a
power-up, or of a core reset asserted in the hold, allowing 8 cycles for the reset synchronizer. A case that
restarts the link after its bring-up and expects our request at once first waits out the hold.

The tile_cycles figure is MERGE_BUSY / TILES_MERGED, rounded up. An idle merge starts in the very cycle in which
both operands of a tile are first shown stored, and MERGE_BUSY counts every cycle in which a merge issues a pair or
stalls in mid-tile, or both operands of some tile are stored and no merge runs. The testbench cannot see inside the
block, so it bounds the count from outside: at least 128 cycles for each merge, and at most the union of the
intervals that it measures at the ports, each from the arrival of both operands to the last beat of the result on
the east port less 8 cycles of read and merge latency. The workload run gives 128.

Assertions in the RTL check that every Gray pointer bus changes at most one bit per step in both directions, that
every slot release reaches the credit port within 4 cycles, that no SRAM sees a write and a read of one address in
one cycle, that every SRAM read falls where its pair's clock gate is enabled, that no tile starts without
credit, and that no tile for a partner starts while an init word for that partner is queued.

The bench holds the first beat of every flagged tile on tx_valid at least 3 cycles after the last init word for its
partner on the credit port, because the tile may start only once the word is on the port and its first beat takes 3
cycles or more from the start. On the RTL from before the interlock above, ``make init-order-fault`` shows the check
failing in the restart case with the partner's second init request: the first beat comes 2 cycles after the second
answer.

A count on its way from an event to the counters must not outlive a core reset. With the reset taken off the
sequencer's event pulses (``tests/cases/event_reset.patch``), the count of an east tile's first beat is still taken
after a core reset in the cycle after that beat, and run resets fails first with ``TILES_OUT reads 1 after the core
reset``. ``make event-reset-fault`` builds the bench on that copy of the RTL and requires this failure.

The sign-off bench sees only the ports, so the SRAM port check (``make sram-ports``) runs every bench run again with a
monitor on the pins of each SRAM macro. A read port may be enabled only while a kept local tile is stored whole and
its merge result has not left the east port in full, and a write port also within 8 cycles of a kept north beat or
32 cycles of a packet word on the lanes, so the idle run enables no SRAM port at all. With the tile store's read
enable held at 1, the survivor of the mutant runs below, the idle run fails in its first cycles
(``make sram-ports-fault``).

The mutant runs of ``signoff run`` catch 28 of 30 mutants over all modules and 18 of 20 in control logic. Four
survive. Mutant 97 holds the tile store's local read enable at 1. Its extra reads never write the array, both readers
sample the read data only three cycles after a real read, and the stored flags that the extra reads clear feed only
the pair clock-gate enable, which the stuck enable keeps on, so the mutant changes power and nothing at the ports.
The sign-off bench therefore cannot catch it, and the SRAM port check above does. Mutant 95 puts the deskew trial's
wait counter one step off, which needs a lane that stalls within a trial. Mutant 12 holds the deskew search's wait
counter below 8; a hand-made copy of it fails the lane-reset cases of run links, and why the sign-off counts it a
survivor is not known. Mutant 27 inverts whether partner 2 has been heard from since the last core reset in its
frame-count update; no bench case has been found that shows it.

Protocol models
---------------

The swap and credit protocol was model-checked in Murphi before its RTL was written. ``model/swap_messages.m``
models the messages between two pairs of dies, in which a message that a state does not expect is an error.
``model/reorder_pipeline.m`` models the reorder buffer, tile store and sequencer of one die cycle by cycle, with
their tables. ``make model`` runs nine configurations with rumur on 4 threads, outside CI:

===================  ====================================================================  ==========  ======
run                  size                                                                  states      time
===================  ====================================================================  ==========  ======
swap_fault_free      messages, 4 tiles, shares 1 and 1, no faults                          535,702     79 s
swap_core_reset      messages, 2 tiles, shares 1 and 1, one core reset of die 0 at any     5,122,460   158 s
                     point
swap_double_restart  messages, 1 tile, shares 1 and 1, two core resets and one bad         15,039,774  336 s
                     link-control flit or framing error on die 0, each at any point
swap_packet_errors   messages, 2 tiles, shares 1 and 1, one header error and one CRC       3,998,964   128 s
                     error in packets to die 0
swap_framing_error   messages, 2 tiles, shares 1 and 1, one bad link-control flit or       6,464,236   182 s
                     framing error between packets to die 0, on a packet as well
swap_die_reset       messages, 1 tile, shares 1 and 1, one core reset, one die reset and   33,185,264  1,842 s
                     one bad link-control flit or framing error on die 0
swap_outstanding     as swap_double_restart, with 1-bit restart numbers                    13,036,842  282 s
swap_power_up        messages, 1 tile, shares 1 and 1, 1-bit restart numbers, two die      30,862,774  3,140 s
                     resets and one bad link-control flit or framing error on die 0
reorder_pipeline     pipeline, 2 pairs a tile, 3 merges, 1 CRC failure                     443,820     248 s
===================  ====================================================================  ==========  ======

The times are from one ``make model`` on the shared build machine while a layout run held 4 other threads. The rows
swap_die_reset and swap_power_up come from single runs on 2 threads outside ``make model`` after the power-up hold
went in: swap_power_up passed, with about 12 minutes of its time spent paused, and swap_die_reset, which had
21,070,252 states before the hold, passed in a run of its own beside a layout run. The other runs are from before the hold
and the merge reads, whose new state is constant in them, and were not run again. The outstanding rule doubled the
states of swap_double_restart, which has a restart while a request is out.

The message model checks ownership (no transmit credit above its share, no source holding more slots than its
share, no tile started without credit, the local store within its slots), data (each final tile once, on its own
die, either whole or flagged, and only whole finals without faults), order (ascending tile IDs on every link, and
only the columns that a source may send) and deadlock (no stuck state). Liveness, that the frame completes, is
checked in swap_fault_free only. The pipeline model checks that each merge reads the right operands and never a
word before it is written, that no SRAM address sees a read and a write in one cycle, that east beats leave whole
and in order without interleaving, that every release reaches tx_credit within 4 cycles, that the merge never idles
while both operands of a tile are stored, and that the workload completes.

Both models assume one ordered channel per die pair, which carries packets, credit, init and status words in one
order, a tile taking its place at its first beat. The integration notes require this of the link layer. What the
models leave out:

* Message model: one frame, of 1 to 4 tiles, with shares of 1 and 1. A tile to a partner leaves the east port at
  once. Faults hit one die alone in the fault runs (die 1 in swap_merge_read, die 0 in the others), and there is at
  most one fault of each kind, apart from swap_double_restart and swap_outstanding, which inject two core resets and
  one bad link-control flit on die 0, and swap_power_up, which injects two die resets. A die reset is a core reset
  that also forgets the unanswered request and starts the power-up hold. The hold ends once neither a request of
  ours from before the reset nor an answer to one is on the link or waits in the partner, which stands for
  INIT_RETRY cycles under the round trip bound, and a core reset in it does not start it again. A merge is one
  step, apart from die 0's merges in swap_merge_read, which read their peer slot in a step of their own. The reorder
  buffer has exactly the slots that the two shares lend, so a packet that finds no free slot is an error. The read
  is one step however long the merge stalls on tx_ready. Status words are sent only after a fault, when
  the link pauses for want of credit or the sender moves to the next frame, and once more after an init request from
  the receiver. An init request is repeated only when neither it nor its answer is on the link, which a channel that
  loses nothing never allows in these runs. The repeat and its number (REPEAT_TAKES_NUMBER = 1) are therefore left to
  the bench, and so is the answer held behind a started tile past a repeat. For the same reason the answer to a
  request from before a core reset always arrives, and the repeat that replaces a lost one is not modelled. Restart
  numbers start at 0, which stands for any start value, since they are only compared with their echoes. The restart
  with p alone on a dropped unflagged packet is not modelled. An init word enters the channel when the block sends it
  and a tile when it starts, so neither the wait of an init word behind slot releases in the credit queue, during
  which a flagged tile could overtake it, nor a started tile whose first beat has not yet left when an init word is
  queued is modelled. The RTL closes both gaps with the two holds described in section Link restart. The wait of an
  init word while the merge reads a slot that a restart released is modelled (INIT_AFTER_READ), and no tile for
  that partner starts while the word waits. Nor is a request
  that p's own request finds still in the queue, which the RTL drops, so in the model a request never follows our
  answer. The bad link-control flit stands for a framing error between packets as well (FRAMING_RESTARTS = 1), so it
  may take the place of a packet, which is then lost. The channel loses nothing, so the wait of a restart for deskew
  alignment (section Link restart) is not modelled. That wait is what lets the lanes stand for such a channel after a
  core reset or an alignment loss.
* Pipeline model: 2 pairs a tile instead of 128, a fixed workload of three merges (tile 0 kept in round 1, tile 2
  for p2, tile 0 final), and an east port of three beats (output register and a two-entry skid buffer). A streaming
  tile that east cannot take continues by write-back there, whereas the RTL stalls the merge (section Memories), so
  the stall is not covered.
* Frames: the message model has one frame, so it has no frame counts. Its rules are those of section Status words
  and lost tiles within a frame, where a partner that has moved on to the next frame loses every operand that still
  waits for it, and a failed peer tile is kept per tile. The counts, their wrap, their placement after power-up
  and their keeping through a core reset are not modelled, and nor is the choice by tile ID and trailing mark
  between keeping and releasing an unplaced partner's tile of the other frame bit. Its orphans are released within
  one frame, after a core reset has cleared their local operands. The tile-ID rule rests on a frame being far longer
  than the distance that the ports can drift apart, so a model with frames of a few tiles would only show that it
  fails there. The argument in section Status words and lost tiles and the bench stand in for it.

The counterexamples against the plan's first wording produced the rules below. Each rule has a constant in the
message model that selects it.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - rule
     - RTL and bench
   * - While p's packets are dropped after a restart, a status word's count is ignored, and its last ID and frame
       bit still count.
     - As specified. The reorder buffer takes the word's last ID and frame bit and leaves the count and credits
       alone. Bench case "restart: while partner 1's packets are dropped, its status word's last ID counts and
       its count is ignored".
   * - After our restart, p's packets are dropped until p's answer or request has arrived, and after that until
       the restart flag.
     - As specified. A flagged packet that arrives while p's answer is awaited is dropped. Bench case "restart:
       after our restart, partner 1's flagged packet before its init answer is dropped, and the first flagged one
       after the answer is taken".
   * - A peer tile whose local operand can no longer come is released with a credit and counted in LOST_TILES
       (section Status words and lost tiles).
     - As specified, with the frame counts taken into account. Bench case "restart: peer tiles whose local tiles
       a core reset cleared are released as orphans".
   * - The sender's packet count restarts at 1 on the packet that carries the restart flag.
     - As specified on the receive side, and required of the link layer. Bench case "restart: partner 1's packet
       count restarts at 1 on its flagged packet, checked by status words with the right and a wrong count".
   * - An init request that arrives while we wait for p's answer counts as the answer.
     - As specified. Bench case "restart: an init request from partner 1 while we wait for its answer counts as
       the answer".
   * - An init answer counts only if it returns the restart number of our latest request to p, and a core reset
       keeps that number.
     - As specified (section Link restart). The number of each init word is on tx_credit_restart, and the
       reorder buffer returns the number of p's request in its answer. Bench case ``restart_twice``.
   * - A repeated init request takes the next restart number, so an answer to the request before it no longer
       ends the wait (REPEAT_TAKES_NUMBER).
     - As specified (section Link restart). Bench cases "links: partner 1's answer is held behind its tile until
       our repeated init request; the answer to the first request must not end the wait for the repeat" and
       "restart: partner 1's answer arrives as our repeated request is queued".
   * - A header error while a partner's packets are dropped after its answer or request restarts the link with
       that partner (HEADER_ERROR_RESTART).
     - As specified, with every partner in that phase restarted, since the header does not name its source.
   * - A restart while our request to p is unanswered sends no request and takes no number, also after a core
       reset, and only a die reset forgets the request (OUTSTANDING_HOLDS).
     - As specified (section Link restart). The flag of a sent request has no core reset. Bench runs links and
       restart.
   * - An init word to p waits while the merge reads a slot of p that a restart released (INIT_AFTER_READ).
     - As specified (section Link restart). The reorder buffer holds p's answer and request in the credit queue
       while such a slot is still in use.
   * - After a die reset no request leaves and every answer is ignored until every answer to a request from
       before the reset has arrived (POWER_UP_HOLD).
     - As specified, as INIT_RETRY cycles on the repeat timers after power-up (section Link restart).

The double restart was the last of these counterexamples. The other configurations have at most one restart per die, so
they do not reach it. With CORE_RESETS set to 2 (2 tiles, shares 1 and 1) rumur found it after 52,165 states, in 15 rule
firings. The message model now carries the restart number (NUMBERED_ANSWERS = 1), and run swap_double_restart checks it
with two core resets and one bad link-control flit on die 0. The run has one tile, so that it stays at a few minutes.
With the first wording (NUMBERED_ANSWERS = 0) the same run fails with "credit above the share" after 40,599 states, on a
trace of 12 rule firings like the one above. The 2-tile configuration that found the case passes with the number as
well, but took 1,358 s and 19 GB for 57,915,516 states on the shared build machine, so it was run once and is not
part of ``make model``. That run first ended in a stuck state. Two core resets had cleared die 0's record of the
status word that told it a partner tile was sent, and its local tile waited for that tile for good. The link layer
repeats status words while the link pauses, so the model now lets the partner send them again after an init request.
That closes a gap in the model and adds no rule.

A burst of restarts within one round trip defeated the number in the RTL frozen at 26b4045, which took a new number
on every restart. The message model now holds the request that is out (OUTSTANDING_HOLDS = 1), and run
swap_outstanding checks the double restart with 1-bit numbers. It passes, since with the rule die 0 never has two
unanswered numbers at once in these runs, in which the partners do not restart on their own. With OUTSTANDING_HOLDS
= 0 the same run fails with "credit above the share" after 322,841 states, on a trace of 16 rule firings: the answer
to the request of the first core reset ends the wait after the second one, two requests later. The double restart with
a die reset in place of one core reset (swap_die_reset) passes with 2-bit numbers.

Resets of the whole die within one round trip defeated the number in the RTL frozen at 1d7422a, since each forgot the
request that was out and the next restart sent a new one. The message model now holds requests after a die reset
(POWER_UP_HOLD = 1). With 1-bit numbers a second die reset within a round trip brings the number round, as a fourth
does with 2 bits, so run swap_power_up checks the hold with two die resets and 1-bit numbers. With POWER_UP_HOLD = 0
the same run fails with "credit above the share" after 928,655 states, on a trace of 16 rule firings: die 0 restarts
on a bad link-control flit and is reset twice, and die 2's answer to the first request ends the wait for the third,
which carries the same number.

The packet that found no free slot after a restart in the RTL frozen at 1d7422a needs a merge that takes more than
one step, and a second tile from the partner that restarts, so at least 3 tiles. Run swap_merge_read has both, and
with INIT_AFTER_READ = 0 it fails with "packet within its share finds no free slot" after 86,641 states, on a trace
of 16 rule firings: die 0's merge reads die 1's tile 0 while die 2's round-1 result for tile 0 holds die 0's other
slot, die 1 restarts on a bad link-control flit, die 0 answers at once, and die 1's flagged tile 2 finds no free
slot. With the wait the run has not finished: on 2 threads it had explored about 129 million states in 116 minutes,
with about 10.7 million still queued, when it was stopped at 24 GB of memory. It has therefore found no violation
and proved nothing. It is not part of ``make model`` and runs alone as ``make build/model/swap_merge_read.pass``.

The bench case ``restart_twice`` drives that trace through the ports, with this block as die 1, the die that is
never reset. Die 0 sends two init requests on the lanes with two restart numbers. Our first answer returns the first
number, so die 0 ignores it while it waits for the answer to its second request, and it drops the tile that we
forwarded between the two. The block must never start more tiles to die 0 than die 0 has slots free. Die 0's steps
inside its own core are bench state only, and the model's steps on dies 2 and 3 are not driven.

Other checks
------------

The project's own scripts measure what the sign-off command does not: clock insertion and skew for every clock in
both modes at ss and ff, the transition at every pin of every clock tree in both modes at ss, tt and ff against the
clock-path limit, Gray-bus delay and spread, idle against full-load standard-cell power, a scan shift through
every chain, a short four-state simulation in which no control output is unknown after reset (including a change of
test_mode followed by reset), the SRAM port enables of every bench run (section Verification), and the floorplan
targets (utilization, pin sides, macro orientation, keep-outs, routing layers, chains). ``signoff run`` covers the
bench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in both modes at both corners, layout,
IR drop, DRC and LVS.

Figures measured so far, from the run records in ``runs/`` and the testbench:

===============================================  ==========================================  ==========================
item                                             result                                      run
===============================================  ==========================================  ==========================
merge cycles per tile                            128 (goal at most 128)                      bench run workload
cells at EB_DEPTH 16, frozen RTL                 38,302 (sign-off count)                     run 17
utilization at the floorplan                     45.3% on 3,460 x 1,730 um                   run 11
clk_core insertion and skew, ss, func, routed    3.775 ns, 0.608 ns (caps 3.5 and 0.6)       run 17
rxclk insertion and skew, ss, routed             2.298 ns, 0.357 ns worst                    run 17
clock-path transition, ss, routed                0.851 ns worst, 402 pins over 0.30 ns       run 17
Gray bus delay and spread, ss                    1.029 ns, 0.236 ns worst                    run 17
setup, func, ss / tt / ff                        +0.537 / +3.089 / +4.100 ns                 run 17, sign-off
hold, func, ss / tt / ff                         +0.358 / +0.191 / +0.100 ns                 run 17, sign-off
hold, shift, ss / tt / ff                        +0.358 / +0.185 / +0.100 ns                 run 17, sign-off
idle against workload standard-cell power        40.8% (limit 15%)                           run 17
power on the workload, ss                        140.3 mW, of which SRAMs 79.3 mW            run 17, sign-off
static IR drop                                   0.17% (2.66 mV)                             run 17, sign-off
===============================================  ==========================================  ==========================

The review table in ``doc/design_review.rst`` names the run that covers each finding.
