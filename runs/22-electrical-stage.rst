Last electrical repair stage: trials on run 20's layout, and run 22
====================================================================

Run 20's sign-off left electrical open: 186 pins over the 0.75 ns slew limit at ss in each mode and one over its
capacitance limit. This record covers the stage that was built against them (eco_electrical, after the shift-mode
ECO round), its four trials on run 20's shift-round database, and run 22, ``make signoff`` from an empty build
folder on the stage's first commit. Run 23 (runs/23-closing-run.rst) is the run of the stage as landed.

Cause
-----

On run 20's final database with the sign-off's own ss parasitics, the 186 pins lie on 25 nets (an own query of the
violators, grouped by net), of three kinds:

- long nets from the logic to a wrapper register beyond an SRAM: u_tile_store.bank[1].ram.write_data[18] runs from
  a nand2_8 at y 1,232 um, below tile-store bank 1, round the SRAM to its register in the north strip at y 1,667 um,
  with 287 fF of wire and 11 antenna diodes (0.755 ns at the driver, 0.95 ns at the far pins); ten such nets in
  banks 1 and 3, and net20326 (a clkbuf_8 driving 216 fF to north_data[11]) and net22778 (a buf_6 driving the
  write-address registers of banks 0 and 1, 750 um apart);
- read-data and address registers in the strips (sdfxtp_1, held in place, with no room to grow) driving 60 to
  80 fF of wire to the logic, 0.75 to 1.14 ns;
- one strip register, u_tile_store.bank[0].ram.write_data_q[25], whose Q net to a buf_12 beside it and a scan input
  30 um away carries 144 fF (2.257 ns), a router detour;
- and the clk_core trunk net clock_core_east_1_0_net: a clkbuf_16 at the core's centre driving four feeds up to
  1,276 um away through 476 fF of wire, 0.775 ns at its output and 0.847 ns at the farthest feed (9 pins).

The ECO rounds repair with repair_design on extracted parasitics, but their logs show it does not shorten these
nets: in run 20's shift round it found 221 violations, resized 36 cells and inserted 12 buffers, and the next
extraction still had 207 pins over.

The stage
---------

flow/scripts/eco_electrical.tcl, ``make eco_electrical``, reads the shift round's database and repeats up to
ELECTRICAL_ROUNDS (3) times: extract as the sign-off does (the ECO rounds' extraction, now shared in
flow/scripts/eco_route.tcl with the incremental route), list every net with a pin over ELECTRICAL_SLEW_TARGET
(0.65 ns, under the limit, so that the diodes of the antenna repair after the round keep a net within it), buffer
those nets, and route the changes incrementally with the ECO rounds' antenna repair. A signal net gets a buffer
half way between its driver and its loads, where half way is measured on a 20 um grid round the SRAMs (a straight
line crossed an SRAM on most of these nets) and the buffer may not stand on an SRAM or a channel blockage; SRAM pin
drivers beside the driver stay on its side, and SRAM pin nets are left to their own checks. A clock net whose
driver is a clkbuf_16 gets a second clkbuf_16 beside the first, from the same input, for its farthest load and that
load's diodes. The ECO rounds' scripts are unchanged: on run 22, stages route and eco gave every report equal to run
20's.

Trials on run 20's shift-round database
---------------------------------------

Each trial ran the stage by hand on run 20's eco_shift database (or the one before it), then the finish stage, and
``signoff run --only electrical,slack,antenna[,clocks]`` and the own checks named below in a separate build folder.

