# Coltsfoot-CMP

Coltsfoot-CMP is the sort-last depth-compositing engine of a four-die avionics display processor, one copy on each
render die, on sky130hd. It takes this die's local tiles on the north port and the peer dies' tiles on four lanes
(each on its own recovered clock), merges them two pixels a cycle by depth in an 81 MHz core, and sends forwarded
tiles, round-1 results and final tiles on the east port. Eight 512x32 SRAMs hold four peer slots and four local
slots. An AHB-Lite slave on the fabric clock carries configuration, status and counters.

![Routed layout of run 15: the eight SRAMs in green, metal over the core](runs/routed.png)

The picture is the final layout of run 15 (runs/README.rst), streamed to GDS by the flow. The specification is
doc/specification.rst, the ports and registers doc/interface.rst, the chip-level duties doc/integration.rst and the
design review doc/design_review.rst.

## Targets and results

The layout figures come from run 15: RTL frozen at commit 69ab6fd, stages up to scan stitching as in runs 12 and 13,
the clock tree and routing of run 14 (commit edebefd), and the ECO and final stages, the whole `signoff run` and the
own checks of commit 7f9d26f.
Slow corner is ss 1.60 V 100 C with 5% OCV, fast corner ff 1.95 V -40 C. Run 13 timed `make signoff` from an empty
build folder at commit 23b31dd, whose flow gave run 12's layout.

| target | limit | measured | run |
|---|---|---|---|
| merge throughput (bench_tile_cycles) | at most 128 | 128 | sign-off bench, run 15 |
| cells | about 35,000 (ceiling 70,000) | 38,302 at EB_DEPTH 16 (sign-off count) | run 15 |
| die | 2:1, 45% starting utilization | 3,460 x 1,730 um = 5,985,800 um2, 45.3% at the floorplan, 49.3% final | run 15 |
| setup, func, ss / tt / ff | met | +0.510 / +3.110 / +4.125 ns | run 15 |
| hold, func, ss / tt / ff | met | +0.327 / +0.165 / +0.100 ns | run 15 |
| setup, shift, ss / tt / ff | met | +1.457 / +3.707 / +4.710 ns | run 15 |
| hold, shift, ss / tt / ff | met | +0.327 / +0.165 / +0.100 ns | run 15 |
| clk_core insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.477 / 0.761 ns routed (skew missed); 1.245 / 0.252 ns at ff | run 15 |
| scan_clk_core, shift, ss | 3.5 ns / 0.6 ns | 3.483 / 0.761 ns routed (skew missed) | run 15 |
| rxclk0..3 / scan_clk_rx, ss | 3.0 ns / 0.5 ns | 2.293 / 0.273 ns, 2.693 / 0.273 ns worst | run 15 |
| clock-pin slew at tt | 150 ps | 160 ps on 25 of 8,799 pins (missed; 253 ps on 2,572 in run 12) | run 15 |
| slew and capacitance | 0.75 ns, Liberty | 147 pins over at ss, worst 0.926 ns; capacitance met (missed; 2,349 pins in run 12) | run 15 |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | 0.986 ns, 0.340 ns worst at ss | run 15 |
| idle standard-cell power | at most 15% of full load | 39.8% (23.41 mW against 58.88 mW; missed) | run 15 |
| power on the workload, ss | recorded | 135.7 mW (79.3 mW SRAMs, 24.7 mW clock) | run 15 |
| static IR drop | 3% | 0.17% (2.77 mV) | run 15 |
| global route overflow | 0 | 27 in 2 gcells (missed; detailed routing clears them) | run 14, used by run 15 |
| DRC | clean | 0 | run 15 |
| LVS | clean | clean | run 15 |
| antennas | clean | 0 nets | run 15 |
| `make signoff` from an empty build folder | recorded | 2 h 37 min (86 min to GDS) | run 13 |
| coverage | 90% lines and branches | 97.2% / 96.5% | run 15 |
| mutants | 85% and 70% | 30 of 30, 19 of 20 | run 15 |
| protocol models | no violation | four configurations pass; a double restart fails (open) | make model |

## Status

Closed: the specification and its review table, the protocol models, the RTL of every unit at full size (frozen),
the testbench with its reference model (ten runs, every model counterexample as a directed case, the double restart
as a listed miss that still fails), mutants and coverage in CI, the flow from RTL to GDS in Yosys and OpenROAD
(synthesis, scan, floorplan, grid, placement, scan stitching, clock tree, routing with antenna repair, ECO rounds in
both modes on extracted parasitics with electrical, setup and hold repair, fill and streaming), the floorplan and scan
checker, the four-state simulation, the scan flush through all 16 chains, and the own clock, Gray-bus and
idle-power scripts, each shown failing on a planted fault. `make signoff` has run from an empty build folder (run
13, 2 h 37 min). The whole `signoff run` on the routed, streamed layout of run 15 passes routing, DRC, LVS,
antennas, parasitics, slack in both modes at every corner, equivalence, gate-level simulation, crossings, power and
IR drop; it ends SIGNOFF OPEN with clocks and electrical open.
The outline is fixed at 3,460 x 1,730 um.

Open, each listed in signoff/pending:
- Electrical: 147 pins over the 0.75 ns slew limit at ss (worst 0.926 ns), among them scan-enable inputs whose
  buffer tree the ECO's repair never sees, since both rounds hold scan_en by case analysis.
- Clock-pin slew at tt is 160 ps on 25 pins against 150 ps, and clk_core's routed skew is 0.761 ns against 0.6
  (its insertion, 3.477 ns, now meets 3.5).
- Global routing leaves 2 gcells at an SRAM's pin edge over capacity; detailed routing clears them.
- Idle standard-cell power is 39.8% of the workload's against 15%. 17.7 mW of the 23.6 mW idle figure is the clock
  tree, whose ungated leaves carry chains of up to four clkbuf_16 pads from balancing and whose 1,244 gate cells
  toggle at their clock inputs in idle.
- On the final database 11 placement buffers lie in the SRAM channels (floorplan checker).
- Two restarts of one die in quick succession can raise a peer's credit above its share (a protocol-model
  counterexample, and the bench case restart_twice, run by `make bench-misses`, shows it at the ports); the restart
  number that would cure it is not built. An unflagged tile in flight across a restart can cost one extra restart
  (specification, Status words and lost tiles).
- The init-order check in the bench does not fail on the RTL before the interlock. Mutant 96 (a tile-store read
  enable stuck at 1) survives; its extra reads reach no output.

The design is not signed off.

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run` on the lock, design, bench, coverage and mutant checks, the listed bench misses (each must
still fail with its expected line), the flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan checker, the four-state simulation and the scan
flush through the stitched chains, each own check with its fault cases.

`make signoff` runs every stage to GDS, the whole `signoff run` on the final database and the own checks on the
final layout (four-state, scan flush, floorplan, clocks, Gray buses and idle power, with their faults). Stages run
one at a time with `make synth`, `make scan`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`,
`make route`, `make eco`, `make eco_shift` and `make finish` (`ECO_SHIFT=no` leaves the shift-mode ECO round out).
Each stage keeps a hash of its inputs and reruns only when their content changes. Outputs go to build/, which may
be a link to a cache folder. `make model` runs the protocol models in rumur (not in CI).

Tools the project needs: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and rumur for the models. The kit is
sky130A from $PDK_ROOT (sky130_fd_sc_hd, sky130_sram_macros, and the OpenRCX rules under libs.tech/openlane).
Nothing of the kit is copied into the repository.
