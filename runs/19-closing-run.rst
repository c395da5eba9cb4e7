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

Sign-off
--------

The whole ``signoff run`` ran from the clone, with the lock beside it, on the final database of commit 309ac07:

::

    PASS  lock         2 of 2 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   11 of 19 items passed
          fail slew/func/ss_100C_1v60: 186 pins over; worst u_tile_store.bank[0].ram.write_data_q[31]$_DFF_P_/SCD
          2.257 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_tile_store.bank[0].ram.write_data_q[25]$_DFF_P_/Q
          155.1 fF (at most 102.5)
    PASS  slack        48 of 48 items passed
    PASS  clocks       31 of 31 items passed
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  lvs          10 of 10 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       8 of 8 items passed
    FAIL  record       13 of 16 items passed
          fail cell_area_um2: 5.5484e+05, recorded as 5.7393e+05 (within 1.15e+04)
          fail excepted_endpoints: 1198, recorded as 1176 (within 0.02)
          fail power_mw: 133.95, recorded as 140.31 (within 2.81)
    SIGNOFF FAIL coltsfoot_cmp (not signed off): 29 passed; failed: record; open: electrical; not applicable:
    frozen, rebuilt, levels

The record failed only because run 19's figures moved from run 17's (smaller pads: 134.0 mW against 140.3 mW, and
19,000 um2 less cell area). ``signoff run --only size,placement,power,exceptions,constrained --record`` and then
``--only slack,routing --record`` renewed runs/signoff.csv from the same database. rebuilt was not applicable,
since the views were committed from this run afterwards; ``signoff run --only rebuilt`` with them in place passes
9 of 9 items.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - setup, func, ss / tt / ff (ns)
     - +0.537 / +3.089 / +4.100
     - +0.404 / +3.010 / +4.053
   * - hold, func, ss / tt / ff (ns)
     - +0.358 / +0.191 / +0.100
     - +0.317 / +0.173 / +0.088
   * - setup, shift, ss / tt / ff (ns)
     - +1.565 / +3.769 / +4.725
     - +1.805 / +3.916 / +4.804
   * - hold, shift, ss / tt / ff (ns)
     - +0.358 / +0.185 / +0.100
     - +0.316 / +0.165 / +0.088
   * - clock-pin slew at tt, port skew
     - 136.4 ps, 0.402 ns
     - 136.5 ps, 0.232 ns
   * - electrical, pins over at ss / tt / ff
     - 87 / 12 / 0
     - 186 (and 1 capacitance) / 3 / 3
   * - antenna nets
     - 1
     - 0
   * - workload power (clock)
     - 140.3 mW (29.3 mW)
     - 134.0 mW (22.3 mW)
   * - IR drop
     - 0.17% (2.66 mV)
     - 0.23% (3.73 mV)
   * - cells placed, utilization
     - 54,897, 49.6%
     - 55,025, 49.2%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state, scan flush (16 chains, 817 shifts)
     - pass
   * - floorplan and scan checker, final database
     - fail: 11 cells in the channels above tile-store banks 2 and 3 (SRAM pin drivers behind repair buffers and
       their feeds); wrapper registers pass (17.7 um at most)
   * - clocks
     - fail: clk_core 3.669 ns / 0.524 ns and scan_clk_core 3.671 ns / 0.524 ns at ss against 3.5 ns / 0.6 ns;
       every lane clock passes; fault clock_pin caught
   * - clock-path slew
     - fail: 370 / 62 / 9 pins over 0.30 ns at ss / tt / ff in each mode, worst 0.845 ns at
       clock_core_east_1_0_feed0/A; fault clock_slew_weak_driver caught
   * - SRAM pins
     - fail: 21 / 10 of 400 over 0.10 ns at ss / ff; fault sram_pin caught
   * - Gray buses
     - pass: 1.272 ns and 0.512 ns worst at ss, 0.386 ns and 0.162 ns at ff; fault gray_bit caught
   * - idle power
     - fail: 23.02 mW in idle against 56.98 mW on the workload at ss, 40.4% (25.95 mW against 63.65 mW, 40.8%,
       in run 17); fault busy_idle caught
   * - views and their faults
     - pass: GDS 117.4 MB, abstract 99 kB, netlists 11.6 and 16.6 MB, SPEF at max, nominal and min RC (68 to
       70 MB), six timing models of 420 to 428 kB, plain SDCs of 448 kB (func) and 1.47 MB (shift); faults
       lef_pin, model_pin, sdc_object and sdc_case caught

Times
-----

The flow from an empty build folder to GDS took 2 h 24 min (8,618 s, of which route 3,316 s, eco 1,580 s and
eco_shift 2,166 s). eco_shift and final ran again with the hold fix in 2,469 s. The sign-off run, the own checks in
three parallel groups and the views then took 1 h 16 min (4,584 s), the sign-off run's DRC alone 26 min. A clean
``make signoff`` of the final commit should take about 3 h 40 min.

What was not run
----------------

The release run (``signoff run --release`` on a fresh clone of a commit with views/ in place) was not made. The
electrical pass's drivers-first step and the hold repair after it were each seen in one ECO round of this run, on
one layout. With the stamp fix (commit 24a9e1e), the second ``make signoff`` started the
sign-off run's make and the own checks' makes together on the built folder, and each evaluated every stage stamp
without a race.