.. list-table::
   :header-rows: 1

   * - trial
     - stage version
     - rounds: pins over 0.75 ns at the flow's extraction, buffers
     - sign-off electrical at ss
     - hold (sign-off), clk_core at ss (own check)
   * - a
     - commit 38f9c8b without the exit from a wall in the grid search; two rounds
     - 207 and 1 capacitance, 85 buffers; 40, 12 buffers; 40
     - 19 pins in each mode (tt and ff pass), worst wire20942/A 1.123 ns: the clock trunk (9 pins), and net22778
       and read_address_q[2], whose load centre or driver lay on an SRAM, so that the grid search found no place
     - +0.088 ns; not run
   * - b
     - trunk split with the far feed's diodes taken within 10 um, on trial a's database
     - 40, 10 buffers and the split; 55, 3 buffers and a second split; 52
     - not run
     - not run
   * - c
     - commit 6bb0191 (the stage as landed); three rounds
     - 207 and 1, 92 buffers and the split; 21, 16 buffers; 20, 1 buffer; 20 (the 20 are SRAM data pins over the
       flow's 0.10 ns view limit, none over 0.75 ns)
     - passes in both modes at every corner (19 of 19 items); antenna, slack (48 of 48) and clocks (31 of 31) pass
     - +0.034 ns; 3.680 / 0.689 ns (skew over 0.6)
   * - d
     - as c, but the clock net gets a clkbuf_16 repeater half way to its far load in place of a second driver
       (branch trial-far-repeater)
     - 207 and 1, 92 buffers and the repeater; 21, 19 buffers; 20, 1 buffer; 20
     - passes in both modes at every corner; antenna, slack (48 of 48) and clocks (31 of 31) pass
     - +0.080 ns; 3.755 / 0.611 ns (both over)

What the trials showed:

- Trial a: one round took the pins over from 207 to 40 and the capacitance violation away; the sign-off then saw
  19 pins at ss, tt and ff passing, with setup (+0.404 ns) and hold (+0.088 ns) as in run 20. The grid search now
  leaves a wall by the shortest way where the driver or the load centre lies on an SRAM.
- Trial b: the far feed's diode stood 16 um from its pin and stayed on the old net, so the old net kept its wire to
  the far end (1.27 ns at that diode after a second split); diodes within 30 um now follow their load. A buf_8 put
  half way along a buf_16's scan-enable net of 24 flops left them at 0.79 ns, and a second buf_8 behind it at
  0.78 ns: the buffer is now a buf_16 behind a driver of drive 12 or 16 or for more than 8 loads.
- Trial c: electrical passes. The split moved clk_core's earliest sinks: the reorder buffer bank 2's write
  registers behind the far feed (clock_core_east_1_0_feed0) arrive at 2.991 ns against 3.209 ns in run 20, so
  clk_core's skew at ss is 0.689 ns against the 0.6 ns cap (0.524 ns in run 20), and hold at ff fell from +0.088 to
  +0.034 ns. The views in views/ were written from this trial's final database.
- Trial d: the repeater makes the same subtree later instead (latest sink 3.755 ns, reorder bank 2's write
  registers, against 3.614 ns for that subtree in run 20), skew 0.611 ns, and hold stays near run 20's (+0.080 ns).
  Its clock-path slew at ss is 0.613 ns at worst (clock_core_east_1_1_feed1/A, 370 pins over 0.30 ns; 61 at tt),
  against 0.845 ns in run 20. A second driver makes the far subtree 0.22 ns earlier and a repeater 0.14 ns later;
  neither is balanced, and both leave the floorplan checker's 11 channel cells as they were. The landed stage keeps
  the second driver (trial c); a balanced split, or the early leaves padded after it, is the next step.

Run 22
------

Run 22 is ``make signoff`` from an empty build folder in a fresh clone of commit 38f9c8b, the stage's first
version (the exit from a wall, a buf_8 at every half-way point, no clock split, two rounds), with an empty HOME.
Every report of the stages before the new one (place, cts, route, eco and eco_shift) equals run 20's, byte for
byte: moving the ECO rounds' procedures into eco_route.tcl changed nothing.

.. list-table::
   :header-rows: 1

   * - stage eco_electrical
     - run 22
   * - round 1
     - 207 pins over, 1 over capacitance; 113 nets over 0.65 ns; 91 buffers
   * - round 2
     - 117 pins over, 0 over capacitance; 41 nets; 20 buffers
   * - after the last round
     - 82 pins over, 0 over capacitance; 29 nets
   * - run time
     - 2,025 s

The buf_8 chains made round 2 worse than round 1's measure promised: a buf_8 half way along a buf_16's net is a
weaker driver for the larger half. Sign-off (``make signoff``'s whole run, 30 passed):

::

    FAIL  rebuilt      1 of 9 items passed
          (the committed models and SDCs were release 1.0's; lt_data[125]'s setup at ss 2.037 ns against
          1.835 ns, since the stage buffered lt_data port nets)
    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 61 pins over; worst u_tile_store.bank[3].ram.write_data_q[28]$_DFF_P_/SCE
          0.8851 ns (at most 0.75)  (the same in shift mode; tt and ff pass; no capacitance violation)
    PASS  slack        48 of 48 items passed
    PASS  antenna, drc, lvs, clocks, ir, power, record, faults (8 of 8), goals and the rest
    SIGNOFF FAIL coltsfoot_cmp (not signed off): 30 passed; failed: rebuilt; open: electrical; not applicable:
    frozen, levels

Setup at ss +0.4035 ns (func) and +1.806 ns (shift), hold +0.088 ns at ff in both modes, as in run 20; 55,237
placed cells (49.3%), 134.1 mW. The own checks gave clk_core 3.687 / 0.543 ns at ss (3.669 / 0.524 ns in run 20),
clock-path slew as in run 20 (370 / 64 / 9 pins over at ss / tt / ff, worst 0.845 ns at
clock_core_east_1_0_feed0/A), idle power 40.5% of the workload's, and the floorplan checker's 11 channel cells;
each own check caught its planted fault. The flow to GDS took 9,352 s (stage times summed) on a machine that ran the trials and run 23 beside it.

What it decided: the stage takes electrical from 186 pins to 61 with buf_8s alone; the buffer must be as strong as
the driver on large nets, and the clock trunk needs its own fix. Commit 6bb0191 made both changes (trial c), and
run 23 is its ``make signoff``.
