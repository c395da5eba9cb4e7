# Coltsfoot-CMP

Coltsfoot-CMP is the sort-last depth-compositing engine of a four-die avionics display processor, one copy on each
render die, on sky130hd. It takes this die's local tiles on the north port and the peer dies' tiles on four lanes
(each on its own recovered clock), merges them two pixels a cycle by depth in an 81 MHz core, and sends forwarded
tiles, round-1 results and final tiles on the east port. Eight 512x32 SRAMs hold four peer slots and four local
slots. An AHB-Lite slave on the fabric clock carries configuration, status and counters.

![Routed layout of run 26 (RTL frozen at 26b4045): the eight SRAMs in green, metal over the core](runs/26-routed.png)

The picture is the final layout of run 26 (runs/26-second-freeze.rst), streamed to GDS by the flow; release 1.0's
layout (run 20) is runs/routed.png and run 23's runs/23-routed.png. The specification is doc/specification.rst, the
ports and registers doc/interface.rst, the chip-level duties doc/integration.rst and the design review
doc/design_review.rst. The hand-off views in views/ (abstract, timing models, plain SDCs) are run 26's, of the RTL
frozen at 26b4045; release 1.0 keeps its own in its commit.

## Current state: RTL frozen at 1d7422a, its layout (run 27) under way; run 26 fails sign-off on one net

The RTL was mended for eleven defects found at the ports of the RTL frozen at 69ab6fd (design review, table Defects
at the ports of the first frozen RTL; frozen at 4203f69), then for T1, T2, T3 and T5 of the review of the mended
rules (frozen at 26b4045). Cases driven through the ports of the RTL frozen at 26b4045 found four more defects
(design review, table Defects at the ports of the RTL frozen at 26b4045): a burst of restarts wrapped the restart
number (U1), a reset of all six inputs cleared it (U2), the partners' next-frame tiles after a core reset were lost
as orphans (U3), and LOST_TILES counted the operand of a packet that failed its CRC-32 (U4). They are mended in one
RTL step, frozen at commit 1d7422a: a restart while a request is out sends none, the restart numbers have no reset,
the frame counts and placements are kept through a core reset, and a failed packet marks its operand failed in the
cycle it is released. Each has a bench case (runs links and frames) that fails on the RTL frozen at 26b4045, and the
message model has two more runs (swap_outstanding, swap_die_reset). The bench commit 8e4059f also brings four
existing cases to the new rules. From commit 1f4c44c the flow runs OpenROAD at eight threads and the last electrical
stage in up to five rounds.

Checks on the RTL frozen at 1d7422a: a full .ci/run on a clean clone of 1f4c44c with an empty HOME passed in 68 min on
a loaded machine (sign-off bench 20 of 20, coverage 97.6% of lines and 97.1% of branches, mutants 28 of 30 and 18 of
20, no bench misses listed, and the init-order, SRAM port, early sign-off, floorplan, four-state and scan flush checks
with their faults). The message model's eight runs passed on the same model files before their merge.

Run 26 (runs/26-second-freeze.rst) laid out the RTL frozen at 26b4045 to GDS: 39,513 cells at synthesis, 0 router
markers, clk_core +0.443 ns setup and +0.098 ns hold at sign-off. Its whole `signoff run` on commit 2e2dc91 gave
SIGNOFF FAIL with 30 checks passed and one failed, electrical: 7 pins of one scan-enable net at 0.909 ns against
0.75 ns at ss in both modes, left by the last electrical stage's third round. Every other check passed, the rebuilt
views, DRC, LVS, antennas, equivalence and gate-level simulation among them. Its own layout checks gave clk_core
3.649 ns insertion (over 3.5) and 0.516 ns skew (within 0.6, for the first time), 383 clock-path pins over 0.30 ns,
12 SRAM pins over 0.10 ns and one cell in the SRAM channels (the layout rows of signoff/pending). The views in
views/ are run 26's; runs/signoff.csv is still run 23's, since a failed run does not renew it.

