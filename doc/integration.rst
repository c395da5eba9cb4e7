===============================
Coltsfoot-CMP integration notes
===============================

Each of the four render dies carries one copy of the block, a hard macro of 3,460 x 1,730 um on sky130hd. Its west
edge takes the four lanes from the die-to-die PHY, its north edge the local tiles from the render target, its east
edge feeds the transmit link layer and the display controller, and its south edge sits on the chip fabric, with the
test pins in the middle of that edge. Signals are routed inside the block on met1 to met4. The block's met5 holds only
its supply straps, which are its supply pins and stand where the chip's straps cross it.

This note gives what the chip must do around the block. The ports and registers are specified in the interface
specification, and the formats and rules in the specification. The layout figures come from run 20, the release
run of release 1.0 (RTL frozen at commit 69ab6fd, flow and views of commit b0c148a), whose final layout equals run
19's. The release is not signed off: electrical rules stay open and clk_core misses its insertion cap (see the run
records and the README). Figures that rest on the SRAM's typical-only model are marked as estimates and listed at
the end.

After release 1.0 the RTL was mended for the defects of the design review and frozen at commit ab509cf. Its layout
of run 30 (commit 2b8fdc3, runs/30-sixth-freeze.rst) passes the sign-off (SIGNOFF PASS) but is not released. Its
views are the ones now committed in views/, and for the chip they differ from release 1.0's in these figures (run
30, ss unless named): clk_core insertion 3.696 ns at its latest sink and 3.133 ns at its earliest (skew 0.563 ns),
1.336 ns and 1.125 ns at ff; scan_clk_core 3.700 ns and 3.138 ns; the port budgets of the plain SDCs and timing
models, which follow the tree; and hold at the block's own registers +0.079 ns at ff. After a power-up (all six resets
asserted together) the RTL of ab509cf sends no init request for 4096 clk_core cycles unless a partner's request
comes first (specification). The lane and fabric clocks, pins, supplies,
resets, scan and idle state are as below.
A chip built on release 1.0 uses release 1.0's views and the figures below.


Hand-off views
==============

``make views`` builds every view from the final database and GDS into build/views and never starts a flow stage.
``make signoff`` runs it after its own checks. The views below were built from run 20's final database, and those
committed in views/ equal them.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - file in build/views
     - run 20
   * - layout
     - coltsfoot_cmp.gds
     - 117.4 MB
   * - abstract
     - coltsfoot_cmp.lef
     - 99 kB, 614 signal pins, 2 supply pins
   * - netlist, without and with supplies
     - coltsfoot_cmp.v, coltsfoot_cmp.pg.v
     - 11.6 MB, 16.6 MB
   * - parasitics at max, nominal and min RC
     - spef/coltsfoot_cmp.max.spef, .nom.spef, .min.spef
     - 69.8 MB, 69.1 MB, 68.4 MB
   * - timing models
     - lib/coltsfoot_cmp_MODE_CORNER.lib, MODE func or shift, CORNER ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95
     - 420 kB (func), 428 kB (shift)
   * - constraints
     - sdc/func.sdc, sdc/shift.sdc
     - 448 kB, 1.47 MB
   * - reports of the same run
     - reports/clocks.txt, reports/gray.txt, reports/idle_power.txt
     - clock insertion and skew, Gray buses, idle power
   * - sizes and checksums
     - manifest.txt
     -

The netlists leave out the fill cells, and nets named like an instance carry the suffix _net in the netlists and the
SPEF alike (none in run 20). The timing models pair with the SPEF of their RC (max at ss, nominal at tt, min at ff).

Each view is checked as it is built. The abstract has a pin of the same layer and shape for every port of the
database. Each timing model reads back alone with a pin for every signal pin of the abstract and the two supply pins.
Each SDC is read alone in a fresh session with the netlist and the slow Liberty, without an error or a warning, and
gives exactly the constraints that its source gave on the layout. ``make views-fault`` shows each check failing on a
planted fault.

The abstract obstructs met1 to met4 over the whole block, and leaves met5 open apart from the supply pins. The SDCs
are plain SDC with every object named, and each exception and case analysis carries its reason as a comment. Their
port budgets count from the register clock pin that the source SDC chose at ss, and their SRAM derates are those of
the slow corner (2.1 late). At tt and ff the source SDC takes the SRAM's arcs 10% slower instead.

