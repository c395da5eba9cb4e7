=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it and recomputed its budgets, and each finding below comes with the
case that fails. The plan now carries every fix. A status says whether the finding is closed and names the bench
run, model run or flow run that covers it. The bench statuses are those of its last complete pass, in which the runs
workload, idle, resets, skew, errors, credit, dies, ahb and restart all pass.

.. list-table:: First review of the architecture
   :header-rows: 1
   :widths: 5 9 27 25 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - serious
     - With 130-flit packets at 62.5 MHz a peer tile arrives every 168.5 core cycles at best, and one tile store
       read port served local tiles, round-2 operands and results for the east port in turn, so merges waited with
       both operands stored. A short burst of four merges could not stand for the sustained figure.
     - Round-1 results for p2 stream from the merge to the east port when it is free and p2 has credit. The figure
       counts merge cycles per tile while work waits, over a sustained run that also gives the power activity. The
       lane limit is stated.
     - bench run workload: ``FIGURE tile_cycles`` at most 128 (locked goal) from MERGE_BUSY, which the bench
       bounds from outside, and a final merge that must not wait while the east port is held
     - closed: bench run workload passes
   * - R2
     - serious
     - Lane 0 leads lane 3 by 8 words. The trailing pointer needs about 3 core cycles to reach the core and the read
       3 lane cycles to come back, so lane 0 holds 15 words, and at EB_DEPTH 12 or 14 it overwrites unread words
       with no way to stall the lane.
     - EB_DEPTH derived as 16 with the head register, no entry to spare at the top of the band in which either
       outcome is possible (specification, section Elastic buffer and deskew). The trial chose 16. Skew above what
       the check passes is an alignment error, and the write that fills the last entry marks the lane not ready.
     - bench run skew: 8 words at both ends of the lane tolerance (no error, no loss), 9 words (either outcome),
       and 10 words (alignment error)
     - closed: bench run skew passes
   * - R3
     - serious
     - Dies 0 and 2 each hold the other's results unmerged with both pools empty. Each east mux starts a tile for
       the other without credit, tx_ready stays low, the round-2 merges stall behind it and no slot is ever
       released.
     - The output stream keeps a credit count for each partner from the credit flits on the lanes and starts a tile
       only when its destination has credit.
     - Murphi message model with the east port as one ordered channel (deadlock), and bench run credit: one
       destination starved while the others flow
     - closed: bench run credit and model run swap_fault_free pass
   * - R4
     - serious
     - On the display die no source of the east mux carries the other dies' final tiles, and bringing them over
       these lanes would take 96% of the lane time.
     - The gather in this block is the sending side. The other quarters reach the display controller through the
       link layer, as the specification and the integration notes state.
     - bench run dies: every final tile leaves on the east port marked for the display controller, on each die ID
     - closed: bench run dies passes
   * - R5
     - minor
     - A bit error turns the header of tile 6 into tile 4102. The CRC fails, the wrong local tile is sought, and
       local tile 6 waits for good.
     - The header has its own CRC-8. A packet with a bad header is dropped whole and the lost-tile rules find its
       tile.
     - bench run errors: header bit error
     - closed: bench run errors passes
   * - R6
     - serious
     - rst_rx2_n asserts alone mid-packet. The write pointer jumps from 9 to 0 in several bits at once, the core can
       capture a mixed code and read 17 words from a 12-word buffer, and after the release the two pointers
       disagree.
     - Every crossing is reset as one unit. Either reset clears both halves of the lane's buffer, the far half
       through a synchronizer in its own clock. The lane stays unaligned until both halves are out of reset and a
       marker is read.
     - bench run resets: each reset alone in mid-traffic at 200 ns, and a lane reset in each quarter-cycle of a
       pointer transfer; RTL assertion that every Gray bus moves one bit per step
     - closed: bench run resets passes
   * - R7
     - serious
     - Lane 1 loses alignment at pixel flit 60 of tile 101. No trailer comes and slot 1 is never released, the
       init restarts the peer's pool at 2 while both slots are held, and the lost header leaves local tile 101 in
       the store for good.
     - A core reset or a loss of alignment starts a link restart: the open packet fails, every slot is released as
       failed, the pool restarts and packets are dropped up to the restart flag. A gap in a source's ascending IDs
       marks the skipped tiles as lost, and they merge with a transparent tile.
     - Murphi message model (ownership and deadlock through a restart, each counterexample a bench case), and bench
       run errors: alignment lost mid-packet and a dropped packet
     - closed: bench run errors and model run swap_core_reset pass
   * - R8
     - serious
     - A core reset lands at north beat 60 of a tile. After the release beat 61 is taken as a header and every later
       header is read 68 beats off. The east port has the same fault.
     - Tiles on the north and east ports carry their header on lt_header or tx_header with lt_first or tx_first on
       the first beat. After a core reset the block drops north beats up to lt_first.
     - bench run resets: core reset at several beat positions of a north tile and of an east tile, and an access in
       the first cycle after the reset
     - closed: bench run resets passes
   * - R9
     - serious
     - The core clock stops and rst_core_n is held while software reads a core counter. hreadyout stays low for the
       whole reset and the fabric hangs. A fabric reset during a configuration write clears the held data inside
       the core's capture window.
     - Configuration lives in the clk_fab domain and reaches the core by a four-phase handshake whose data flops
       have no reset. Each side sees the other's reset through a synchronizer, and a core access while the core is
       in reset gets ERROR at once.
     - bench run ahb: a core-register read during a core reset with the core clock stopped (ERROR, no stall), and a
       fabric reset in each cycle of a CONFIG write (the core keeps the old or the new value whole)
     - closed: bench run ahb passes
   * - R10
     - minor
     - When test_mode falls, the reset bypass switches to synchronizer outputs that hold shifted data, giving a runt
       reset or none.
     - Every reset is held asserted across a change of test_mode and for its minimum length after it, and the
       synchronizer flops are cleared by their port.
     - four-state simulation: a test_mode change followed by reset, then no control output unknown
     - closed: ``make four-state`` passes in CI and fails on its planted fault (a control flop without reset)
   * - R11
     - serious
     - A tile on the east port was a header beat and 128 pixel beats, so back-to-back final merges need 129 cycles
       each and the merge stalls.
     - Tiles on the north and east ports are exactly 128 beats, with the header on sideband ports.
     - bench run workload: ``FIGURE tile_cycles`` at most 128
     - closed: bench run workload passes
   * - R12
     - serious
     - The SRAM's 0.04 ns limit on address and mask transitions is met by no cell at ss, and a 10% derate on the
       typical-only SRAM arcs undercounts its clock-to-output by about 0.5 ns, since the kit's cells are 1.7 to 2.1
       times slower at ss than at tt.
     - The slow-corner SDC derates the SRAM arcs by 2.1. The flow's run-time copy of the SRAM view holds the
       address, data and mask pins to 0.10 ns (OpenSTA takes no transition limit on pins from an SDC), placement
       gives each pin a buffer of drive 8 or more within 20 um, and the sign-off lists them as macro pins. The
       half-cycle read keeps about 3.4 ns.
     - ``signoff run`` timing at ss and ff in both modes, a run record that shows the SRAM read paths as
       estimates, and the SRAM pin check (make check-sram-pins) at ss and ff on the routed layout
     - open: routed timing in run 19 meets setup and hold in both modes at every corner (+0.404 ns setup at ss in
       func mode), with the SRAM paths as estimates, but 21 of 400 SRAM pins are over 0.10 ns at ss, behind repair
       buffers that cut pin drivers off their pins
   * - R13
     - serious
     - One scan clock pin in the bottom centre gap adds 1.73 mm to the clk_core tree in shift mode (about 4.1 ns
       against 3.5) and about 1.5 ns to lane 0's root (3.1 ns against 3.0).
     - Three test clock pins, scan_clk_core, scan_clk_rx and scan_clk_fab, each beside the roots it replaces.
     - clock script: insertion and skew of every clock in both modes at ss and ff, failing over the caps
     - open: on the routed layout of run 19 scan_clk_rx meets its caps (2.715 ns, 0.371 ns), and scan_clk_core
       meets its skew cap but misses its insertion cap (3.671 ns, 0.524 ns), as clk_core does in func mode
       (3.669 ns, 0.524 ns)
   * - R14
     - serious (estimate)
     - Ungated flit-path registers, lane front ends, synchronizers, the clock trunks to 16 SRAM pins and the gates'
       own clock pins burn about 6.2 mW in idle against at most about 30 mW at full load, about 20%.
     - Each flit-path stage is gated by its own valid and each SRAM pair's branch where it leaves the band, and the
       specification keeps an idle budget per unit (12% estimated).
     - idle-power script on the routed layout: idle against workload standard-cell power at ss, with the activity
       of the bench runs idle and workload
     - open: the idle-power script (make check-idle-power) gives 40.4% against 15% on run 19 (40.8% on run 17),
       most of it the clock tree above the gates (specification, Idle power budget)
   * - R15
     - minor
     - 3% of 1.8 V is 54 mV, but the targets stand at 1.60 V, where 3% is 48 mV.
     - Power and IR drop are judged at the slow corner, so the budget is 48 mV.
     - ``signoff run`` ir at ss_100C_1v60
     - closed: 0.23% (3.73 mV) at ss_100C_1v60 in run 19 (2.66 mV in run 17)
   * - R16
     - minor
     - Only dout1, clk1, addr1[1:0] and csb1 face the band. addr1[6:2] are on the right edge and addr1[8:7] on the
       write-side edge, and the wrapper registers were planned inside soft-blocked channels.
     - Each wrapper places its registers in strips 15 to 20 um wide along its pin edges, with buffers beside the
       pins, and soft blockages cover the rest of the channels.
     - floorplan check in CI (strips and keep-outs), and the placed database with no wrapper register farther than
       20 um from its strip
     - closed: the floorplan check passes in CI on the placed database and fails on its five planted faults; on run
       19's final database every wrapper register lies within 20 um of its SRAM (17.7 um at most)
   * - R17
     - minor
     - Four lane regions 200 um high need 800 um of a 778 um band, and at EB_DEPTH 32 one lane needs about
       51,000 um2.
     - Lane regions of about 600 x 190 um, stacked at the west end of the band.
     - placement at the chosen depth, then the clock and Gray-bus scripts on the routed layout
     - closed: placement at EB_DEPTH 16 passes, and on the routed layout of run 19 every Gray bus passes (1.272 ns,
       0.512 ns worst at ss) and every lane clock meets its caps

