=======================
Coltsfoot-CMP interface
=======================

This is what the block shows at its ports and registers. The formats of lane words, packets, link-control flits and
tile headers, the swap and merge rules, and the credit, restart and lost-tile rules are given in the specification,
and the figures here are not repeated there.

Every output comes from a flop, and no path runs combinationally from an input to an output. Port budgets count
from the mean clock arrival at the registers. Inputs are driven by sky130_fd_sc_hd__buf_4 (clocks by clkbuf_8), and
outputs carry 15 fF.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 20 34

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - **west**
     -
     -
     -
     -
     -
   * - rxclk0 to rxclk3
     - in
     - 1
     -
     - 62.5 MHz +/-300 ppm
     - recovered clock of lane K
   * - rst_rx0_n to rst_rx3_n
     - in
     - 1
     - async
     - at least 200 ns
     - reset of lane K, active low
   * - rxK_data
     - in
     - 32
     - rxclkK
     - input 7.0 ns
     - lane word
   * - rxK_ctrl
     - in
     - 4
     - rxclkK
     - input 7.0 ns
     - control flag of each byte
   * - rxK_valid
     - in
     - 1
     - rxclkK
     - input 7.0 ns
     - the word is valid
   * - scan_clk_rx
     - in
     - 1
     -
     - 25 MHz, shift only
     - test clock of the four lane roots
   * - **north**
     -
     -
     -
     -
     -
   * - clk_core
     - in
     - 1
     -
     - 81 MHz
     - core clock
   * - scan_clk_core
     - in
     - 1
     -
     - 25 MHz, shift only
     - test clock of the core root
   * - rst_core_n
     - in
     - 1
     - async
     - at least 200 ns
     - core reset, active low
   * - lt_data
     - in
     - 128
     - clk_core
     - input 5.5 ns
     - local tile beat, one pixel pair
   * - lt_header
     - in
     - 32
     - clk_core
     - input 5.5 ns
     - tile header, read with the first beat
   * - lt_first
     - in
     - 1
     - clk_core
     - input 5.5 ns
     - first beat of a tile
   * - lt_valid
     - in
     - 1
     - clk_core
     - input 5.5 ns
     - a beat is offered
   * - lt_ready
     - out
     - 1
     - clk_core
     - output 5.5 ns
     - the block takes the beat
   * - **east**
     -
     -
     -
     -
     -
   * - tx_data
     - out
     - 128
     - clk_core
     - output 6.2 ns
     - output tile beat, one pixel pair
   * - tx_header
     - out
     - 32
     - clk_core
     - output 6.2 ns
     - tile header, valid with the first beat
   * - tx_first
     - out
     - 1
     - clk_core
     - output 6.2 ns
     - first beat of a tile
   * - tx_valid
     - out
     - 1
     - clk_core
     - output 6.2 ns
     - a beat is offered
   * - tx_ready
     - in
     - 1
     - clk_core
     - input 6.2 ns
     - the link layer takes the beat
   * - tx_credit
     - out
     - 1
     - clk_core
     - output 6.2 ns
     - credit port word, low bit
   * - tx_credit_init
     - out
     - 1
     - clk_core
     - output 6.2 ns
     - credit port word, high bit
   * - tx_credit_peer
     - out
     - 2
     - clk_core
     - output 6.2 ns
     - die that the word is for
   * - tx_credit_restart
     - out
     - 2
     - clk_core
     - output 6.2 ns
     - restart number of an init request or answer, 0 with a credit
   * - **south**
     -
     -
     -
     -
     -
   * - clk_fab
     - in
     - 1
     -
     - 50 MHz
     - fabric clock
   * - scan_clk_fab
     - in
     - 1
     -
     - 25 MHz, shift only
     - test clock of the fabric root
   * - rst_fab_n
     - in
     - 1
     - async
     - at least 200 ns
     - fabric reset, active low
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - clk_fab
     - input 9.0 ns
     - AHB-Lite select, direction, bus ready
   * - ahb_haddr
     - in
     - 12
     - clk_fab
     - input 9.0 ns
     - byte address
   * - ahb_htrans
     - in
     - 2
     - clk_fab
     - input 9.0 ns
     - transfer type
   * - ahb_hsize
     - in
     - 3
     - clk_fab
     - input 9.0 ns
     - transfer size
   * - ahb_hwdata
     - in
     - 32
     - clk_fab
     - input 9.0 ns
     - write data
   * - ahb_hreadyout
     - out
     - 1
     - clk_fab
     - output 9.0 ns
     - transfer done
   * - ahb_hrdata
     - out
     - 32
     - clk_fab
     - output 9.0 ns
     - read data
   * - ahb_hresp
     - out
     - 1
     - clk_fab
     - output 9.0 ns
     - ERROR response
   * - ahb_irq
     - out
     - 1
     - clk_fab
     - output 9.0 ns
     - interrupt, active high
   * - scan_en
     - in
     - 1
     - scan clocks
     - 30% of 40 ns
     - scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     -
     - static in each mode
     - selects the test clocks and bypasses the reset synchronizers
   * - scan_in
     - in
     - 16
     - scan clocks
     - input 30% of 40 ns
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan clocks
     - output 30% of 40 ns
     - chain outputs

