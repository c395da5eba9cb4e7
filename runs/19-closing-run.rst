Closing run: pin drivers, held strips, smaller pads, repair after the last diode
================================================================================

Run 19 is ``make signoff`` from an empty build folder in a fresh clone, on the frozen RTL (commit 69ab6fd) and the
flow of this session: a buf_8 of its own at every SRAM address, data and mask pin, with the 0.10 ns that the
specification gives those pins held by the flow's copy of the SRAM view; wrapper registers and pin drivers locked
in their strips from stitching on and resized only in place; balancing pads taken down to the smallest clock
buffer that holds the skew; and, in the last ECO round, an electrical repair on a fresh extraction after the last
antenna diode. The clone started at commit 52fa7b0. Before its ECO stage began it moved to commit 184b511, whose
only change to the flow is that repair's first step (drivers of nets still over taken up a size), so every stage
ran that commit's scripts.

.. image:: routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth to pdn
     - 47
     - as in runs 12 to 17 (38,302 cells at synthesis)
   * - place
     - 579
     - 291 SRAM pin drivers taken up to buf_8 and 82 inserted, then 32 to buf_12 and 6 to buf_16 where the
       legalized estimate was over 0.09 ns; 18 of 400 pins over 0.10 ns on the estimate after stitching (288 with
       the view's limit alone); setup +0.990 ns
   * - stitch
     - 23
     - 1,120 strip cells held; the repair resized 42 of them, 16 in place and 26 back to their size
   * - cts
     - 827
     - 29 trunk repeaters, 165 trunk diodes; 1,419 clkbuf_16 pads of run 17 become 29, with 1,654 clkbuf_4, 304
       clkbuf_8 and 468 clkbuf_2 (the same tree in a trial); 62 of 83 resized strip cells back; clk_core 3.441 ns
       and 0.643 ns at ss on the estimate (3.404 ns and 0.636 ns in run 17); setup +0.624 ns, hold +0.051 ns
   * - route
     - 3,316
     - global routing stopped at 30 edges one or two tracks over after 100 extra iterations (8 gcells, within the
       stage's 100), eight of them on met2 at tile-store bank 1's pin edge; the detailed route left 0 markers; 11, 4
       and 1 antenna nets after three rounds; no trunk with more than pin-access wire on met1 and met2
   * - eco (func)
     - 1,580
     - clock step: clk_core latest 3.659 ns, earliest 3.122 ns at ss on the extraction, 54 drivers up a size, 2
       leaf nets padded, 27 leaf drivers split; 0 markers; clk_core +0.418 ns, hold +0.080 ns
   * - eco_shift, first
     - 2,166
     - 51 hold buffers; after the route, one electrical pass (3 drivers up a size, 12 buffers) left shift hold at
       -0.081 ns (a removal check from rst_rx1_n at ss), since the pass runs after the hold repair
   * - eco_shift, again
     - 2,383
     - with hold repaired after the pass (commit 309ac07): 7 more hold buffers, shift hold +0.088 ns on the ECO's
       own extraction; 207 slew violations on it before and after the pass (with the SRAM pins at 0.10 ns and scan
       enable free)
   * - final
     - 80
     - 102,952 cells, 614,751 um2 with taps, utilization 49.2%

The ECO round of a second make, which the sign-off run and the own checks start on the same build folder, raced on
the stage stamps (``mv: cannot stat build/flow/synth/stamp.new``) and began to rerun the func round because its
stamp had been taken with the older script. It was stopped, the stamps now go through a file of each make's own
(commit 24a9e1e), and the databases built with commit 184b511 were kept, with their stamps brought up to date.
eco_shift and final then ran again on commit 309ac07, which changes only the electrical pass. The checks and the
sign-off ran on commit 52ce67e, whose changes after 309ac07 are to the order of ``make signoff`` alone.

SRAM pins
---------

The SRAM pin check finds 21 of 400 driven pins over 0.10 ns at ss (236 in run 17) and 10 at ff, the worst
u_tile_store.bank[2].ram.macro/din0[3] at 0.544 ns. The cause is the repairs after placement: on the long-wire
estimate they put a repair buffer (for example wire21533, a clkbuf_2) between a pin driver and its pin. The pin
drivers then drive no SRAM pin, so the floorplan checker counts two of them and the buffers that feed them in the
channel above tile-store banks 2 and 3 as strays (11 cells). Wrapper registers now stay in their strips (the
farthest 17.7 um from its SRAM, against 36.3 um in run 17).

Electrical
----------

Sign-off electrical is worse than in run 17: 186 pins over the slew limit at ss (87 in run 17) and one over its
capacitance limit. The worst net is a scan path inside tile-store bank 0's strip, where write_data_q[25] (Q,
155 fF against 102.5 fF) drives place16664 and the SCD pin of write_data_q[31] at 2.257 ns. Its driver is a strip
register that the ECO's repair took up a size, and that went back to its size because the larger cell did not fit
in place. Holding the strips this way leaves such nets unrepaired: of 39 strip cells that the func round resized,
36 went back. A buffer at the held register, rather than a larger register, is the next step.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (ss)
     - run 17
     - run 19
   * - clk_core insertion / skew
     - 3.775 / 0.608 ns
     - 3.669 / 0.524 ns
   * - scan_clk_core
     - 3.779 / 0.608 ns
     - 3.671 / 0.524 ns
   * - rxclk0..3 worst
     - 2.298 / 0.357 ns
     - 2.306 / 0.371 ns
   * - scan_clk_rx lanes worst
     - 2.698 / 0.357 ns
     - 2.715 / 0.371 ns
   * - clock-path pins over 0.30 ns (ss / tt / ff)
     - 402 / 59 / 17
     - 370 / 62 / 9

Skew now meets 0.6 ns in both modes; insertion is 0.169 ns over 3.5 ns. The trunk feeds of
clock_core_east_1_0 still see 0.845 ns.