The reviewers also checked and found sound the outline arithmetic, pin pitches of 3.9 um or more on every edge, the
CRC-32 at about 7 XOR levels, credit return in 3 cycles (4 when two releases collide), a one-bit-step code for every
even depth, the farthest SRAM clock pin at about 3.3 mm from the root, and the absence of a deadlock cycle in the
swap under ascending tile order once the east stream respects credit.

A second review of the revised plan found five more cases, all in the protocol and the resets. S6 is the
counterexample of the protocol models that the RTL now closes with the restart number (specification, section
Protocol models).

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 5 9 27 25 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S1
     - serious
     - A link restart restored only the receive direction. After a core reset a die could be left with no credit
       for a partner that never learned of the restart, and never send to it again.
     - Two-way restart: the init request is answered by an init answer and repeated until answered, and each side
       resets its transmit credit from the exchange.
     - bench run restart, and the Murphi message model
     - closed: bench run restart and model run swap_core_reset pass
   * - S2
     - serious
     - A header error lost a credit, and the gap rule needed a later packet from that source, which might never come.
       On a static page the wrong picture stayed on the display.
     - Status words while the link layer is not sending, with the packet count and the last tile ID. The receiver
       marks the missing tiles lost and returns their credits.
     - bench run errors: header error on the last tile before a pause
     - closed: bench run errors passes
   * - S3
     - serious
     - A lane reset cleared core flops asynchronously while the core logic ran, with metastability and split
       decisions in the core.
     - The other domain's reset reaches that half through a two-stage synchronizer, in assertion too, and clears it
       synchronously. The minimum reset length includes it.
     - bench run resets: lane and core resets in each quarter-cycle of a pointer transfer at 200 ns
     - closed: bench run resets passes
   * - S4
     - serious
     - A round-1 result waiting in the store could be overtaken by a newer result for the same partner, which then
       declared the older one lost.
     - A result streams straight to the east port only when no earlier result for that partner waits in the store.
     - bench run credit: stored round-1 results leave in order as credits return one at a time, and the Murphi
       message model
     - closed: bench run credit passes
   * - S5
     - serious
     - Final merges waited for the single east port, so the 128-cycle figure could not be met.
     - A final tile that cannot stream is written over its own local operand in the store and sent later, in
       cycles when the merge does not read.
     - bench run workload: ``FIGURE tile_cycles`` at most 128
     - closed: bench run workload passes
   * - S6
     - serious
     - Two restarts of one die in quick succession (two core resets, or a core reset and a bad link-control flit).
       A stale init answer from the first restart can raise a transmit credit count above its share. The message
       model gives a trace of 15 rule firings.
     - A 2-bit restart number per partner, which a core reset keeps, goes out with the init request and comes
       back with the answer, and an answer with another number is ignored. The credit port carries it on
       tx_credit_restart.
     - model run swap_double_restart (two core resets and a bad link-control flit on one die), and the bench case
       ``restart_twice`` from the trace
     - closed: model run swap_double_restart passes, and fails with the first wording; the bench case passes with
       partners that return the number

