Release run: release 1.0
========================

Run 20 is the release run of release 1.0, commit b0c148a: ``make signoff`` from an empty build folder in a fresh
clone of that commit, beside the lock, with an empty HOME, and then ``signoff run signoff/coltsfoot_cmp.toml
--release`` in the same clone. The RTL is frozen at commit 69ab6fd and the flow is run 19's; b0c148a adds only the
sorting of the timing models' groups (below). Release 1.0 is not signed off.

.. image:: routed.png

Before it
---------

A first release run from a fresh clone of commit a8ab486 was stopped in its ECO stage, because a rebuild of the
views from run 19's routed database showed that it would fail the view comparison. That rebuild (stages eco,
eco_shift and final of commit a8ab486 on run 19's routed database, then ``make views-compared``) gave every ECO
report of run 19 unchanged, the abstract, both SDCs and four timing models equal to the committed ones, but the
shift models at ss and ff with rst_core_n's timing groups in another order. Written again from run 19's own final
database, those two models came out in the rebuild's order: write_timing_model orders a pin's groups differently
from one session to the next. ``signoff run --only rebuilt`` compares Liberty groups in order and failed on them
(26 entries each). Commit b0c148a sorts each pin's timing groups as the model is written
(scripts/views/sort_liberty.tcl) and commits run 19's models sorted the same way; on the rebuild, ``--only
rebuilt`` then passed 9 of 9.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - run 19 (s)
   * - synth
     - 44
     - 32
   * - scan, floorplan, pdn
     - 20
     - 15
   * - place
     - 605
     - 579
   * - stitch
     - 20
     - 23
   * - cts
     - 947
     - 827
   * - route
     - 3,069
     - 3,316
   * - eco (func)
     - 1,337
     - 1,580
   * - eco_shift
     - 2,079
     - 2,166 (first) and 2,383 (again)
   * - final
     - 80
     - 80

The flow to GDS took 8,201 s (2 h 17 min) on a 15-core machine that also ran the trial run 21, a CI run and the
rebuild's view checks for part of the time. Every stage report that run 19 kept (slack, setup and hold paths,
electrical, insertion and latency, antenna, trunks, chains and the final summary, 38 files) is equal to run 19's, byte
for byte, and so are the abstract, the six timing models and the two plain SDCs. The full-size layout picture equals
run 19's pixel for pixel; runs/routed.png stands for both. The GDS files differ in their bytes only.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` from the clone, with the lock beside it (26 min, the DRC deck the
longest at 1,575 s):

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   11 of 19 items passed
          fail slew/func/ss_100C_1v60: 186 pins over; worst u_tile_store.bank[0].ram.write_data_q[31]$_DFF_P_/SCD
          2.257 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_tile_store.bank[0].ram.write_data_q[25]$_DFF_P_/Q
          155.1 fF (at most 102.5)
          (the same at tt and ff with 3 pins each, and in shift mode)
    PASS  slack        48 of 48 items passed
    PASS  clocks       31 of 31 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1575 s
    PASS  lvs          10 of 10 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN coltsfoot_cmp (not signed off): 31 passed; open: electrical; not applicable: frozen, levels