The timing models were written one corner to a session, because with several corners loaded the fast model would get
the slow clock-to-output and hide hold misses at the top. They were written without the SDC's driving cells, which
write_timing_model would count into every arc, and the timing groups of each pin are sorted, since the writer orders
them differently from one session to the next. The models carry the clock tree as clock-tree-path arcs, for clk_core
at ss from 2.959 ns (earliest, rising) to 3.590 ns (latest, falling) in run 20, against the clock script's 3.144 ns
earliest and 3.669 ns latest below, which carry the 5% OCV derate and the clock port's driving cell. The chip
applies its own OCV to the models.


Floorplan and pins
==================

The figures below are for the block in orientation R0. Every pin is 1 um deep at the block's edge.

=====  =====  ======  =============================================================================
edge   pins   layer   contents
=====  =====  ======  =============================================================================
west   157    met3    four lanes, lane 0 at the top, each with its clock and reset, and scan_clk_rx
north  166    met2    lt_data over the local banks, lt_header, lt_first, lt_valid, lt_ready, clk_core,
                      scan_clk_core and rst_core_n over the top centre gap
east   169    met3    the tx and credit ports, along the middle band
south  124    met2    AHB-Lite, clk_fab, scan_clk_fab, rst_fab_n, test_mode, scan_en and the scan ports
=====  =====  ======  =============================================================================

Over the block the chip has no layer for its own signals: met1 to met4 are obstructed, and met5 carries the supply
straps. The chip's met5 straps must run on the block's straps (see Power).


Power
=====

The block's grid has met1 rails, met4 straps and met5 straps, and each SRAM ring on met4 meets the met5 straps that
cross it. The met5 straps are the supply pins VPWR (USE POWER) and VGND (USE GROUND). They are horizontal, 1.6 um
wide, and run from x = 11.04 um to x = 3,448.62 um of the block, over the whole core. They repeat every 27.2 um on
each net, the two nets 13.6 um apart, from the power grid script's pitch of 27.2 um and offset of 13.6 um above the
core's lower edge at y = 10.88 um:

======  =======  ============================================
supply  straps   strap centres, block coordinates
======  =======  ============================================
VGND    63       y = 24.48 + 27.2 k um, k = 0 to 62
VPWR    62       y = 38.08 + 27.2 k um, k = 0 to 61
======  =======  ============================================

The chip's met5 grid over the block must have the same pitch, width and order, and the block must be placed so that
the chip's straps lie on its own. For example, a block placed at y = Y on a chip whose VGND straps are centred at
y = c + 27.2 n needs Y + 24.48 = c + 27.2 m for some whole m. The straps stop 11 um inside the block's west and
east edges, so they cannot be met by abutment at the edge.

Static IR drop has a limit of 3% per rail at 1.60 V, 48 mV, and the block's drop and the chip's drop add. The block's
own drop in run 20, at ss with 134.0 mW of workload power and every met5 strap fed over its whole length, is 1.04 mV
on VPWR and 3.73 mV on VGND (an estimate, see the last section). The chip may therefore spend up to 46.9 mV on VPWR
and 44.2 mV on VGND from its supply to the block's met5 straps, along those straps included, since the block's figure
takes them as ideal. At 134.0 mW the block draws about 84 mA per rail.


Clocks
======

======================  ==========================================================================
clock                   requirement
======================  ==========================================================================
clk_core                81 MHz from the display PLL, 3/4 of the 108 MHz pixel clock
rxclk0 to rxclk3        each lane's recovered clock, 62.5 MHz +/-300 ppm
clk_fab                 20.7 to 50 MHz
scan clocks             25 MHz, all three in phase from one source, in shift mode only
======================  ==========================================================================

Every clock must be free of glitches at its port, and every clock that a reset must reach has to run during that
reset, because the far half of each crossing is cleared through a synchronizer in its own clock. A lane clock that
may stop or glitch while its CDR is out of lock must therefore have its lane reset held asserted until the CDR is
locked again, and for 200 ns after.

Each root has its test clock mux at its input pins. clk_core and clk_fab sit 4.6 um from their test clocks, and
scan_clk_rx sits between lanes 1 and 2 and feeds all four lane muxes. Pin centres in block coordinates (run 20):