Run 27 lays out the RTL frozen at 1d7422a with the flow of 1f4c44c, in a fresh clone with an empty build folder;
At this commit it had passed synthesis (39,749 cells), the tree (clk_core
3.438 / 0.632 ns at ss), routing (0 router markers) and both ECO rounds (func clk_core +0.263 ns setup, +0.073 ns hold;
shift +1.972 ns) on extracted parasitics, and its last electrical stage (five rounds, 11 pins left over the 0.65 ns
target on the flow's extraction) and final stage have since reached GDS (runs/27-third-freeze.rst); the sign-off
run, own checks and views on it have not run. It is not signed off, so the RTL frozen at 1d7422a is not signed off, and neither is any RTL after 69ab6fd.

## Run 23, SIGNOFF PASS on the RTL frozen at 69ab6fd

Run 23 (runs/23-closing-run.rst) is `make signoff` from an empty build folder in a fresh clone of commit 2c791ca,
beside the lock, with an empty HOME. It adds a last electrical repair stage after the ECO rounds
(flow/scripts/eco_electrical.tcl): each net still near the slew limit on its own extraction gets a buffer half way
between its driver and its loads, measured round the SRAMs, and the one clk_core trunk net over the limit gets a
second driver. Its whole `signoff run` gave **SIGNOFF PASS** (32 passed; frozen and levels not applicable), with
electrical passing at every corner in both modes and rebuilt 9 of 9. The own checks on the same layout still fail
on clk_core insertion and now skew, clock-path slew, SRAM pin slew, idle power and cells in the channels (listed
in signoff/pending), so the block is signed off by the sign-off command but not by every own check. No release has
been made from it: release 1.0 below is the last release. `signoff run --release` on run 23's build fails only on
the faults check: the four release-only faults plant into the own checks that already fail on this layout.

## Release 1.0

Release 1.0 is commit b0c148a. It is not signed off. Its release run (run 20) was `make signoff` from an empty
build folder in a fresh clone of that commit, beside the lock, and then `signoff run signoff/coltsfoot_cmp.toml
--release`. make signoff's sign-off run gave SIGNOFF OPEN (31 passed, electrical open; lock, rebuilt 9 of 9, record
and the eight faults pass), and the release run SIGNOFF FAIL (30 passed; failed electrical, which may not stand
open at a release, and faults: four of the five release-only faults could not be judged, because the checks they
plant into, clocks, clock-path slew, SRAM pins and idle power, already fail on this layout; gray_bit passed). The
misses that keep it from sign-off are listed under Status and in signoff/pending: electrical slew, clk_core
insertion, clock-path slew, SRAM pin slew, idle power, cells in the channels on the final layout, trunk wire below
met3 after the ECO rounds, and the double restart. Electrical, clock insertion, SRAM pins and idle power stand after
three attempts each; the others have had fewer. Release 1.0's views are those committed in its commit: run 20 built them again and
they equal those copies. The views now in views/ are run 23's (see above).

## Targets and results

Layout figures come from run 26 (RTL frozen at 26b4045, final layout on commit acc07c0, sign-off on 2e2dc91) where
it measured them, and otherwise from run 23 (`make signoff` from an empty build folder on commit 2c791ca, RTL frozen
at 69ab6fd), the last signed-off layout; each row names its run. Neither describes the RTL frozen at 1d7422a, whose
layout (run 27) is not finished. Slow
corner is ss 1.60 V 100 C with 5% OCV, fast corner ff 1.95 V -40 C. Figures on the SRAM paths rest on the SRAM's
typical-only model and are estimates: the SRAM read and write timing inside the slack figures, the SRAMs' 79.3 mW
of the workload power and the IR drop, which assumes 6 mW for each SRAM.