The first frozen RTL was then driven through its ports with inputs that the requirements and the documents allow.
Eleven defects came to light, and the RTL was mended and frozen again. Each defect has a bench case that fails on the
first frozen RTL and passes on the mended one.

.. list-table:: Defects at the ports of the first frozen RTL
   :header-rows: 1
   :widths: 5 9 27 25 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - D1
     - serious
     - A restart decoded in the cycle in which the merge of that partner's slot starts freed the slot, and the
       partner's next packet overwrote it.
     - A link restart keeps a slot that merges or starts its merge in the same cycle, for every source of the
       restart.
     - bench run links: init request decoded as the merge of its last packet starts
     - closed
   * - D2
     - serious
     - A link-control flit whose lanes disagreed was counted as a header error and dropped, so its credit was lost
       and the east port stalled.
     - A flit of mixed flags or codes outside an open packet counts as a bad link-control flit and restarts the
       link.
     - bench run links: credit flit with different codes on its lanes; model run swap_framing_error
     - closed
   * - D3
     - serious
     - Deskew paired markers of different word slots after lane resets and core resets, and the link came up only
       after further losses and restarts.
     - Markers are paired by arrival time and each pairing is tried before deskew aligns.
     - bench run links: lane resets across a marker, and core resets with markers every 8 to 80 words
     - closed (see T1)
   * - D4
     - serious
     - A tile that had started could leave after an init word for its partner, over the share or unflagged.
     - A started tile holds its partner's init words until its first beat has left.
     - bench run links: forwards, a streaming result and a stored result against restarts
     - closed (see T2 and T3)
   * - D5
     - serious
     - Two restarts of one partner in quick succession (S6).
     - The restart number on tx_credit_restart.
     - bench case ``restart_twice`` in run links; model run swap_double_restart
     - closed (see T2 and T3)
   * - D6
     - serious
     - A header error on a partner's flagged first packet after a restart left that partner without credit, and
       its link never recovered.
     - A header error while a partner's packets are dropped after its answer or request restarts the link with
       it.
     - bench run links: flagged first packet fails its header check with a share of 1
     - closed
   * - D7, D8, D10, D11
     - serious
     - The one-bit frame number: a round-1 result merged with p2's tile two frames later, lost tiles of a frame
       deadlocked the die, a tile kept across a core reset merged with another frame's tile, a peer tile of a
       finished frame was never released after a core reset, and LOST_TILES missed a loss two frames after a
       failure.
     - Frame counts modulo 8 per port, failed packets kept per tile, and the placement of each partner against
       the north port after a core reset.
     - bench run frames (eleven cases)
     - closed
   * - D9
     - serious
     - After a core reset the block sent its init requests while deskew still waited for a marker, and the
       partners' answers and packets were lost without a trace.
     - The restart of a core reset or an alignment loss waits until deskew has aligned.
     - bench run links: core reset on a clean link with markers 600 words apart
     - closed

