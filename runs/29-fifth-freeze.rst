Run 29: the RTL frozen at ab509cf, from an empty build folder
=============================================================

Run 29 lays out the RTL frozen at ab509cf again, since run 28's build folder was lost with its machine before its
last electrical stage had finished. It is ``make finish`` in a fresh clone of commit 1af46d1 (the RTL, constraints
and flow of ab509cf) with an empty build folder, at eight threads, on a 15-core machine with nothing else running
but a CI run at first, then ``make views-compared`` and ``make signoff SIGNOFF_FLAGS=--record`` on commit 5f14b71,
which holds the views of this layout.

Every stage up to the shift-mode ECO round gave run 28's figures exactly: 39,847 cells at synthesis, clk_core
3.434 / 0.636 ns after the tree, no GCell over capacity, 0 router markers, the same 18 trunk nets with wire on met1 and
met2 after detailed routing, clk_core +0.536 ns and hold +0.075 ns after the func round (221 hold buffers, 185 and 6
diodes, 13 antenna buffers on one net), and scan_clk_core +1.764 ns and hold +0.100 ns after the shift round.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - run 28 (s)
   * - synth, scan, floorplan, pdn
     - 44, 10, 1, 12
     - 52, 10, 2, 13
   * - place, stitch, cts
     - 974, 17, 671
     - 1,013, 32, 1,259
   * - route, eco, eco_shift
     - 1,503, 1,148, 1,206
     - 2,803, 2,190, 2,343
   * - eco_electrical, final
     - 1,848, 84
     - not finished

The last electrical stage took 74 pins over the slew limit at ss to none in five rounds (69, 12, 4, 2 and 2
buffers) and left clk_core at +0.510 ns and hold at +0.079 ns on its own extraction (eco_electrical/slack.txt). The
final layout has 106,085 cells (taps included, fill left out) at 49.6% utilization.

Sign-off
--------

The whole ``signoff run`` gave SIGNOFF FAIL, 29 checks passed and two failed (build/signoff/full.log):

::

    FAIL  clocks       29 of 31 items passed, 437 s
            fail slew/func/tt_025C_1v80: 155.89 ps (at most 150), u_reorder_buffer.tx_credit_restart[1]$_DFF_PN0_/CLK; 43 of 8900 pins over
            fail slew/shift/tt_025C_1v80: 155.89 ps (at most 150), u_reorder_buffer.tx_credit_restart[1]$_DFF_PN0_/CLK; 43 of 8900 pins over
    FAIL  drc          3 of 4 items passed, 1518 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (588.42, 966.83) in coltsfoot_cmp
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        48 of 48 items passed, 256 s
    PASS  lvs          10 of 10 items passed, 806 s
    figures: ... power_mw=136.81 period_ns=12.345 setup_slack_ns=0.54543 hold_slack_ns=0.078747 ...

Electrical passed at every corner in both modes, as did lock, rebuilt (9 of 9), slack, LVS, antennas, equivalence,
gate-level simulation, power, IR drop and the faults.

Clock-pin slew. The 43 register clock pins over 150 ps at tt hang on two clk_core leaf nets, 20 and 23 registers,
each behind a clkbuf_8 pad that the shift-mode round put in front of an early leaf (0.246 ns at ss). The ECO rounds
judge each leaf on the next round's extraction, so the last round's pads are never judged. The last electrical
stage now takes up a size the driver of any clock net with a register or macro clock pin over the rounds' 0.215 ns at
ss (commit 3ef83cf).

npc.2. A buf_1 (place14434) abuts an and2_0 (_58070_) in a flipped row. Each cell's npc runs across its whole width,
and where the two merge, the and2_0's shape leaves a notch 0.16 um wide against the buf_1's edge. The abstracts carry
no npc, so the placer cannot see it. The new stage eco_npc (commit 6ecc80f) lists every abutting pair of masters and
orientations, judges each from the kit's cell layouts with the deck's own spacing measure, and moves one cell of each
bad pair a site apart. On this run's electrical-stage database it found this one pair among 3,489 kinds and left none
after one pass.

The own checks on this layout (build/checks/logs): clk_core 3.697 ns insertion and 0.564 ns skew at ss (insertion
over 3.5), 428 clock-path pins over 0.30 ns at ss (worst 0.590 ns), no SRAM address, data or mask pin over 0.10 ns
(worst 0.074 ns at ss), the Gray buses, four-state simulation and scan flush passing, and the floorplan checker
failing on two cells in the channel north of tile-store bank 1 (a north_data register and an input buffer). The
idle-power check had not finished when run 30 took over. The RTL frozen at ab509cf is not signed off by this run.