| target | limit | measured | run (commit) |
|---|---|---|---|
| merge throughput (bench_tile_cycles) | at most 128 | 128 | sign-off function checks of .ci/run on a clean clone of 1f4c44c (RTL 1d7422a); run 26 (2e2dc91) |
| cells | about 35,000 (ceiling 70,000) | 39,505 at EB_DEPTH 16 (sign-off count); 39,749 at synthesis for the RTL frozen at 1d7422a | run 26 (RTL 26b4045); run 27's synthesis (1d7422a) |
| die | 2:1, 45% starting utilization | 3,460 x 1,730 um = 5,985,800 um2 (locked goal met), 49.5% final | run 26 (acc07c0) |
| setup, func, ss / tt / ff | met | +0.407 / +3.012 / +4.053 ns (estimate on SRAM paths) | run 23 (2c791ca) |
| hold, func, ss / tt / ff | met | +0.308 / +0.098 / +0.034 ns | run 23 (2c791ca) |
| setup, shift, ss / tt / ff | met | +1.805 / +3.916 / +4.804 ns | run 23 (2c791ca) |
| hold, shift, ss / tt / ff | met | +0.308 / +0.098 / +0.034 ns | run 23 (2c791ca) |
| clk_core insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.649 / 0.516 ns routed (insertion missed; 3.680 / 0.689 ns in run 23); 1.320 / 0.194 ns at ff | run 26, `make check-clocks` (2e2dc91) |
| scan_clk_core, shift, ss | 3.5 ns / 0.6 ns | 3.652 / 0.516 ns routed (insertion missed); 1.321 / 0.194 ns at ff | run 26 (2e2dc91) |
| rxclk0..3 / scan_clk_rx, ss | 3.0 ns / 0.5 ns | 2.435 / 0.316 ns, 2.836 / 0.316 ns worst | run 26 (2e2dc91) |
| clock-path slew, every tree pin, ss / tt / ff | 0.30 ns | 0.611 / 0.436 / 0.323 ns worst, 383 / 49 / 5 pins over (missed) | run 26, `make check-clock-slew` (2e2dc91) |
| SRAM address, data and mask pins, ss / ff | 0.10 ns | 12 / 9 of 400 pins over, worst 0.767 ns (missed; 20 in run 23) | run 26, `make check-sram-pins` (2e2dc91) |
| slew and capacitance | 0.75 ns, Liberty | 7 pins of one scan-enable net at 0.909 ns at ss in both modes (missed); none over in run 23 | run 26 (2e2dc91) |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | 0.986 ns, 0.235 ns worst at ss | run 26, `make check-gray` (2e2dc91) |
| idle standard-cell power | at most 15% of full load | 41.3% (24.09 mW against 58.38 mW; missed; 40.5% in run 23) | run 26, `make check-idle-power` (2e2dc91) |
| power on the workload, ss | recorded | 135.4 mW (sign-off figure, SRAMs an estimate) | run 26 (2e2dc91) |
| static IR drop | 3% | 0.22% (3.54 mV on VGND, estimate) | run 23 (2c791ca) |
| global route overflow | 0 before detailed routing | 30 edges (8 gcells) one or two tracks over, resolved by the detailed router (0 markers) | run 23 (2c791ca) |
| DRC | clean | 0 | run 26 (2e2dc91); run 23 |
| LVS | clean | clean | run 26 (2e2dc91); run 23 |
| antennas | clean | clean | run 26 (2e2dc91); run 23 |
| floorplan and scan checker on the final database | pass | 1 cell in the channel above tile-store bank 3 (missed; 11 in run 23); scan chains pass | run 26 (2e2dc91) |
| `make signoff` from an empty build folder | recorded | 4 h 18 min (3 h 1 min to GDS, on a shared machine; 77 min for the sign-off run, own checks and views) | run 23 (2c791ca) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 30 passed, electrical failed (run 26); SIGNOFF PASS, 32 passed (run 23, RTL 69ab6fd) | run 26 (2e2dc91); run 23 (2c791ca) |
| coverage | 90% lines and branches | 97.6% / 97.1% (1,492 of 1,528 lines, 560 of 577 branches) | sign-off function checks of .ci/run on a clean clone of 1f4c44c (RTL 1d7422a) |
| mutants | 85% and 70% | 28 of 30, 18 of 20 (survivors 12, 27, 95 and 97; see Status) | sign-off function checks of .ci/run on a clean clone of 1f4c44c (RTL 1d7422a) |
| protocol models | no violation | eight configurations pass, swap_outstanding and swap_die_reset among them (state counts in the specification, Protocol models) | make model on the model files of 1d7422a, before their merge |

## Status