A review of the mended rules by a reviewer who had no part in them, given the requirements and the documents, found
eight more cases. Four are closed in the documents. T1, T2, T3 and T5 are mended in one more RTL step, which
froze the RTL again at 26b4045, each with a bench case in run links that fails on the RTL frozen at 4203f69.

.. list-table:: Review of the mended rules
   :header-rows: 1
   :widths: 5 9 27 25 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - T1
     - serious
     - Markers in pairs 10 words apart, each pair followed by 2,000 words without a marker: the second marker ends
       the first one's trial, is dropped with every head and times out on the trailing lanes, so deskew never
       aligns and no init request leaves.
     - A trial that ends keeps the markers at the heads and pairs them next, so the second marker of a pair is
       paired in turn. The link layer sends at least one marker in every 2048 words with no other marker within
       the 32 words after it (integration notes, Link layer).
     - bench run links: markers in pairs 10 words apart, 2,000 words between pairs, lanes skewed, three core resets
     - closed
   * - T2
     - serious
     - rst_fab_n and rst_core_n together while a partner's answer waits behind a started tile: the fabric reset
       clears the restart number, the new request takes the number of the old one, and the old answer lets a
       flagged tile in over the share.
     - Clear the restart numbers only at power-up, when every reset input is asserted.
     - bench run links: core and fabric reset together while partner 1's answer waits behind its held tile
     - closed
   * - T3
     - serious
     - A partner's answer held behind its started tile past INIT_RETRY: the repeat carries the same number, the old
       answer ends the wait and a flagged tile arrives over the share.
     - Each repeat takes the next restart number. The message model lets a repeat leave while the answer is on
       the link (REPEAT_TAKES_NUMBER).
     - bench run links: partner 1's answer held behind its tile until our repeat
     - closed
   * - T4
     - minor
     - The documents gave two rules for a header flit whose lanes disagree.
     - One rule: a bad link-control flit (specification, Lane packets).
     - documents
     - closed
   * - T5
     - minor
     - STATUS bits 5 and 6 are clear while a restart waits for alignment, so a read in the first aligned cycle can
       show 0x1F before the init exchange has started.
     - Show the wait bits from the cycle in which the restart falls due.
     - bench run links: STATUS read back to back across the alignment after 40 core resets
     - closed
   * - T6
     - minor
     - The interface timed the first request from the alignment alone, although the configuration copy can come
       later.
     - Timed from the later of the two (interface, Reset at the ports).
     - documents
     - closed
   * - T7
     - minor
     - The link-layer duty to leave a gap after a marker gave no bound.
     - The bound of T1.
     - documents
     - closed
   * - T8
     - minor
     - The order in which ready local slots merge was not stated, and p2's frame order rests on it.
     - The oldest local slot first (interface, Where requests meet).
     - documents
     - closed

