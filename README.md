# Coltsfoot-CMP

Coltsfoot-CMP is the sort-last depth-compositing engine of a four-die avionics display processor, one copy on each
render die, on sky130hd. It takes this die's local tiles on the north port and the peer dies' tiles on four lanes
(each on its own recovered clock), merges them two pixels a cycle by depth in an 81 MHz core, and sends forwarded
tiles, round-1 results and final tiles on the east port. Eight 512x32 SRAMs hold four peer slots and four local
slots. An AHB-Lite slave on the fabric clock carries configuration, status and counters.

![Routed layout of run 17: the eight SRAMs in green, metal over the core](runs/routed.png)

The picture is the final layout of run 17 (runs/README.rst), streamed to GDS by the flow. The specification is
doc/specification.rst, the ports and registers doc/interface.rst, the chip-level duties doc/integration.rst and the
design review doc/design_review.rst.

## Targets and results

The layout figures come from run 17: RTL frozen at commit 69ab6fd, stages up to scan stitching as in runs 12 to 16,
and the clock tree, routing, ECO and final stages, the whole `signoff run` and the own checks of commit 27291ec.
Commit ab65703, after it, only makes the ECO stage repair antennas for up to four rounds and fail on a net left;
it has not been run. Slow corner is ss 1.60 V 100 C with 5% OCV, fast corner ff 1.95 V -40 C. Run 13 timed
`make signoff` from an empty build folder at commit 23b31dd, whose flow gave run 12's layout.

| target | limit | measured | run |
|---|---|---|---|
| merge throughput (bench_tile_cycles) | at most 128 | 128 | sign-off bench, run 17 |
| cells | about 35,000 (ceiling 70,000) | 38,302 at EB_DEPTH 16 (sign-off count) | run 17 |
| die | 2:1, 45% starting utilization | 3,460 x 1,730 um = 5,985,800 um2, 45.3% at the floorplan, 49.6% final | run 17 |
| setup, func, ss / tt / ff | met | +0.537 / +3.089 / +4.100 ns | run 17 |
| hold, func, ss / tt / ff | met | +0.358 / +0.191 / +0.100 ns | run 17 |
| setup, shift, ss / tt / ff | met | +1.565 / +3.769 / +4.725 ns | run 17 |
| hold, shift, ss / tt / ff | met | +0.358 / +0.185 / +0.100 ns | run 17 |
| clk_core insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.775 / 0.608 ns routed (both missed); 1.361 / 0.217 ns at ff | run 17 |
| scan_clk_core, shift, ss | 3.5 ns / 0.6 ns | 3.779 / 0.608 ns routed (both missed) | run 17 |
| rxclk0..3 / scan_clk_rx, ss | 3.0 ns / 0.5 ns | 2.298 / 0.357 ns, 2.698 / 0.357 ns worst | run 17 |
| clock-pin slew at tt | 150 ps | 136.4 ps worst | run 17 |
| clock-path slew, every tree pin, ss / tt / ff | 0.30 ns | 0.851 / 0.555 / 0.392 ns worst, 402 / 59 / 17 pins over (missed) | run 17 layout, `make check-clock-slew` |
| slew and capacitance | 0.75 ns, Liberty | 87 pins over at ss, worst 1.24 ns; capacitance met (missed; 147 in run 15) | run 17 |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | 1.029 ns, 0.236 ns worst at ss | run 17 |
| idle standard-cell power | at most 15% of full load | 40.8% (25.95 mW against 63.65 mW; missed) | run 17 |
| power on the workload, ss | recorded | 140.3 mW (79.3 mW SRAMs, 29.3 mW clock) | run 17 |
| static IR drop | 3% | 0.17% (2.66 mV) | run 17 |
| global route overflow | 0 | 0 | run 17 (and run 16) |
| DRC | clean | 0 | run 17 |
| LVS | clean | clean | run 17 |
| antennas | clean | 1 net over (missed) | run 17 |
| `make signoff` from an empty build folder | recorded | 2 h 37 min (86 min to GDS) | run 13 |
| coverage | 90% lines and branches | 97.2% / 96.5% | run 17 |
| mutants | 85% and 70% | 30 of 30, 19 of 20 | run 17 |
| protocol models | no violation | five configurations pass, the double restart among them with the restart number that the RTL lacks (open) | make model |

## Status