Closed: the specification and its review table, the protocol models, the RTL of every unit at full size (frozen),
the testbench with its reference model (twelve runs, every model counterexample as a directed case, and a
bench case for each defect found at the ports), mutants and coverage in CI, the flow from RTL to GDS in Yosys and OpenROAD
(synthesis, scan, floorplan, grid, placement with a buf_8 pin driver at every SRAM address, data and mask pin, scan
stitching, clock tree with trunk repeaters, cleared SRAM pin edges and pads of the smallest sufficient size, global
and detailed routing with antenna repair, ECO rounds in both modes on extracted parasitics with clock, electrical,
setup and hold repair and an electrical pass after the last antenna diode, fill and streaming), wrapper registers
held in their strips through every stage, the floorplan and scan checker, the four-state simulation, the scan flush
through all 16 chains, the init-order and SRAM port checks, the own clock, clock-path slew, SRAM pin, Gray-bus and
idle-power scripts, each shown failing on a planted fault, the project's faults as sign-off fault entries, and the
hand-off views (`make views`) with their checks and their committed copies, release 1.0, the last electrical
repair stage, the mends of the eleven defects found at the ports with a bench case each (runs links and frames),
the restart number on tx_credit_restart, the review of the mended rules (design review) with the mends of T1, T2,
T3 and T5 (RTL frozen at 26b4045), antenna buffers in the ECO rounds where diodes fail, and the mends of U1 to U4
(RTL frozen at 1d7422a) with a bench case each and two more model runs. Run 23, on the RTL
frozen at 69ab6fd, ran `make signoff` from an empty build folder and reproduced run 20's layout up to that stage.
Its whole `signoff run` passes every check: lock, the rebuilt views (9 of 9 equal to the views then committed), routing, antennas,
DRC, LVS, parasitics, electrical and slack in both modes at every corner, clocks (clock-pin slew, port skew),
equivalence, gate-level simulation, crossings, power, IR drop, goals (the outline), the record of figures and the
eight project faults: SIGNOFF PASS (runs/23-closing-run.rst).
The outline is fixed at 3,460 x 1,730 um. No ECO script or metal patch of an earlier layout stands outside the
flow: every ECO is a stage of it (eco, eco_shift, eco_electrical) and runs on each new layout.

Open, each layout item listed in signoff/pending with its best figure and cause:
- The RTL frozen at 1d7422a has no signed-off layout: run 27 is under way. Nor has the RTL frozen at 26b4045: run
  26's sign-off failed on 7 pins of one scan-enable net (0.909 ns against 0.75 ns at ss), which the last electrical
  stage's third round left after its antenna diodes; the stage now takes up to five rounds. Until a layout of
  1d7422a is signed off, the mends of the defects at the ports are not signed off either.
- clk_core's routed insertion is 3.649 ns against 3.5 in run 26 (skew 0.516 ns, within 0.6; run 23 missed both at
  3.680 and 0.689 ns): the trunk has two clkbuf_16 levels more than its budget and repeater stages that reach their
  feeds at up to 0.85 ns. Three attempts at insertion (runs 15, 17 and 19) are listed; a repeater in place of run
  23's second trunk driver (trial d in runs/22-electrical-stage.rst) made its subtree 0.14 ns late.
- Clock-path slew: 383 pins of the clk_core trunks are over the 0.30 ns limit at ss in run 26 (worst 0.611 ns), 49
  at tt and 5 at ff. No register, gate or macro clock pin is over.
- SRAM pins: 12 of 400 over 0.10 ns at ss in run 26 (worst 0.767 ns; 20 in run 23), where repairs after placement
  put a small buffer between a pin driver and its pin; such a buffer leaves one cell in the channel above tile-store
  bank 3 on run 26's final database (floorplan checker; 11 in run 23). Keeping the buffers out (run 21, a trial)
  left 19 pins over: the router reaches some met4 SRAM pins by long detours (215.6 fF on a 40 um net), so the pin
  nets need a short route as well as a driver. Three attempts are listed.