Cases driven through the ports of the RTL frozen at 26b4045, with inputs that the requirements and the documents
allow, found four more defects in the restart numbers, the frame counts after a core reset and the lost-tile count.
Each is mended in the RTL with the rule that the specification now states, and the verification section names its
bench case.

.. list-table:: Defects at the ports of the RTL frozen at 26b4045
   :header-rows: 1
   :widths: 5 9 27 25 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - U1
     - serious
     - Five bad link-control flits within five cycles: every restart took a new 2-bit number, also while its
       request merged with one still queued or while the last request was unanswered. The numbers wrapped, p1's
       answer to the first request ended the wait for the fifth and its flagged packet came in over the share.
       With six bad flits, two requests to p2 left with the same number.
     - A restart while a request to p is queued or unanswered sends none and takes no number. A request carries
       the number after the last one sent, so a request that never left leaves no gap. A flag per partner, kept
       through every reset but all six together, carries the unanswered request across a core reset. A queued
       request is dropped when p's own request arrives. The link round trip is bounded below INIT_RETRY
       (integration notes, Link layer).
     - bench runs restart and links; model runs swap_double_restart and swap_outstanding
     - closed
   * - U2
     - serious
     - All six reset inputs of die 0 asserted together while its request to q was on the link: the restart
       numbers were cleared, the new request took the old number, and q's answer to the old request let two of
       q's packets in over the share.
     - The restart numbers have no reset at all. All six resets together clear only the flag of U1, so the next
       request takes the next number and the old answer is ignored.
     - bench run links; model run swap_die_reset
     - closed
   * - U3
     - serious
     - A core reset cleared the frame counts, so the block could not tell a partner one frame ahead of the north
       port from one a frame behind until the two showed the same frame bit. Both partners' tiles of frame 2 that
       arrived after the reset, while the north port still brought frame 1, were released as orphans and their
       local tiles of frame 2 merged with the transparent tile.
     - The frame counts, each partner's placement against the north port and the north port's last tile ID are kept
       through a core reset and cleared, with the restart numbers, only while every reset input is asserted, as at
       power-up. A first north tile after the reset with the kept frame bit that is tile 0 or below the last ID
       starts a later frame, and the partners are then placed again by frame bit, so a render target that leaves out
       frames across the reset does not leave the north port's count behind. The north port counts as past a tile of
       its own frame only for tiles taken since the last core reset, since the render target may send a cut tile once
       more (specification, Status words and lost tiles).
     - bench run frames: a core reset while both partners' first tiles of frame 2 wait and the north port still
       brings frame 1
     - closed
   * - U4
     - minor
     - A partner packet that failed its CRC-32 while its local tile was stored and the merge idle: the operand was
       marked lost a cycle after the slot release and failed two cycles later, so LOST_TILES and IRQ_STATUS bit 2
       counted it as well as CRC_ERRORS.
     - The local slot is marked failed straight from the packet's failure, in the cycle in which the lost rule
       first sees the slot released, for every way a packet fails.
     - bench run frames: two packets that fail their CRC-32 while the merge is idle
     - closed