K is 0 to 3. The AHB signals that the slave does not use (HBURST, HPROT, HMASTLOCK) are not ports. The north and east
interfaces each have one delay figure, so lt_ready takes the north figure and tx_ready the east one, since the far
end of each handshake sees the same wire.


Lanes
=====

Each lane delivers one word per rxclkK cycle in which rxK_valid is high. The block never stalls a lane. The words
and the rules that the transmitter follows are those of the specification (section Formats). While rst_rxK_n is
asserted, lane K's words are ignored. After the reset, lane K reads as unaligned until both halves of its buffer are
out of reset and a marker has been written. Deskew then aligns again on a marker common to all four lanes that the
next marker follows by at least 32 words, normally the first such marker (specification, section Elastic buffer and
deskew).


North port
==========

A beat moves at a rising edge of clk_core at which lt_valid and lt_ready are both high. A tile is exactly 128 beats,
pair 0 first. Its first beat carries lt_first high and the tile ID and frame bit on lt_header[13:0]. The other
header bits and lt_header on later beats are ignored. Tiles arrive in ascending tile ID order within a frame.

Once lt_valid is high, the source holds lt_data, lt_header and lt_first until the beat is taken, because the block
reads the header of a waiting first beat before it raises lt_ready. lt_ready comes from a flop. For a first beat it
rises only when the tile can go on: for a tile that this die keeps, when a local slot is free, and for a tile that
it forwards, when the east port is free and p1 has credit. Either is taken at the first beat and held for the whole
tile. Within a tile lt_ready can fall, for instance while the merge writes back into the tile store, and the source
may drop lt_valid between beats.

A beat without lt_first that arrives outside a tile, and every beat after a core reset up to the next beat with
lt_first, is dropped. lt_ready can be high while beats are dropped.

After a core reset the render target may go on with the frame that it was in, sending the tile that the reset cut
off once more or going on after it, or it may start a later frame with tile 0. The block keeps its frame count and the
last tile ID through the reset and tells the two apart by the first tile that it takes afterwards (specification,
section Status words and lost tiles). When the frame goes on or the next frame starts, the partners' tiles match
their local tiles as without a reset. When the first tile shows a later frame with the kept frame bit, the partners
are placed again by frame bit as after power-up, and a partner's stored tiles of the other frame bit are released and
counted in LOST_TILES until the partner shows the north port's frame bit. A render target that starts its frame again
from a lower tile is taken as starting a later frame. If it leaves out frames that the partners' render targets go
through, its tiles can meet partner tiles of another frame and merge with them.

After all six reset inputs together the block no longer knows the partners' frames, and it places each partner again
when the partner and the north port first show the same frame bit. Until then a partner's tile of the other frame bit
is kept for the next frame while its ID is below the last tile ID that the north port took, and is otherwise released
and counted in LOST_TILES. It is also released while the partner is marked as trailing, from a first north tile
after a reset that is tile 0 or below the last ID taken, until the partner shows the north port's frame bit. The last
ID and the mark are kept through all six resets (specification, section Status words and lost tiles).


East port
=========

A beat moves at a rising edge of clk_core at which tx_valid and tx_ready are both high. A tile is exactly 128 beats,
pair 0 first, and its header is on tx_header with the first beat, which tx_first marks. Once tx_valid is high, the
block holds tx_data, tx_header and tx_first until the beat is taken. A tile owns the port from its first beat to its
128th, and beats of two tiles never interleave, but tx_valid may fall within a tile.

The block starts a tile for a partner only when that partner has credit, so the link layer never needs to hold
tx_ready low for credit. It may hold tx_ready low at any time for its own flow control. A merge whose result streams
to the east port stalls once the 12-beat skid buffer behind tx_data is full, so a long hold on tx_ready slows the
merges too. The tiles that leave are forwarded local tiles (kind 0, for p1), round-1 results (kind 1, for p2) and final
tiles (kind 2, destination this die, for the display controller). The source field is always this die.