================  ======  ======  ===================
pin               edge    layer   centre (um)
================  ======  ======  ===================
clk_core          north   met2    x = 1,729.83
scan_clk_core     north   met2    x = 1,725.23
rxclk0            west    met3    y = 1,140.70
rxclk1            west    met3    y = 950.30
rxclk2            west    met3    y = 753.78
rxclk3            west    met3    y = 563.38
scan_clk_rx       west    met3    y = 863.94
clk_fab           south   met2    x = 1,729.83
scan_clk_fab      south   met2    x = 1,725.23
================  ======  ======  ===================

The insertion delays below are the clock script's figures on run 20's routed layout, the late arrival of the rising
edge from the pin to every register and SRAM clock pin, with the 5% OCV derate. The mean arrival is sign-off's figure
from which the port budgets count.

.. list-table:: Clock insertion, run 20 (ns)
   :header-rows: 1
   :widths: 20 8 12 12 10 12 12 10 14

   * - clock
     - sinks
     - ss latest
     - ss earliest
     - ss skew
     - ff latest
     - ff earliest
     - ff skew
     - mean ss / ff
   * - clk_core
     - 5,734
     - 3.669
     - 3.144
     - 0.524
     - 1.328
     - 1.136
     - 0.192
     - 3.228 / 1.167
   * - rxclk0
     - 732
     - 2.276
     - 2.037
     - 0.239
     - 0.823
     - 0.727
     - 0.095
     - 2.072 / 0.743
   * - rxclk1
     - 732
     - 2.295
     - 1.925
     - 0.371
     - 0.827
     - 0.688
     - 0.140
     - 2.064 / 0.743
   * - rxclk2
     - 732
     - 2.283
     - 2.036
     - 0.247
     - 0.822
     - 0.730
     - 0.092
     - 2.078 / 0.748
   * - rxclk3
     - 732
     - 2.306
     - 1.955
     - 0.351
     - 0.824
     - 0.694
     - 0.130
     - 2.093 / 0.749
   * - clk_fab
     - 153
     - 1.221
     - 1.186
     - 0.035
     - 0.453
     - 0.433
     - 0.020
     - 1.144 / 0.420
   * - scan_clk_core
     - 5,734
     - 3.671
     - 3.147
     - 0.524
     - 1.329
     - 1.137
     - 0.192
     - 3.231 / 1.168
   * - scan_clk_rx, lanes 0 to 3
     - 4 x 732
     - 2.683 to 2.715
     - 2.331 to 2.444
     - 0.371
     - 0.978 to 0.983
     - 0.844 to 0.886
     - 0.140
     - 2.465 / 0.895
   * - scan_clk_fab
     - 153
     - 1.220
     - 1.185
     - 0.035
     - 0.450
     - 0.430
     - 0.020
     - 1.142 / 0.417

The caps are 3.5 ns and 0.6 ns for clk_core and 3.0 ns and 0.5 ns for each lane clock, at ss. clk_core misses its
insertion cap by 0.169 ns in run 20 and meets its skew cap, so the chip's clk_core tree must allow for up to
3.669 ns inside the block.
scan_clk_rx feeds all four lane trees through the lane muxes, which adds about 0.4 ns to each of them at ss.


Port timing
===========

Every port budget counts from the rising edge of its clock as it reaches the block's registers, that is from the
clock's mean arrival in the table above (the SDC names the register clock pin nearest that mean as -reference_pin).
A maximum input delay of 7.0 ns on a lane input therefore means that the input must arrive at its pin at most 7.0 ns
after the rising edge of rxclkK reaches the block's registers, about 2.064 + 7.0 = 9.064 ns after the edge at the
rxclk1 pin at ss in run 20. The minimum delays are 0.0 ns, so an input must hold until that same arrival, about
0.743 ns after the edge at the rxclk1 pin at ff. An output budget of 6.2 ns leaves the chip 6.2 ns from the block's
pin to its capturing register, when that register's clock arrives with the block's mean arrival. Every output comes
from a flop, and no path runs combinationally from an input to an output.

