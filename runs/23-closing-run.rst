Closing run: the last electrical repair stage, SIGNOFF PASS
==========================================================

Run 23 is ``make signoff`` from an empty build folder in a fresh clone of commit 2c791ca, beside the lock, with an
empty HOME. The RTL is frozen at commit 69ab6fd. The flow is release 1.0's with the last electrical repair stage
(eco_electrical) after the shift-mode ECO round, as its trial c left it (runs/22-electrical-stage.rst); the
committed views are those of that trial and the electrical row has left signoff/pending. A first start on commit
6bb0191 was stopped in its route stage, since its committed views and pending list had yet to follow the stage.

.. image:: 23-routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - against run 20
   * - synth, scan, floorplan, pdn
     - 43
     - equal netlist
   * - place, stitch
     - 516, 21
     - every report equal
   * - cts
     - 800
     - every report equal
   * - route
     - 2,933
     - every report equal
   * - eco (func), eco_shift
     - 1,659, 2,478
     - every report equal
   * - eco_electrical
     - 2,341
     - new; every report equal to trial c's
   * - final
     - 73
     -

The flow to GDS took 10,864 s (3 h 1 min), and the whole ``make signoff`` 15,502 s (4 h 18 min; 77 min for the
sign-off run, own checks and views), on a 15-core machine that ran run 22, two trials and a CI run beside it.
The 41 reports of the stages before eco_electrical are equal to run 20's byte for byte, and so are the stage's own
reports to trial c's; the nine views that the sign-off compares came out equal to the committed copies.

eco_electrical, round by round (summary.txt):

::

    round 1: 207 pins over the slew limit, 1 over capacitance; 113 nets with a pin over 0.65 ns
    round 1: 92 buffers
    round 2: 21 pins over the slew limit, 0 over capacitance; 36 nets with a pin over 0.65 ns
    round 2: 16 buffers
    round 3: 20 pins over the slew limit, 0 over capacitance; 21 nets with a pin over 0.65 ns
    round 3: 1 buffers
    round 4: 20 pins over the slew limit, 0 over capacitance; 20 nets with a pin over 0.65 ns

Round 1's 92 changes are 91 buffers and the second driver of the clk_core trunk clock_core_east_1_0. The 20 pins
left at the flow's extraction are SRAM data pins against the flow's 0.10 ns view limit (the SRAM pin check below);
no pin is over 0.75 ns. The trunk check of the stage lists the new trunk net clock_core_east_1_0_net_split0 with
47.6 um on met1 and met2, besides the six lane, fabric and repeater nets that the ECO rounds leave as in run 20.

Sign-off
--------

``make signoff``'s whole ``signoff run`` (the DRC deck the longest at 1,774 s):

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       31 of 31 items passed
    PASS  drc          3 of 3 items passed, 1774 s
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       16 of 16 items passed
    (and size, design, structure, crossings, bench, placement, grid, coverage, macros, parasitics, corners, equiv,
    routing, constrained, exceptions, sdc, power, mutants, gatesim, rtl, goals)
    SIGNOFF PASS coltsfoot_cmp: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 20
   * - setup, func, ss / tt / ff (ns)
     - +0.407 / +3.012 / +4.053
     - +0.404 / +3.010 / +4.053
   * - hold, func, ss / tt / ff (ns)
     - +0.308 / +0.098 / +0.034
     - +0.317 / +0.173 / +0.088
   * - setup, shift, ss / tt / ff (ns)
     - +1.805 / +3.916 / +4.804
     - +1.805 / +3.916 / +4.804
   * - hold, shift, ss / tt / ff (ns)
     - +0.308 / +0.098 / +0.034
     - +0.316 / +0.165 / +0.088
   * - electrical, pins over at ss / tt / ff
     - 0 / 0 / 0, none over capacitance
     - 186 (and 1 capacitance) / 3 / 3
   * - antenna nets, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - workload power (SRAMs, clock)
     - 134.2 mW (79.3 mW, estimate; 22.4 mW)
     - 134.0 mW (79.3 mW; 22.3 mW)
   * - IR drop, VPWR / VGND
     - 0.07% (1.04 mV) / 0.22% (3.54 mV), estimates
     - 0.07% (1.04 mV) / 0.23% (3.73 mV)
   * - cells at synthesis, placed, utilization
     - 38,302, 55,175, 49.3%
     - 38,302, 55,025, 49.2%
   * - wire length
     - 3,253,634 um
     - 3,258,110 um