- Idle standard-cell power is 41.3% of the workload's against 15% in run 26 (24.09 mW against 58.38 mW; 40.5% in
  run 23). Most of the idle
  figure is the always-on trunk drivers, repeaters and feeds above the gates and the gates' own clock pins
  (specification, Idle power budget). Gating above the feeds is not built.
- Trunks on met3 and met4: after run 26's ECO rounds one clk_core trunk (clock_core_east_3_1_1_net, 153.0 um), a
  gate branch (71.5 um) and two lane branch nets (196.1 and 204.4 um) run partly on met1 and met2. The route stage
  reports trunks below met3 and does not stop on them.
- Frame counts after a core reset (U3): the block takes a render target that starts a later frame by an odd number
  of frames as moving on by one, and a partner two or more frames from the render target's new frame (only this die
  leaving out frames that its partners go through) can merge tiles across frames unseen; the specification states
  both. After a reset of all six inputs a partner's tiles of the other frame bit are told apart by tile ID, which
  guesses wrong only after some hundreds of core resets before the partner is placed while a render target stands
  still, and then loses that partner's tiles or stops its link until the next reset (specification, Status words
  and lost tiles).
- Gaps in the bench cases of the mended defects. Earlier mends: the restart in the cycle of a merge start is driven
  only from partner 1's request and hits that cycle by trying eight lane timings; a header error only on a share of
  1; the first half of the started-tile case (4a) does not fail on the RTL frozen before; the frame-bit deadlock with
  frames of 10 and 4 tiles instead of 24, 16, 16 and 8; a tile lost two frames after a failure only by a header
  error. U1: only bad link-control flits make the bursts (not alignment loss, header errors or repeats), partners
  take the first request and hold the rest (one interleaving of many), and the six-flit input is replaced by one flit,
  an idle word and four more, since six in a row collide only at some lane phases. U2: one release order, only
  partner 1's answer held. U3: one die, shares 2 and 2, one reset timing, the north port held rather than slow, and
  no case for the tile-0 rule, an odd jump or a frame restarted from a lower tile. U4: only a flipped data bit (not a
  wrong trailer CRC or a missing trailer). The dropped queued request (U1) is told from one never queued only by its
  timing at the port and the restart number.
- The bench runs take about 45 to 54 s together against the sign-off's 40 s guide (more on a loaded machine).
- Four mutants survive the sign-off's mutant run, within its bars (specification, Verification). Mutant 97 (a
  tile-store read enable stuck at 1) changes only reads that nothing uses, which the project's SRAM port check
  catches. Mutant 95 (the trial's wait counter one step off) needs a lane that stalls within a deskew trial. Mutant
  12 (the search's wait counter held below 8) fails the links run's lane-reset cases in a hand-made copy, but the
  sign-off still counts it a survivor; the difference is not found. Mutant 27 (whether partner 2 has been heard from
  since a core reset, inverted in its frame-count update) is new with 1d7422a; no case that shows it has been found.

Run 23, on the RTL frozen at 69ab6fd, is signed off by the sign-off command (SIGNOFF PASS); the own checks above still
fail on it. The RTLs frozen at 26b4045 and 1d7422a are not signed off. Release 1.0
went out unsigned with the misses listed at its time (electrical among them); no release has been made from run 23.

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run` on the lock, design, bench, coverage and mutant checks, the listed bench misses (each must
still fail with its expected line; none is listed now), the init-order check on the RTL from before the interlock (it must fail), the
SRAM port check on all twelve bench runs and on mutant 96 (it must fail), the flow through placement (which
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
`make route`, `make eco`, `make eco_shift`, `make eco_electrical` and `make finish` (`ECO_SHIFT=no` leaves the
shift-mode ECO round out, `ELECTRICAL=no` the last electrical repair, which buffers each net still near the slew
limit half way round the SRAMs between its driver and its loads).
Each stage keeps a hash of its inputs and reruns only when their content changes. Outputs go to build/, which may
be a link to a cache folder. `make model` runs the protocol models in rumur (not in CI).

Tools the project needs: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and rumur for the models. The kit is
sky130A from $PDK_ROOT (sky130_fd_sc_hd, sky130_sram_macros, and the OpenRCX rules under libs.tech/openlane).
Nothing of the kit is copied into the repository.