Closed: the specification and its review table, the protocol models, the RTL of every unit at full size (frozen),
the testbench with its reference model (ten runs, every model counterexample as a directed case, the double restart
as a listed miss that still fails), mutants and coverage in CI, the flow from RTL to GDS in Yosys and OpenROAD
(synthesis, scan, floorplan, grid, placement, scan stitching, clock tree with trunk repeaters and cleared SRAM pin
edges, global routing with no gcell over capacity, detailed routing with antenna repair, ECO rounds in both modes on
extracted parasitics with clock, electrical, setup and hold repair, fill and streaming), the floorplan and scan
checker, the four-state simulation, the scan flush through all 16 chains, and the own clock, Gray-bus and
idle-power scripts, each shown failing on a planted fault. `make signoff` has run from an empty build folder (run
13, 2 h 37 min). The whole `signoff run` on the routed, streamed layout of run 17 passes routing, DRC, LVS,
parasitics, slack in both modes at every corner, clocks (clock-pin slew, port skew), equivalence, gate-level
simulation, crossings, power and IR drop; it ends SIGNOFF OPEN with electrical and antenna open.
The outline is fixed at 3,460 x 1,730 um.

Open, each listed in signoff/pending:
- Electrical: 87 pins over the 0.75 ns slew limit at ss (worst 1.24 ns), 62 of them antenna diodes on nets into
  the SRAMs.
- Antennas: one net (met2 ratio 957 against 400) left by the shift-mode ECO round after its two rounds of repair;
  the ECO stage now repairs up to four rounds and fails on a net left, which no run has tried yet.
- clk_core's routed insertion is 3.775 ns against 3.5 and its skew 0.608 ns against 0.6: the trunk repeaters put
  the tree about 0.2 ns later than in run 15 (3.477 ns, 0.761 ns).
- Clock-path slew: 402 pins of the clk_core trunks and lane roots are over the 0.30 ns limit at ss (worst
  0.851 ns), since the tree was built before the limit was set. No register, gate or macro clock pin is over.
- Idle standard-cell power is 40.8% of the workload's against 15%, most of it the clock tree, whose ungated
  leaves carry chains of clkbuf_16 pads from balancing and whose gate cells toggle at their clock inputs in idle.
- On the final database two wrapper registers of tile-store bank 3 lie 36.3 and 22.7 um from their SRAM (20 um),
  and two placement buffers sit in the channel above it (floorplan checker).
- Two restarts of one die in quick succession can raise a peer's credit above its share (a protocol-model
  counterexample, and the bench case restart_twice, run by `make bench-misses`, shows it at the ports). The message
  model passes with a 2-bit restart number that the init answer returns (model run swap_double_restart), but the
  RTL does not carry it: the credit port has no bits for it, and the bench's partners would have to return it. An
  unflagged tile in flight across a restart can cost one extra restart (specification, Status words and lost
  tiles).
- Mutant 96 (a tile-store read enable stuck at 1) survives the sign-off's mutant run, whose bench sees only the
  ports, where its extra reads change nothing. The project's SRAM port check (`make sram-ports`, a monitor on every
  SRAM port in all ten bench runs) catches it: the idle run then enables a read port.

The design is not signed off.

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run` on the lock, design, bench, coverage and mutant checks, the listed bench misses (each must
still fail with its expected line), the init-order check on the RTL from before the interlock (it must fail), the
SRAM port check on all ten bench runs and on mutant 96 (it must fail), the flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan checker, the four-state simulation and the scan
flush through the stitched chains, each own check with its fault cases.

`make signoff` runs every stage to GDS, the whole `signoff run` on the final database, the own checks on the
final layout (four-state, scan flush, floorplan, clock insertion and skew, clock-path slew, SRAM pin transitions,
Gray buses and idle power, with their faults) and `make views`, which builds the hand-off views from the final
database into build/views (GDS, abstract, netlists, SPEF at max, nominal and min RC, Liberty models of both modes at
ss, tt and ff, plain SDC of both modes, and the clock, Gray-bus and idle-power reports of the same run;
doc/integration.rst lists them). Stages run
one at a time with `make synth`, `make scan`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`,
`make route`, `make eco`, `make eco_shift` and `make finish` (`ECO_SHIFT=no` leaves the shift-mode ECO round out).
Each stage keeps a hash of its inputs and reruns only when their content changes. Outputs go to build/, which may
be a link to a cache folder. `make model` runs the protocol models in rumur (not in CI).

Tools the project needs: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and rumur for the models. The kit is
sky130A from $PDK_ROOT (sky130_fd_sc_hd, sky130_sram_macros, and the OpenRCX rules under libs.tech/openlane).
Nothing of the kit is copied into the repository.