Credit port
===========

The credit port carries one word per clk_core cycle, with no handshake, and the link layer must take every word.
tx_credit_peer names the die that the word is for. With an init request or answer, tx_credit_restart gives the
restart number that the flit carries in P[9:8] (see the specification, Link-control flits): the block's own number
for that partner in a request, and the number of the partner's request in an answer. It is 0 with a credit.

==================  ================  ====================================================
{tx_credit_init,    word              the link layer sends to tx_credit_peer
tx_credit}
==================  ================  ====================================================
00                  nothing
01                  credit            a credit flit (type 1): a slot that die held is free
10                  init request      an init request flit (type 2), P[9:8] = tx_credit_restart
11                  init answer       an init answer flit (type 3), P[9:8] = tx_credit_restart
==================  ================  ====================================================

When several words are due, the port sends slot releases first (p1 before p2), then init answers, then init
requests, then the credits that status words return. Each slot release is on the port within 4 clk_core cycles of
the release. An init request leaves only while deskew is aligned, and is repeated every 4096 clk_core cycles until
its answer arrives. A request or repeat that falls due while deskew is unaligned leaves once it has aligned. A link
restart with a partner whose request is still queued or unanswered, also one sent before a core reset, sends no new
request (see the specification, Link restart). After power-up no init request leaves for 4096 clk_core cycles.

An init request or answer for a partner also waits while the merge still reads a slot that a restart with that
partner released, and leaves the queue in the cycle after the merge has read the slot's last pair. This delays the
word by at most 128 clk_core cycles, plus one for each cycle in which tx_ready holds up that merge while its result
streams to the east port.

A tile for a partner never starts on the east port while an init request or answer for that partner waits to go
out, so every init word reaches the credit port before the first beat of the flagged packet that follows it. An init
word for a partner in turn waits while a tile for that partner has started and its first beat has not yet been
taken on the east port, and it reaches the credit port at least 2 cycles after that beat. The link layer must keep
both orders on the lanes.


AHB-Lite slave
==============

The slave takes 32-bit NONSEQ and SEQ transfers (hsize 2) while hsel and hready are high. IDLE and BUSY transfers get
the zero-wait OKAY response. Every response comes from a flop, so every transfer has at least one wait state:

=========================================================  ============================================
transfer                                                   data phase
=========================================================  ============================================
read of a fabric register                                  1 wait state, then OKAY with the data
write of a fabric register                                 2 wait states, then OKAY
read of a core register                                    6 or 7 wait states while the read crosses
                                                           to clk_core and back (clk_core at 81 MHz,
                                                           clk_fab at 50 MHz), 7 or 8 when its address
                                                           phase comes in the last data-phase cycle of
                                                           another core read, then OKAY
size other than a word                                     no wait state, then ERROR
read of an unmapped address, core read while the core      1 wait state, then ERROR
is in reset
write to a read-only or unmapped address                   2 wait states, then ERROR
=========================================================  ============================================

ERROR is the two-cycle response: hresp high with hreadyout low, then hresp high with hreadyout high. A word address
with haddr[1:0] other than 0 is unmapped. The slave never holds hreadyout low waiting for a core in reset.

While rst_fab_n is low, the slave drives hreadyout low and hresp low and takes no transfer. hreadyout rises at the
third rising edge of clk_fab after rst_fab_n rises (the fourth if the release falls in the synchronizer's recovery
window), and the first transfer is taken at the edge after that. Where HREADY is this slave's own hreadyout, a
transfer offered meanwhile therefore waits. This departs from the AHB-Lite advice that a slave drives HREADYOUT high
in reset. An address phase that the interconnect samples in that window with HREADY from another slave is lost: its
data phase completes with OKAY when hreadyout rises, has no effect and reads as 0. The integration notes forbid it.

A core register is read through a four-phase handshake to clk_core. The fabric side sees the core's reset through a
synchronizer. A core read that starts while the core is seen in reset gets ERROR at once, and so does a read that is
waiting when the core enters reset, once the reset has crossed (within 4 clk_fab cycles), unless its value had
already arrived, in which case it completes with that value. The end of a core reset reaches the fabric side through the
core's own reset synchronizer and then the fabric's, so core registers can still answer ERROR for up to 5 clk_fab
cycles after rst_core_n rises, and are served after that.


Registers
=========

