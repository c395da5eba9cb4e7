Run 30: the RTL frozen at ab509cf, with the last clock-pin and npc repairs
==========================================================================

Run 30 takes run 29's layout (runs/29-fifth-freeze.rst, ``make finish`` from an empty build folder) from its
shift-mode ECO round on, with the two repairs that run 29's sign-off called for: the last electrical stage takes up
a size the driver of a clock net with a register or macro clock pin over 0.215 ns at ss (commit 3ef83cf), and the
new stage eco_npc moves apart abutting cells whose merged npc breaks the 0.27 um spacing (commit 6ecc80f). Make
found every stage up to eco_shift unchanged by content and ran eco_electrical, eco_npc and final in a clone of
6ecc80f on a copy of run 29's build folder, at eight threads; ``make views-compared`` and ``make signoff
SIGNOFF_FLAGS=--record`` then ran on commit 2b8fdc3, which holds the views of this layout.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - eco_electrical
     - 1,653
   * - eco_npc
     - 208
   * - final
     - 82

The last electrical stage resized three clock drivers in its first round (the two clkbuf_8 pads of run 29's failure
to clkbuf_16 at 0.244 and 0.246 ns, and one lane clock gate at 0.216 ns) and three more in its second (two clkbuf_2
pads and a lane clock gate at 0.215 to 0.216 ns), and put in 69, 13, 6, 3 and 1 buffers on signal nets. After its
sixth extraction no pin was over the slew limit and no clock net over 0.215 ns; clk_core stood at +0.510 ns and hold
at +0.079 ns. The npc stage found the same buf_1 and and2_0 pair as in run 29, among 3,487 kinds of abutting pair,
moved the and2_0 a site away, and found none in its second pass (eco_npc/summary.txt). The final layout has 106,088
cells at 49.6% utilization.

Sign-off
--------

The whole ``signoff run`` gave SIGNOFF PASS (build/signoff/full.log, 1,426 s for DRC, the longest check):

::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 231 s
    PASS  slack        48 of 48 items passed, 233 s
    PASS  clocks       31 of 31 items passed, 425 s
    PASS  lvs          10 of 10 items passed, 806 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1426 s
    PASS  faults       8 of 8 items passed, 33 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=136.83 period_ns=12.345 setup_slack_ns=0.54525 hold_slack_ns=0.078773 ...
    SIGNOFF PASS coltsfoot_cmp: 31 passed; not applicable: frozen, levels, record

The static IR drop is 1.83 mV (0.11%), an estimate with 6 mW for each SRAM.

Slack at sign-off (timing/MODE/CORNER/sta.tsv, worst setup and hold over all clocks):

=====  ===========  ===========  ===========
mode   corner       setup (ns)   hold (ns)
=====  ===========  ===========  ===========
func   ss           +0.545       +0.382
func   tt           +3.073       +0.171
func   ff           +4.124       +0.079
shift  ss           +1.768       +0.381
shift  tt           +3.912       +0.171
shift  ff           +4.826       +0.079
=====  ===========  ===========  ===========

The worst register clock pin at tt is now 136.5 ps (150 ps allowed; run 29: 155.9 ps on 43 pins), 214.7 ps at ss.

The own checks on the same layout (build/checks/logs); the planted faults clock_pin, clock_slew_weak_driver, gray_bit
and sram_pin were caught, and the idle-power fault had not yet run:

=============================  ==========================================================  ======
check                          result                                                      limit
=============================  ==========================================================  ======
clk_core insertion / skew, ss  3.696 / 0.563 ns (missed); 1.336 / 0.211 ns at ff           3.5 / 0.6
lane clocks, ss                2.472 / 0.325 ns worst                                      3.0 / 0.5
clock-path slew                431 / 64 / 0 pins over at ss / tt / ff, worst 0.590 ns      0.30 ns
SRAM pins                      0 of 400 over, worst 0.074 ns at ss, 0.034 ns at ff         0.10 ns
Gray buses                     0.981 ns delay, 0.283 ns spread, worst at ss                6.0 / 1.0
floorplan and scan             2 cells in the channel north of tile-store bank 1 (missed)  none
four-state, scan flush         pass (16 chains)                                            pass
idle power                     not finished (41.3% in run 26)                              15%
=============================  ==========================================================  ======

The idle-power check did not finish: the C++ compile of its Verilator build of the gate netlist had run 2 h 40 min
in one compiler process (18 GB) when this record was written, so run 30 has no idle-power figure and ``make views``, which
runs after the own checks, did not run either.

The abstract, timing models and plain SDCs that ``make views-compared`` built from this layout are committed in
views/, and the sign-off's own rebuild equals them (rebuilt, 9 of 9).