Every figure equals run 19's, so the record passed against runs/signoff.csv as renewed from run 19, and rebuilt,
not applicable in run 19, passed 9 of 9.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
   * - setup, func, ss / tt / ff (ns)
     - +0.404 / +3.010 / +4.053
   * - hold, func, ss / tt / ff (ns)
     - +0.317 / +0.173 / +0.088
   * - setup, shift, ss / tt / ff (ns)
     - +1.805 / +3.916 / +4.804
   * - hold, shift, ss / tt / ff (ns)
     - +0.316 / +0.165 / +0.088
   * - electrical, pins over at ss / tt / ff
     - 186 (and 1 capacitance) / 3 / 3
   * - antenna nets, DRC, LVS
     - 0, 0, clean
   * - workload power (SRAMs, clock)
     - 134.0 mW (79.3 mW, estimate; 22.3 mW)
   * - IR drop, VPWR / VGND
     - 0.07% (1.04 mV) / 0.23% (3.73 mV), estimates
   * - cells at synthesis, placed, utilization
     - 38,302, 55,025, 49.2%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result (every report equal to run 19's)
   * - four-state, scan flush (16 chains, 817 shifts)
     - pass
   * - floorplan and scan checker, final database
     - fail: 11 cells in the channels above tile-store banks 2 and 3; wrapper registers within 17.7 um
   * - clocks
     - fail: clk_core 3.669 / 0.524 ns and scan_clk_core 3.671 / 0.524 ns at ss against 3.5 / 0.6 ns; clk_core 1.328 /
       0.192 ns at ff; rxclk0..3 worst 2.306 / 0.371 ns, scan_clk_rx 2.715 / 0.371 ns at ss; fault clock_pin caught
   * - clock-path slew
     - fail: 370 / 62 / 9 pins over 0.30 ns at ss / tt / ff in each mode, worst 0.845 / 0.550 / 0.389 ns at
       clock_core_east_1_0_feed0/A; fault clock_slew_weak_driver caught
   * - SRAM pins
     - fail: 21 / 10 of 400 over 0.10 ns at ss / ff, worst 0.544 ns at u_tile_store.bank[2].ram.macro/din0[3];
       fault sram_pin caught
   * - Gray buses
     - pass: 1.272 ns and 0.512 ns worst at ss; fault gray_bit caught
   * - idle power
     - fail: 23.02 mW in idle against 56.98 mW on the workload at ss, 40.4%; fault busy_idle caught
   * - views and their faults
     - pass; faults lef_pin, model_pin, sdc_object and sdc_case caught

The views of run 20 (build/views, sizes from its manifest): GDS 117,366,896 bytes; abstract 98,980; netlists
11,646,273 and 16,620,381; SPEF 69,846,656 (max RC), 69,099,445 (nominal) and 68,440,826 (min RC); timing models
420,419 to 420,425 (func) and 427,829 to 427,832 (shift); plain SDCs 447,685 (func) and 1,465,484 (shift); reports
of clocks, Gray buses and idle power. Every size equals run 19's. The abstract, netlists, SDCs and reports have run
19's checksums too; the GDS and SPEF carry their date, and the timing models are now sorted.

Release run
-----------

``signoff run signoff/coltsfoot_cmp.toml --release`` then ran in the same clone (1,640 s). At a release nothing may
stand open, so electrical fails instead of standing open, and the five release-only faults are planted too:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    FAIL  electrical   11 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed, 1299 s
    ERROR faults       9 of 13 items passed, 336 s
          error busy_idle: the command fails without the fault: make: *** [scripts/layout_checks.mk:185:
          idle-power-judge] Error 1
          error sram_pin: the command fails without the fault: make: *** [scripts/layout_checks.mk:252:
          check-sram-pins] Error 1
          error clock_pin: the command fails without the fault: make: *** [scripts/layout_checks.mk:45:
          check-clocks] Error 1
          error clock_slew_weak_driver: the command fails without the fault: make: *** [scripts/layout_checks.mk:65:
          check-clock-slew] Error 1
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL coltsfoot_cmp (not signed off): 30 passed; failed: electrical, faults; not applicable: frozen,
    levels

gray_bit and the eight faults of every run passed. The other four release-only faults could not be judged: a
fault must turn a passing check into a failing one, and the checks that they plant into (clocks, clock-path slew,
SRAM pins, idle power) already fail on this layout, on the misses listed in signoff/pending. Each of those checks
caught its fault in ``make signoff`` through its own fault target (check-clocks-fault, check-clock-slew-fault,
check-sram-pins-fault, check-idle-power-fault). A pending row cannot cover this: in a run without --release
nothing fails under it, and the sign-off then fails the row itself (tried once on main's build). The faults pass at
a release only once those checks pass. Release 1.0 therefore goes out unsigned, from this run's database.

Times
-----

``make signoff`` took 3 h 24 min (12,237 s): 8,201 s to GDS, then 67 min for the view comparison, the whole sign-off
run (26 min) beside the own checks in three parallel groups (idle power the longest, about an hour) and the views.
The release run took 27 min more. Run 19 needed 2 h 24 min to GDS and 1 h 16 min after it.