Byte addresses, 32-bit words. Reserved bits read as 0 and ignore writes. Registers marked core are read through the
crossing and answer ERROR while the core is in reset. Every other register lives in clk_fab and is not affected by a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 9 17 11 63

   * - address
     - name
     - access
     - fields and reset values
   * - 0x000
     - ID
     - RO
     - 32'hC01F_0001
   * - 0x004
     - CONFIG
     - RW
     - [1:0] die_id, reset 0. [6:4] share_r1, reset 2. [10:8] share_r2, reset 2.
   * - 0x008
     - STATUS
     - RO, core
     - [3:0] lane K aligned and ready. [4] deskew aligned, set once a pairing of markers has passed its trial.
       [5] waiting for p1's init answer. [6] waiting for p2's init answer. Each is set from the cycle in which a
       link restart falls due, including while it waits for deskew to align, until the answer arrives.
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - [0] CRC error. [1] header error. [2] lost tile. [3] alignment loss. [4] protocol error. [5] link restart
       started by the block. Reset 0.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - the same bits, reset 0
   * - 0x020
     - TILES_IN
     - RO, core
     - peer packets that passed both checks and were stored whole
   * - 0x024
     - TILES_MERGED
     - RO, core
     - merges completed
   * - 0x028
     - TILES_OUT
     - RO, core
     - tiles sent on the east port, counted at the first beat
   * - 0x02C
     - CRC_ERRORS
     - RO, core
     - packets that failed (CRC-32 mismatch, missing trailer, flags out of place)
   * - 0x030
     - HEADER_ERRORS
     - RO, core
     - packets dropped whole for a bad or misplaced header
   * - 0x034
     - LOST_TILES
     - RO, core
     - local operands merged with a transparent tile because their peer tile was lost or released by a link
       restart, and peer tiles released because their local operand could no longer come
   * - 0x038
     - ALIGN_LOSSES
     - RO, core
     - losses of an established deskew alignment, whatever the cause (a lane losing its markers, a lane reset, a
       marker missing on some lanes, or skew over the limit). An alignment error raised before deskew has aligned,
       or a pairing of markers that fails its trial, is not counted; STATUS shows deskew unaligned meanwhile.
   * - 0x03C
     - PROTOCOL_ERRORS
     - RO, core
     - packets with a wrong source, destination, kind or columns or nonzero header bits 31:22, packets over their
       source's share, bad link-control flits, and flits outside an open packet whose lanes disagree in flags or
       byte-0 code
   * - 0x040
     - LINK_RESTARTS
     - RO, core
     - cycles in which the block started a link restart, with one partner or both. The restart of a core reset or
       an alignment loss starts, and counts, once deskew has aligned, so a core reset gives 1 and an alignment
       loss 1 more
   * - 0x044
     - MERGE_BUSY
     - RO, core
     - clk_core cycles in which the merge read a pair or stalled in mid-tile, or both operands of some tile were
       stored while no merge ran. 32 bits, saturating. MERGE_BUSY divided by TILES_MERGED is the tile_cycles
       figure.

The counters at 0x020 to 0x040 are 16 bits wide, saturate at 0xFFFF, read as zero-extended 32-bit words and are
cleared by a core reset only. A CONFIG write takes effect in the core through its own handshake, within 10 clk_fab
cycles while both clocks run, and a CONFIG read returns the fabric copy. A share sum above 4 is written and reads
back as written, but the core takes 2 and 2. CONFIG must be the same on every die apart from die_id, and it is
changed only while the core is in reset.

Each IRQ_STATUS bit is set a few clk_fab cycles after its event in the core. ahb_irq is the registered OR of
IRQ_STATUS and IRQ_ENABLE, one clk_fab cycle after either changes.