.. list-table:: Port budgets, functional mode (ns)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - ports
     - clock, edge
     - input max / min
     - output max / min
     - part of the period
   * - rxK_data, rxK_ctrl, rxK_valid
     - rxclkK, rising
     - 7.0 / 0.0
     -
     - 7.0 of 15.995
   * - lt_data, lt_header, lt_first, lt_valid, lt_ready
     - clk_core, rising
     - 5.5 / 0.0
     - 5.5 / 0.0
     - 5.5 of 12.345
   * - tx_data, tx_header, tx_first, tx_valid, tx_credit, tx_credit_init, tx_credit_peer, tx_credit_restart,
       tx_ready
     - clk_core, rising
     - 6.2 / 0.0
     - 6.2 / 0.0
     - 6.2 of 12.345
   * - ahb_* inputs and outputs, ahb_irq
     - clk_fab, rising
     - 9.0 / 0.0
     - 9.0 / 0.0
     - 9.0 of 20.0
   * - scan_en, test_mode
     - clk_core, rising
     - 3.71 / 0.0
     -
     - 30%
   * - scan_in[k], scan_out[k], chains 0 to 10
     - clk_core, rising
     - 3.71 / 0.0
     - 3.71 / 0.0
     - 30%
   * - scan_in[k], scan_out[k], chains 11 to 14
     - rxclk0 to rxclk3, rising
     - 4.80 / 0.0
     - 4.80 / 0.0
     - 30%
   * - scan_in[15], scan_out[15]
     - clk_fab, rising
     - 6.0 / 0.0
     - 6.0 / 0.0
     - 30%
   * - rst_core_n, rst_rxK_n, rst_fab_n
     - none
     - at most 6.0 to the synchronizers, no hold check
     -
     -

In shift mode every port has 12.0 ns of the 40 ns shift period both ways, with minimum delays of 0.0 ns, counted
from the rising edge of one test clock: scan_clk_rx for the lane inputs and lane resets, scan_clk_core for the north
and east ports, rst_core_n, scan_en and test_mode, scan_clk_fab for the AHB ports and rst_fab_n, and the chain's
test clock for scan_in[k] and scan_out[k].

The chip's clock tree must therefore balance its own sinks at each interface against the block's mean arrival, not
against the block's clock pin. A north source register on the chip whose clk_core arrives 3.2 ns after the block's
clk_core pin at ss, and 1.2 ns after it at ff, sees the full 5.5 ns budget in both corners.


Resets
======

Every reset is asynchronous and active low, asserted at once and released through a reset synchronizer in its own
domain. The port's path to its synchronizers is bounded at 6.0 ns and has no hold check, so a reset net needs no
timing from the chip beyond being free of glitches.

============  ==========  ===================  ====================================================
reset         domain      minimum assertion    clears
============  ==========  ===================  ====================================================
rst_rxK_n     rxclkK      200 ns               lane K's receiver and both halves of its buffer
rst_core_n    clk_core    200 ns               the core, both stores, credits and counters
rst_fab_n     clk_fab     200 ns               the AHB slave and the fabric half of the registers
============  ==========  ===================  ====================================================

The 200 ns are derived in the specification (section Minimum reset length). The longest need is 166 ns, a reset
applied in test mode, where every crossing clears through synchronizers on the 40 ns test clocks. The resets may be
asserted and released in any order and combination. At power-up all of them stay asserted until every clock runs,
and for 200 ns after. The block takes all six asserted together for power-up. It then forgets an init request that
it has left unanswered, and for 4096 clk_core cycles (50.6 us) after the power-up it sends no init request and ignores
every init answer, so that no answer to a request from before the power-up can end a later wait (see the
specification, Link restart). A partner's own init request still brings the link up in that time. A link whose
partner does not restart its side comes up 50.6 us later than after a core reset, and a core reset within the
50.6 us starts them again. Every reset is also held asserted across a change of test_mode and for 200 ns after it,
because the clock muxes and the reset bypass switch then.

A fabric reset returns CONFIG to its reset values (die 0, two slots for each partner), and the core takes them over.
A fabric reset alone does not restart the link, because the core restarts only on the first configuration copy after
a core reset, and a later copy only updates the die ID and the shares. On a running die with any other configuration
a fabric reset must therefore go with a core reset, which is released only after CONFIG has been written again.