Hold lost 0.054 ns at ff and 0.075 ns at tt: the second trunk driver makes the far feed's subtree (the reorder
buffer bank 2's write registers) 0.22 ns earlier at ss, and paths launched there are shorter by as much. The record
check holds slack to 2% of the period (0.247 ns), so it passed against runs/signoff.csv.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 23
   * - four-state, scan flush (16 chains)
     - pass; scan flush 16 chains, 817 shifts
   * - floorplan and scan checker, final database
     - fail: 11 cells in the channels above tile-store banks 2 and 3 (as in run 20; none of the new buffers);
       wrapper registers within 17.7 um
   * - clocks
     - fail: clk_core 3.680 / 0.689 ns and scan_clk_core 3.683 / 0.689 ns at ss against 3.5 / 0.6 ns (insertion
       and skew over; earliest sinks reorder bank 2's write registers at 2.991 ns); 1.329 / 0.259 ns at ff;
       rxclk0..3 worst 2.306 / 0.371 ns, scan_clk_rx 2.715 / 0.371 ns at ss; fault clock_pin caught
   * - clock-path slew
     - fail: 374 / 55 / 0 pins over 0.30 ns at ss / tt / ff in each mode, worst 0.607 / 0.388 / 0.280 ns at
       clock_core_east_1_1_feed1/A (run 20: 370 / 62 / 9, worst 0.845 ns); fault clock_slew_weak_driver caught
   * - SRAM pins
     - fail: 20 / 10 of 400 over 0.10 ns at ss / ff, worst 0.595 ns at u_tile_store.bank[2].ram.macro/din0[3];
       fault sram_pin caught
   * - Gray buses
     - pass: 1.272 ns and 0.512 ns worst at ss, 0.386 / 0.162 ns at ff; fault gray_bit caught
   * - idle power
     - fail: 23.16 mW in idle against 57.21 mW on the workload at ss, 40.5% (40.4% in run 20); fault
       busy_idle caught
   * - views and their faults
     - pass; faults lef_pin, model_pin, sdc_object and sdc_case caught

Release bars
------------

``signoff run signoff/coltsfoot_cmp.toml --release`` in the same clone after make signoff (1,875 s), to see what a
release from this layout would still lack; no release was made:

::

    ERROR faults       9 of 13 items passed
          error busy_idle: the command fails without the fault
          error sram_pin: the command fails without the fault
          error clock_pin: the command fails without the fault
          error clock_slew_weak_driver: the command fails without the fault
    SIGNOFF FAIL coltsfoot_cmp (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

Every other check passed, electrical among them (in run 20's release run it failed, since nothing may stand open at
a release). The four release-only faults plant into the idle-power, SRAM pin, clock and clock-path slew checks,
which fail on this layout without them; each caught its fault in make signoff through its own fault target.

What it decided
---------------

- Electrical closes: no pin over the slew or capacitance limit at any corner in either mode, and the sign-off
  gives SIGNOFF PASS (32 passed) for the first time on the full-size layout.
- The cost is on the clock: clk_core's skew at ss rose from 0.524 to 0.689 ns against 0.6 (own clock check), and
  hold at ff from +0.088 to +0.034 ns. A balanced split of the trunk, or the far subtree padded after it, is the
  next step (runs/22-electrical-stage.rst, trials c and d).
- The own checks that failed before still fail (clock insertion and now skew, clock-path slew, SRAM pins, idle
  power, channel cells); each stays in signoff/pending with run 23's figure.

Views (build/views of run 23, bytes, from its manifest): GDS 117,559,812; abstract 98,980; netlists 11,669,322
(without supplies) and 16,653,330 (with); SPEF 70,050,285 (max RC), 69,294,604 (nominal), 68,629,285 (min RC);
Liberty models func 420,419 to 420,425 and shift 427,829 to 427,832; plain SDCs 448,225 (func) and 1,465,892
(shift). The abstract, the six models and the two SDCs equal the committed copies in views/.
