Clean rebuild: make signoff from an empty build folder
=====================================================

Run 13 is ``make signoff`` on a fresh clone of commit 23b31dd, with an empty build folder, an empty HOME and
nothing else in the environment but PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE. It rebuilt every stage from the RTL to
GDS, ran the whole ``signoff run`` on the final database and then the own checks, one after the other, on 4 threads
for every OpenROAD stage.

The flow came out the same as run 12, whose stages had been built and rerun one at a time: the same synthesized
netlist (byte for byte), the same placement slack, tree insertion, route summary, final slack and final summary
(101,461 cells, 591,174 um2 with taps, utilization 48.8%). The sign-off verdict and its figures match run 12's
second whole run.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - synth
     - 31
   * - scan, floorplan, pdn
     - 14
   * - place
     - 465
   * - stitch
     - 16
   * - cts
     - 412
   * - route
     - 2,701
   * - eco (func)
     - 734
   * - eco_shift
     - 706
   * - final (fill, GDS, picture)
     - 66
   * - flow to GDS
     - 5,145 (86 minutes)
   * - ``signoff run`` (whole)
     - 1,296 (22 minutes)
   * - own checks
     - 2,989 (50 minutes, 40 of them in the two power simulations)
   * - ``make signoff`` in all
     - 9,404 (2 hours 37 minutes), exit status 2

::

    SIGNOFF OPEN coltsfoot_cmp (not signed off): 27 passed; open: clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults

The lock check had nothing to compare in a clone outside the project's checkout. Every other line is that of run
12: electrical 2,349 pins over the slew limit at ss, clock-pin slew 252.94 ps at tt on 2,572 pins.

The own checks gave run 12's figures too, and ``make signoff`` exits with status 2 because three of them fail:

::

    PASS four-state: 10 control outputs known
    PASS scan flush: 16 chains, 817 shifts
    FAIL channel cells: 13 other cells in the channels
    FAIL wrapper registers: 2 of 668 farther than 20 um from their SRAM
    func  ss  clk_core   5734  3.866  2.813  1.052  3.50  0.60  FAIL
    shift ss  scan_clk_core  5734  3.871  2.819  1.052  3.50  0.60  FAIL
    idle / workload 39.7% (limit 15%)  FAIL
    fault clock_pin: caught
    fault gray_bit: caught
    fault busy_idle: caught
    own checks failed: check-floorplan check-clocks check-idle-power

The Gray buses pass at both corners (worst 1.040 ns and 0.286 ns at ss). Runs that only change the flow from the
clock tree on can start from the stitched database of runs 12 and 13, whose earlier stages gave the same results.