The AHB slave holds ahb_hreadyout low while it is in reset and until the third rising edge of clk_fab after
rst_fab_n rises, which departs from the AHB-Lite advice that a slave drives HREADYOUT high in reset. The interconnect
must not address the block until ahb_hreadyout has risen. An address phase that it samples in that window with HREADY
from another slave would be lost.


Link layer
==========

The transmit side of the link layer turns the east stream and the credit port into lane traffic for the partners, and
its receive side delivers the partners' traffic on this die's lanes. It must:

* build each lane packet from an east tile as the specification gives it: a header flit with the tile header as
  tx_header gives it, restart flag included, and its CRC-8, the 128 beats as pixel flits, and a trailer with the
  CRC-32,
* keep one ordered channel for each pair of dies, on which packets, credit words, init words and its own status
  words from one sender reach the receiver exactly once and in one order. Packets and credit port words keep the
  order in which they left the block, a packet taking its place at its first beat (tx_first). The protocol models
  rest on this order,
* protect its own physical link with its own CRC. A flit that cannot be delivered intact is passed on damaged, so
  that the block's check fails and a link restart follows, and is never dropped silently, because a lost credit or
  init flit leaves a credit count wrong until the next restart,
* take one credit port word every clk_core cycle and send each as a link-control flit to the die named by
  tx_credit_peer: a credit (type 1), an init request (type 2) or an init answer (type 3), with this die as sender
  and, in an init request or answer, tx_credit_restart in P[9:8]. A repeated init request carries the next
  number, not its first request's,
* deliver the partners' link-control flits on the lanes, only between packets,
* bring a partner's init answer back within the repeat time of the request: from an init request on the credit
  port to the partner's answer on this die's lanes, both directions and the partner's own handling included, the
  round trip must stay below INIT_RETRY = 4096 clk_core cycles (50.6 us), less the cycles that the request waited
  in the credit queue (behind slot releases, or behind the first beat of a started tile while tx_ready is low). A
  later answer finds the repeat gone out with the next restart number and never ends the wait. The bound also keeps
  the restart numbers in flight few enough for 2 bits, and the power-up hold rests on it. The partner's handling
  includes the wait of its answer behind its merge's read of a slot that our restart released, so the partner's
  answer can take up to 128 clk_core cycles (1.6 us) longer, and one cycle more for each cycle in which the partner's
  link layer holds up that merge with tx_ready. That leaves 3,968 cycles (49.0 us) for both directions of the link and
  the rest of the partner's handling,
* keep, for each receiving die, the ID and frame bit of the last tile sent to it and the number of packets sent to
  it since, and including, the last one with the restart flag, modulo 8,
* send a status word (type 4) to a receiver within 1024 lane words after its last packet to it, and again every
  1024 words while it sends no packet to it, and none before its first packet to it, so that a receiver can
  close a gap left by a packet that was dropped
  whole,
* send the same kind of word on all four lanes in each word slot, idle words when there is nothing to send, and a
  marker on all four lanes at least every 2048 words, among them at least one in every 2048 words with no other
  marker within the 32 words after it, since deskew aligns only on such a marker. Markers may follow more closely in
  between: a marker that ends a trial is paired next,
* hold tx_ready low only for its own flow control. The block starts a tile for a partner only when it has credit,
  so the link layer never has to wait for credit with a tile half sent.


Gather on the display die
=========================

The block sends this die's 1,280 final tiles a frame on its east port as kind 2, with its own die ID as destination,
and nothing else of the gather. On the display die the final tiles of the other three dies reach the display
controller through the link layer, outside this block. Bringing them in on these lanes would add 3,840 packets a
frame to the 3,840 peer tiles that the lanes already carry, and take 96% of the lane time.

The link layer therefore routes by the header: kind 0 tiles to the round-1 partner, kind 1 tiles to the round-2
partner, and kind 2 tiles to the display controller, over the link when the display controller is on another die.


Software
========

CONFIG must be programmed alike on every die, apart from die_id, because each die sets its transmit credit for a
partner to its own share for that partner. The four dies take the die IDs 0 to 3, set by software from the die's
position in the package, since the block has no strap pins. CONFIG is changed only while the core is in reset.

A bring-up of one die:

1. Hold rst_core_n and the lane resets asserted, and release rst_fab_n with clk_fab running.
2. Write CONFIG with the die ID and the shares (share_r1 + share_r2 at most 4, the same on every die), and
   IRQ_ENABLE.