Cases driven through the ports of the RTL frozen at 1d7422a found three more defects, in the init words of a restart
while the merge reads the partner's slot and after resets of the whole die. Each is mended in the RTL with the rule
that the specification now states.

.. list-table:: Defects at the ports of the RTL frozen at 1d7422a
   :header-rows: 1
   :widths: 5 9 27 25 22 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - V1
     - serious
     - Shares 1 and 3, all four slots lent. p1 restarts the link while the merge reads p1's one slot, and p2 holds
       the other three. Our answer went out at once and gave p1 its full share, p1's flagged packet arrived while
       the slot was still read, found no free slot and was dropped as a protocol error, and its final tile merged
       with the transparent tile.
     - An init word to p, answer or request, first or repeated, waits in the credit queue while the merge reads a
       slot that a restart with p released, and leaves in the cycle after the slot is free. The wait is at most 128
       cycles plus any stall of a streaming merge on tx_ready, and cannot deadlock, since the merge never waits for
       p's init word (specification, Link restart). The round trip bound of the integration notes counts it.
     - model run swap_merge_read, which finds the case without the wait (with it the run is long and has not
       finished); bench run links, a restart while the merge reads the partner's only slot
     - closed: RTL frozen at ab509cf, bench case passes, layout signed off in run 30
   * - V2
     - serious
     - Four resets of the whole die within one round trip: each reset forgot the request that was out, so each
       restart sent a new request with the next 2-bit number. The fifth request took the first one's number again,
       and the answer to the first request ended the wait for the fifth.
     - After power-up no init request leaves and every init answer is ignored for INIT_RETRY cycles, counted on the
       repeat timer, and a power-up or core reset in that time starts the count again. Every answer to a request
       from before the power-up has arrived by then, so at most two numbers are in flight however many resets fall
       within a round trip.
     - model run swap_power_up (1-bit numbers, two die resets, and its failing variant without the hold); bench run
       links, four resets of the whole die within one round trip
     - closed: RTL frozen at ab509cf, bench case passes, layout signed off in run 30
   * - V3
     - serious
     - All six reset inputs of die 0 asserted together while both partners' first tiles of frame 2 waited and the
       north port still brought frame 1. The reset cleared the frame counts, the partners' next tiles of frame 2
       showed the other frame bit than the north port's and were released as orphans, and their local tiles of
       frame 2 merged with the transparent tile (final tile 0x1884 flagged).
     - An unplaced partner's tile of the other frame bit is kept for the next frame while its ID is below the north
       port's last ID, and is an orphan otherwise. A first north tile after any reset that is tile 0 or below the
       last ID marks both partners as trailing until they show the north port's frame bit, and their tiles of the
       other bit are orphans meanwhile, so a render target that leaves out frames cannot make a partner a frame
       behind look ahead. The last ID and the marks have no reset. The cases where the ID guesses wrong are listed,
       and none merges across frames (specification, Status words and lost tiles).
     - bench run frames: the case above with all six resets
     - closed: RTL frozen at ab509cf, bench case passes, layout signed off in run 30