Reset at the ports
==================

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - port
     - while its reset is asserted
     - after the reset ends
   * - lanes
     - words of lane K ignored (rst_rxK_n)
     - lane unaligned until a marker, then deskew realigns on a marker common to the four lanes, and the link
       restarts once it has
   * - north
     - lt_ready low (rst_core_n)
     - lt_ready rises 3 or 4 clk_core edges after rst_core_n rises, beats are dropped up to lt_first, and the first
       tile is granted once the configuration copy has arrived
   * - east
     - tx_valid low, credit port 00 and tx_credit_restart 0 (rst_core_n)
     - init requests to p1 and p2 once the configuration copy has arrived and deskew has aligned, the request to p1
       two clk_core cycles after the later of the two (alignment is STATUS bit 4) and the request to p2 one cycle
       later, each with the next restart number for its partner, then tiles once credit is restored. No request
       goes to a partner whose request from before the reset is still unanswered, unless all six reset inputs were
       asserted together. The block then waits for that answer, or repeats the request 4096 cycles after the
       restart. After all six reset inputs asserted together, no request leaves and no init answer is taken for
       4096 cycles, while a partner's init request still ends the wait. No reset clears the restart numbers
   * - AHB
     - hreadyout low, hresp low, no transfer taken (rst_fab_n)
     - hreadyout rises at the third rising edge of clk_fab after rst_fab_n rises, and transfers are taken from
       the next edge
   * - ahb_irq
     - low (rst_fab_n)
     - follows IRQ_STATUS and IRQ_ENABLE


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - merge write-back and a north write on the tile store's write port
     - The write-back goes first and the north tile stalls (lt_ready low).
   * - merge read and a read for the east port on the tile store's read port
     - The merge goes first and the stored tile's east transfer pauses, with tx_valid low, without letting another
       tile in.
   * - a write and a read of one SRAM address in one cycle
     - Never issued. The merge writes back pair q while it reads pair q+8, a slot is read for the east port only
       after its last write-back is in the array, and a slot is never read while it is being filled.
   * - reorder buffer ports
     - Only the framer writes and only the merge reads, so they never meet.
   * - several local slots whose operands are all stored, or which merge with the transparent tile
     - The slot whose local tile came in first on the north port merges first, so results for p2 keep the north
       port's order, frame by frame.
   * - several sources for a free east port
     - Stored results whose destination has credit go first (final tiles, then results for p2, oldest first), then a
       merge that is starting and can stream, then a forwarded north tile. A tile owns the port until its 128th
       beat.
   * - two slot releases in one cycle
     - Both go into the credit queue, which sends one word a cycle, p1's before p2's, each within 4 cycles of its
       release.
   * - a slot release and an init word due together
     - The release goes first and the init word follows in the next free cycle.
   * - an init word for p waiting in the credit queue and a tile for p ready to start on the east port
     - The tile waits until the word is on the credit port, and other tiles may take the east port meanwhile. The
       word thus always comes before the tile's first beat.
   * - an init word for p due while a tile for p has started and not yet sent its first beat
     - The word waits until that beat has been taken, and other words may use the credit port meanwhile. The tile
       thus always comes before the word.
   * - an init word for p due while the merge reads a slot of p that a restart released
     - The word waits until the merge has read the slot's last pair and leaves the queue in the next cycle. Other
       words may use the credit port meanwhile, and tiles for p wait as for any queued init word.
   * - credit flits from p while the block awaits p's init answer
     - Ignored, since they refer to slots from before the restart.
   * - an init request from p while the block's own init request to p is unanswered
     - Handled as any request (p's slots released, an answer sent, the next packet to p flagged), and it also ends
       the wait, whatever its restart number. p's answer that follows is ignored. If our request is still in the
       credit queue, it is dropped and only the answer goes out.
   * - a link restart with p while the block's own init request to p is queued or unanswered
     - No new request and no new restart number. p's slots are released and its packets dropped as for any
       restart, and the request already out stands, with its repeat timer running on.
   * - an init answer from p that is not awaited, that returns another restart number than the block's latest
       request to p, or that arrives in the 4096 cycles after power-up
     - Ignored.
   * - a header error while p's packets are dropped after p's answer or request has arrived
     - A link restart with p (with each partner in that state), since the lost packet may have been p's flagged
       one.
   * - a status word from p and a packet from p still in the block
     - Link-control flits arrive only between packets, so the status word takes effect after the packet ahead of
       it has ended, accepted or failed, and its count and last ID are compared with that packet included. While
       p's packets are dropped after a restart, the word's count is ignored and its last ID and frame bit are
       used.
   * - a packet from p with the restart flag while the block awaits p's init answer
     - Dropped. Dropping stops at the first flagged packet after p's answer or request has arrived.
   * - a core-register access and a core reset
     - ERROR at once, without waiting for the core. A read whose value has already arrived completes with it.
       Fabric registers are not affected.
   * - a CONFIG write and a core reset
     - The write completes with OKAY, and the core takes the value when its reset ends.
   * - a CONFIG write and a fabric reset
     - The core keeps the old or the new value whole, and then takes a fresh copy of the reset values.
   * - an IRQ_STATUS clear and a new event of the same cause in one cycle
     - The bit stays set.
   * - a counter read and an increment
     - The value of the cycle in which the core answers the read.
   * - north beats and a core reset
     - Beats are dropped from the reset up to the next beat with lt_first. The tile that was cut off is lost.