3. Release rst_core_n, and each rst_rxK_n once its CDR is locked. The core copies CONFIG and starts a link restart
   with both partners, whose init requests leave once deskew has aligned on a marker common to the four lanes.
4. Wait until STATUS shows the four lanes and deskew aligned (bits 4 to 0) and both init answers received (bits 5
   and 6 clear). Bits 5 and 6 are set from the configuration copy on, while the restart waits for deskew, so the
   step is not met before the init exchange has run.

Then the render target may deliver local tiles, and the interrupt reports errors by cause. A handler reads
IRQ_STATUS and the counters and clears the causes it has handled by writing ones. The counters saturate at 0xFFFF
and only a core reset clears them.


Idle state and power
====================

The block is idle when the lanes carry idle words (32'h1C1C1C1C) and markers and no tiles arrive, with every clock
running, test_mode and scan_en low and no reset asserted. Only the lane monitors, the pointer synchronizers, the
alignment and restart control, the register handshakes and the clock trees then toggle. The chip need not stop any
clock for idle, and must not stop a clock whose domain it may reset (see Clocks).

On run 20's routed layout at ss, the idle-power script measures 23.02 mW of standard-cell power in idle (22.68 mW
dynamic, 0.34 mW leakage) against 56.98 mW on the bench's workload, 40.4% against the specification's limit of 15%.
Most of the idle power is in the clock trees. These figures leave the SRAMs out, and their idle draw has not been
measured. Sign-off's power for the whole block on the workload at ss is 134.0 mW, of which 79.3 mW are the SRAMs (an
estimate) and 22.3 mW the clock tree.


Test
====

Shift mode is entered with test_mode high, which selects the test clock at every root mux and lets every reset port
past its synchronizer, and scan_en high, which makes every flop shift and opens every clock gate. The tester drives
scan_clk_core, scan_clk_rx and scan_clk_fab in phase from one 25 MHz source. Each chain stays inside one functional
domain, so no chain needs a lockup latch.

.. list-table:: Scan chains, stitched in the database of runs 12 to 20
   :header-rows: 1
   :widths: 20 30 20 30

   * - chains
     - test clock (functional domain)
     - flops per chain
     - ports
   * - 0 to 10
     - scan_clk_core (clk_core)
     - 520, and 519 on chains 3 and 9
     - scan_in[k] to scan_out[k]
   * - 11 to 14
     - scan_clk_rx (rxclk0 to rxclk3)
     - 732
     - scan_in[k] to scan_out[k]
   * - 15
     - scan_clk_fab (clk_fab)
     - 153
     - scan_in[15] to scan_out[15]

A full load takes 732 shift cycles, set by the lane chains, 29.3 us at 25 MHz. The scan flush of run 20 shifted 817
cycles through all 16 chains on the final netlist and passed. The SRAMs are not in the chains, and their wrapper
registers are. All test pins are on met2 at the south edge, in the bottom centre gap: scan_en at x = 1,686.59 um,
test_mode at 1,690.73 um, scan_in[0] to scan_in[15] from 1,694.41 to 1,767.09 um and scan_out[0] to scan_out[15] from
1,771.23 to 1,831.49 um.

In test mode the reset ports drive the flops directly, so they must be held released during shift. Capture is not a
timed mode of the block, so patterns should not rely on a capture across two domains, and in particular should mask
the first stage of every synchronizer.


Estimates
=========

The SRAM has a typical view only, so these figures are estimates:

* every setup and hold slack on a path into or out of an SRAM, in both modes and at every corner, since the SDC
  derates the typical arcs (2.1 times late at ss, 10% at tt and ff). The half-cycle SRAM read is the tightest of them,
* the SRAMs' power, 79.3 mW of the 134.0 mW that sign-off gives for the workload at ss in run 20, since it comes from
  the typical view at 9.5 to 10.4 mW a macro where the specification counts 6 mW,
* the block's supply current and its own static IR drop (1.04 mV on VPWR, 3.73 mV on VGND in run 20), which rest on
  that power, and with them the IR share left to the chip,
* any idle power that includes the SRAMs.

The clock insertion figures take only the SRAMs' clock-pin load from that view, and the standard-cell idle power
none of it.
