# Coltsfoot-CMP

Coltsfoot-CMP is the sort-last depth-compositing engine of a four-die avionics display processor, one copy on each
render die, on sky130hd. It takes this die's local tiles on the north port and the peer dies' tiles on four lanes
(each on its own recovered clock), merges them two pixels a cycle by depth in an 81 MHz core, and sends forwarded
tiles, round-1 results and final tiles on the east port. Eight 512x32 SRAMs hold four peer slots and four local
slots. An AHB-Lite slave on the fabric clock carries configuration, status and counters.

![Routed layout of run 31 (RTL frozen at ab509cf): the eight SRAMs in green, metal over the core](runs/31-routed.png)

The picture is the final layout of run 31 (runs/31-antenna-gates.rst), streamed to GDS by the flow; release 1.0's
layout (run 20) is runs/routed.png. The specification is doc/specification.rst, the ports and registers
doc/interface.rst, the chip-level duties doc/integration.rst and the design review doc/design_review.rst. The
hand-off views in views/ (abstract, timing models, plain SDCs) are run 31's, of the RTL frozen at ab509cf; release
1.0 keeps its own in its commit.

## Current state: RTL frozen at ab509cf, signed off in run 31 (SIGNOFF PASS)

Run 31 (runs/31-antenna-gates.rst) is the signed-off layout of the RTL frozen at ab509cf. Run 30's layout passed
the sign-off's antenna check but broke the technology LEF's antenna rules on its GDS: the own GDS check
(`make check-antenna`) found 95 nets over on met3 and met4, worst net21164 at 8019 against 3122. The kit's cell LEF
gives the antenna diode's DIODE pin a gate area of 0.4347 um2, which OpenROAD's antenna check and repair add to
each net's gate area, so every diode hid part of the ratio it was put in to fix. The flow now uses a copy of the
cell LEF without that gate area at every stage, follows the route stage's diode rounds with antenna buffers, and
frees diodes that sit in a tie cell's padding when the ECO rounds place antenna buffers. Run 31 ran the stages from
routing on run 30's placement and clock tree (9,353 diodes from global routing against 5,425, 110,705 cells). On
its GDS the own antenna check finds no net over, and `make signoff SIGNOFF_FLAGS=--record` on commit d5e644a
(idle-power check left out) gave **SIGNOFF PASS**, 31 checks passed. Its own checks still miss clk_core insertion
and now skew (3.732 ns and 0.633 ns), three cells in the SRAM channels and the clock-path slew (Known issues,
below). The paragraphs that follow describe the RTL freeze and run 30, on which run 31 builds.

The RTL was mended for eleven defects found at the ports of the RTL frozen at 69ab6fd (design review, table Defects
at the ports of the first frozen RTL; frozen at 4203f69), then for T1, T2, T3 and T5 of the review of the mended
rules (frozen at 26b4045), then for U1 to U4 found at the ports of 26b4045 (frozen at 1d7422a). Cases driven through
the ports of the RTL frozen at 1d7422a found three more defects (design review, table Defects at the ports of the
RTL frozen at 1d7422a): a partner's restart while the merge still read its only slot lost the partner's next packet
when every slot was lent (V1), four resets of the whole die within one link round trip brought the 2-bit restart
number round (V2), and after all six resets the partners' next-frame tiles were released as orphans (V3). They are
mended in one RTL step, frozen at commit ab509cf:

- an init word to a partner, answer or request, waits in the credit queue until no slot that a restart with that
  partner released is still read by the merge (at most 128 cycles, plus any stall of a streaming merge on tx_ready),
- after power-up (all six reset inputs asserted together) the block sends no init request and ignores every init
  answer for INIT_RETRY = 4096 cycles (50.6 us), so every answer to a request from before the power-up has arrived
  before a new request leaves, however many resets fall within a round trip; a partner's own request still ends the
  wait,
- an unplaced partner's stored tile of the other frame bit is kept for the next frame while its ID is below the
  north port's last one, unless a first north tile after a reset that went back to tile 0 or a lower ID has marked
  the partner as trailing.

Each has a bench case that fails on the RTL frozen at 1d7422a (links cases 20 and 21, frames_ahead_after_reset in
run frames), and the message model has two more runs (swap_power_up in make model, swap_merge_read on its own). The
power-up hold moved the first request after a bring-up by 4096 cycles, so five existing bench runs (resets, skew,
restart, links, frames) now wait out the hold before their restarts, and run resets checks the hold at the ports.

Checks on the RTL frozen at ab509cf, on the commit itself: the sign-off bench passes 20 of 20 (runs 56 to 69 s on a
loaded machine, against the 40 s guide), `make bench-misses` finds the one listed miss failing as expected, and
on the merged RTL before its last bench commit the init-order check and the SRAM port check caught their faults, and
the four-state check with its fault passed on the branch of V1 and V2. On a clean clone of ab509cf with an empty HOME, .ci/run's sign-off function checks passed: bench 20 of 20 (74 s of
runs beside a layout run), coverage 97.1% of lines and 96.6% of branches, mutants 28 of 30 and 18 of 20 with the
same four survivors. In the same run make bench-misses found skew_ten_words failing as listed, the init-order
check caught its fault and the SRAM port check passed on all twelve bench runs; the whole .ci/run passed in 87 min
(early sign-off, floorplan, four-state and scan flush checks with their faults included). The whole .ci/run passed
again on a clean clone of f7ec9c7 (the RTL of ab509cf with the specification's skew table as now) in 66 min 44 s,
beside layout run 29, with the same four mutant survivors, and on a clean clone of 61d2408, with run 30's flow
changes and views, in 60 min 29 s. The listed miss skew_ten_words is described under
Status, below. The message model's swap_die_reset passes with
the hold (33,185,264 states) and swap_power_up passes; swap_merge_read, the run of V1 with the wait, did not finish
(about 129 million states when stopped at 24 GB) and proves nothing.

Run 30 (runs/30-sixth-freeze.rst) is the signed-off layout of the RTL frozen at ab509cf. Its stages up to the
shift-mode ECO round are run 29's (runs/29-fifth-freeze.rst), which ran `make finish` from an empty build folder in
a fresh clone of 1af46d1, the RTL, constraints and flow of ab509cf, and gave run 28's figures at every stage that
run 28 had finished. Run 29's own sign-off failed on two checks: 43 register clock pins at 156 ps at tt against
150 ps, behind two clock pads that the last ECO round had put in and nothing judged afterwards, and one npc.2
spacing fault where a buf_1 abutted an and2_0. The last electrical stage now takes up a size the driver of a clock
net with a clock pin over 0.215 ns at ss on its own extraction (3ef83cf), and a new stage, eco_npc, moves apart
abutting cells whose merged npc breaks the rule, judged from the kit's cell layouts (6ecc80f). Run 30 ran those
stages and the final stage on run 29's database, and `make signoff SIGNOFF_FLAGS=--record` on commit 2b8fdc3 gave
**SIGNOFF PASS**: 31 checks passed (frozen, levels and record not applicable, the record written), among them
rebuilt 9 of 9, DRC, LVS, antennas, electrical and slack in both modes at every corner, clocks, equivalence,
gate-level simulation, crossings, power, IR drop and the eight project faults. runs/signoff.csv holds its figures.
The own checks on the same layout still miss clk_core insertion, clock-path slew and the SRAM channels (Status,
below); its idle-power check did not finish (its Verilator build of the gate netlist was still compiling after
2 h 40 min), and `make views` after it did not run. That run 30's layout comes out of a single `make signoff` from an empty build folder has not been run: its
first stages are run 29's, from an empty build folder, and its last three ran on a copy of that folder.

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
they equal those copies. The views now in views/ are run 30's (see above).

## Targets and results

Layout figures come from run 31, the signed-off layout of the RTL frozen at ab509cf (final layout on commit 4d12890,
sign-off and own checks on d5e644a), unless a row names another run. Slow corner is ss 1.60 V 100 C with 5% OCV,
fast corner ff 1.95 V -40 C. Figures on the SRAM paths rest on the SRAM's typical-only model and are estimates: the
SRAM read and write timing inside the slack figures, the SRAMs' 79.3 mW of the workload power and the IR drop, which
assumes 6 mW for each SRAM.

| target | limit | measured | run (commit) |
|---|---|---|---|
| merge throughput (bench_tile_cycles) | at most 128 | 128 | sign-off function checks of .ci/run on a clean clone of ab509cf |
| cells | about 35,000 (ceiling 70,000) | 39,839 at EB_DEPTH 16 (sign-off count); 39,847 at synthesis | run 30 sign-off run (2b8fdc3); run 29's synthesis (1af46d1) |
| die | 2:1, 45% starting utilization | 3,460 x 1,730 um = 5,985,800 um2 (locked goal met), 49.8% final | run 31 (4d12890) |
| setup, func, ss / tt / ff | met | +0.535 / +3.069 / +4.126 ns (estimate on SRAM paths) | run 31 sign-off run (d5e644a) |
| hold, func, ss / tt / ff | met | +0.408 / +0.134 / +0.057 ns | run 31 sign-off run (d5e644a) |
| setup, shift, ss / tt / ff | met | +1.838 / +4.006 / +4.840 ns | run 31 sign-off run (d5e644a) |
| hold, shift, ss / tt / ff | met | +0.376 / +0.134 / +0.057 ns | run 31 sign-off run (d5e644a) |
| clk_core insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.732 / 0.633 ns routed (both missed); 1.351 / 0.243 ns at ff | run 31, `make check-clocks` (d5e644a) |
| scan_clk_core, shift, ss | 3.5 ns / 0.6 ns | 3.736 / 0.633 ns routed (both missed) | run 31 (d5e644a) |
| rxclk0..3 / scan_clk_rx, ss | 3.0 ns / 0.5 ns | 2.455 / 0.329 ns, 2.861 / 0.329 ns worst | run 31 (d5e644a) |
| clock-path slew, every tree pin, ss / tt / ff | 0.30 ns | 0.614 / 0.401 / 0.283 ns worst, 409 / 64 / 0 pins over (missed, Known issues) | run 31, `make check-clock-slew` (d5e644a) |
| SRAM address, data and mask pins, ss / ff | 0.10 ns | 0 of 400 pins over, worst 0.075 / 0.035 ns | run 31, `make check-sram-pins` (d5e644a) |
| slew and capacitance | 0.75 ns, Liberty | none over at any corner in either mode | run 31 sign-off run (d5e644a) |
| Gray bus delay and spread | 6.0 ns, 1.0 ns | 0.986 ns, 0.259 ns worst at ss | run 31, `make check-gray` (d5e644a) |
| idle standard-cell power | at most 15% of full load | 41.3% (24.09 mW against 58.38 mW; missed; 40.5% in run 23) | run 26, `make check-idle-power` (2e2dc91) |
| power on the workload, ss | recorded | 137.2 mW (sign-off figure, SRAMs an estimate) | run 31 sign-off run (d5e644a) |
| static IR drop | 3% | 0.11% (1.77 mV on VGND, estimate) | run 31 sign-off run (d5e644a) |
| global route overflow | 0 before detailed routing | 0 (no GCell over capacity), 0 router markers | run 29 (1af46d1) |
| DRC | clean | 0 | run 31 sign-off run (d5e644a) |
| LVS | clean | clean | run 31 sign-off run (d5e644a) |
| antennas | clean | sign-off check_antennas clean; own GDS check 0 nets over (95 on run 30's GDS) | run 31 sign-off run and `make check-antenna` (d5e644a) |
| floorplan and scan checker on the final database | pass | 3 cells in the SRAM channels (missed); scan chains pass | run 31 (d5e644a) |
| `make signoff` from an empty build folder | recorded | 4 h 18 min (3 h 1 min to GDS, on a shared machine; 77 min for the sign-off run, own checks and views) in run 23 (2c791ca); run 29's stages to GDS took 2 h 5 min | run 23 (2c791ca); run 29 (1af46d1) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 passed (RTL frozen at ab509cf) | run 31 sign-off run (d5e644a) |
| coverage | 90% lines and branches | 97.1% / 96.6% (1,497 of 1,541 lines, 566 of 586 branches) | sign-off function checks of .ci/run on a clean clone of ab509cf |
| mutants | 85% and 70% | 28 of 30, 18 of 20 (survivors 12, 27, 95 and 97; see Status) | sign-off function checks of .ci/run on a clean clone of ab509cf |
| protocol models | no violation | nine configurations of make model pass, swap_power_up and swap_die_reset with the power-up hold among them; swap_merge_read (V1 with the wait) stopped unfinished, no verdict (state counts in the specification, Protocol models) | swap_power_up and swap_die_reset on the model files of ab509cf; the other seven on earlier model files, whose changes since hold them constant |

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
T3 and T5 (RTL frozen at 26b4045), antenna buffers in the ECO rounds where diodes fail, antenna repair with the diode's true gate area and the own
antenna check on the GDS with its fault (run 31), the mends of U1 to U4
(RTL frozen at 1d7422a) with a bench case each and two more model runs, and the mends of V1 to V3 (RTL frozen at
ab509cf) with a bench case each, the power-up hold checked at the ports and two more model runs, the clock-driver
resize in the last electrical stage and the npc stage, the counter check after every core reset alone in run resets
with its fault (`make event-reset-fault`), and the sign-off of the RTL frozen at ab509cf: run 30's whole
`signoff run` passes every check, lock, the rebuilt views (9 of 9), routing, antennas, DRC, LVS, parasitics,
electrical and slack in both modes at every corner, clocks (clock-pin slew, port skew), equivalence, gate-level
simulation, crossings, power, IR drop, goals (the outline) and the eight project faults, with the record written:
SIGNOFF PASS (runs/30-sixth-freeze.rst). With it the mends of every defect found at the ports (design review) are
signed off. SRAM address, data and mask pins are all within 0.10 ns on that layout (worst 0.074 ns at ss), since the
floorplan of e26aaf9 took the tile-store row's obstruction out of the GCell row of its pins.
The outline is fixed at 3,460 x 1,730 um. No ECO script or metal patch of an earlier layout stands outside the
flow: every ECO is a stage of it (eco, eco_shift, eco_electrical, eco_npc) and runs on each new layout.

Open, each layout item listed in signoff/pending with its best figure and cause:
- The listed bench miss skew_ten_words: it steps one lane to 10 words of skew on a quiet link (markers and idle words
  only) and expects an alignment error at once. Deskew aligns there, as the specification's skew table now gives for
  10 words with only idle words and markers on the lanes, and the alignment ends as a counted loss once a packet
  comes. The case stays listed as a miss, with its expected line, in `make bench-misses`.
- clk_core's routed insertion is 3.732 ns against 3.5 in run 31 and its skew 0.633 ns against 0.6 (3.696 and 0.563
  ns in run 30, before the extra diodes): the trunk has two
  clkbuf_16 levels more than its budget and repeater stages that reach their feeds at up to 0.85 ns. Three attempts
  at insertion (runs 15, 17 and 19) are listed; a repeater in place of run 23's second trunk driver (trial d in
  runs/22-electrical-stage.rst) made its subtree 0.14 ns late.
- Cells in the SRAM channels: on run 31's final database a north_data register and an input buffer stand in the
  channel north of tile-store bank 1 and a buffer (place20298) in the channel north of SRAM L3 (floorplan checker); the
  scan chains pass.
- Idle standard-cell power is 41.3% of the workload's against 15% in run 26 (24.09 mW against 58.38 mW; 40.5% in
  run 23). Most of the idle
  figure is the always-on trunk drivers, repeaters and feeds above the gates and the gates' own clock pins
  (specification, Idle power budget). Gating above the feeds is not built.
- Trunks on met3 and met4: after run 31's last electrical stage 22 clock nets of the clk_core and lane trunks run
  partly on met1 and met2, up to 1,295.9 um (clock_core_east_3_0_4_repeater_net); 17 of them came out of the first
  detailed route so (24 and 18 in run 30 and run 29). Global routing puts them there although the clock nets are held to met3 and met4; the
  cause is not read. The route stage reports trunks below met3 and does not stop on them.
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
  timing at the port and the restart number. V1: partner 1's restart at 0, 30 and 60 cycles after its tile, one
  timing for partner 2 and one restart that the block starts with partner 1 alone (which needs tx_ready held low),
  no restart with both partners during the read. V2: STATUS read about every 70 cycles, only partner 2's wait, and
  the far link shortened once partner 2 has answered every old request. V3: one row, die 0, shares 2 and 2, one
  reset point, partners one frame ahead only. The power-up hold is checked at the ports in run resets, for the late
  partner in run restart and in links case 19; every other run checks only that no request leaves early, and the
  hold checks were not run against the RTL from before the hold.
- Counters after a core reset: run resets reads every counter and IRQ_STATUS after each core reset alone, but only
  the TILES_OUT check has been seen to fail, on the event-reset fault. No case resets the core in the cycles after
  a packet is taken, a merge ends, an error or an alignment loss, or a restart starts, so a count of those events
  that outlives a reset would pass. IRQ_STATUS bit 2 (lost tile) is not judged there, because an operand that the
  previous core reset cleared can merge with the transparent tile between the bench's clear and the next reset.
  The zeros hold only while the lanes carry no marker, so the bench reads the counters before it sends the marker
  that lets deskew align (LINK_RESTARTS reads 1 after it). On the fault, run resets fails first in the older case at
  east beat 1, whose reset lands in the counting cycle only because its wait at the clock edge wakes before the
  bench's beat monitor and so sees beat 1 a cycle late. The case at cycle 1 of an east tile waits on the falling
  edge, does not depend on that order and fails as well.
- The bench runs take about 51 to 69 s together against the sign-off's 40 s guide (the higher figures on a loaded
  machine); the power-up hold added about 4096 cycles to each bring-up that a case restarts after.
- Four mutants survive the sign-off's mutant run, within its bars (specification, Verification). Mutant 97 (a
  tile-store read enable stuck at 1) changes only reads that nothing uses, which the project's SRAM port check
  catches. Mutant 95 (the trial's wait counter one step off) needs a lane that stalls within a deskew trial. Mutant
  12 (the search's wait counter held below 8) fails the links run's lane-reset cases in a hand-made copy, but the
  sign-off still counts it a survivor; the difference is not found. Mutant 27 (whether partner 2 has been heard from
  since a core reset, inverted in its frame-count update) is new with 1d7422a; no case that shows it has been found.

The RTL frozen at ab509cf is signed off by the sign-off command in run 31 (SIGNOFF PASS), as it was in run 30; the
own checks above still miss on that layout. No release has been made from it: release 1.0 went out unsigned with the misses listed at its
time (electrical among them). These figures come from commit d5e644a and the runs it names.

## Known issues

These break the project's clock-path slew limit of 0.30 ns, although the sign-off command does not show them. The
figures are run 31's, from `make check-clock-slew` on commit d5e644a, which counts every pin of the clock
networks, antenna diodes included.

| name | pins over | worst pin and slew |
|---|---|---|
| coltsfoot_cmp:electrical:slew/func/ss_100C_1v60 | 409 | clock_core_east_1_1_feed1/A, 0.614 ns |
| coltsfoot_cmp:electrical:slew/func/tt_025C_1v80 | 64 | clock_core_east_1_1_feed1/A, 0.401 ns |
| coltsfoot_cmp:electrical:slew/shift/ss_100C_1v60 | 409 | clock_core_east_1_1_feed1/A, 0.614 ns |
| coltsfoot_cmp:electrical:slew/shift/tt_025C_1v80 | 64 | clock_core_east_1_1_feed1/A, 0.401 ns |

The pins over at ss are buffer inputs (178), buffer outputs (66) and antenna diodes (165), 380 of them in the
clk_core tree and 29 in the rxclk0 and rxclk2 trees; no register, gate or macro clock pin is over, and no pin is
over at ff. The worst pins are the inputs of the two feed buffers that
clock_core_east_1_1 drives, whose net (clock_core_east_1_1_net) has 825.1 um of wire on met1 and met2 after the
last electrical stage (Trunks on met3 and met4, under Status). The tree is not built to this limit (431 and 64 pins over in run 30, worst 0.590 ns),
and no repair has been tried since.

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run` on the lock, design, bench, coverage and mutant checks, the listed bench misses (each must
still fail with its expected line; skew_ten_words is listed now), the init-order check on the RTL from before the interlock and run resets on the RTL without the event
pulses' reset (each must fail), the SRAM port check on all twelve bench runs and on mutant 96 (it must fail), the flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan checker, the four-state simulation and the scan
flush through the stitched chains, each own check with its fault cases.

`make event-reset-fault`, part of `make ci`, builds the bench on a copy of the RTL in which the swap sequencer's
event pulses keep their value through a core reset (tests/cases/event_reset.patch), and requires run resets to fail
first with `TILES_OUT reads 1 after the core reset`. It took 5 to 7 min on a shared machine, nearly all of it in
building the bench.

`make signoff` runs every stage to GDS, the whole `signoff run` on the final database, the own checks on the
final layout (four-state, scan flush, floorplan, clock insertion and skew, clock-path slew, SRAM pin transitions,
Gray buses, idle power and antenna ratios on the GDS, with their faults) and `make views`, which builds the hand-off views from the final
database into build/views (GDS, abstract, netlists, SPEF at max, nominal and min RC, Liberty models of both modes at
ss, tt and ff, plain SDC of both modes, and the clock, Gray-bus and idle-power reports of the same run;
doc/integration.rst lists them). Stages run
one at a time with `make synth`, `make scan`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`,
`make route`, `make eco`, `make eco_shift`, `make eco_electrical`, `make eco_npc` and `make finish` (`ECO_SHIFT=no`
leaves the shift-mode ECO round out, `ELECTRICAL=no` the last electrical repair, which buffers each net still near
the slew limit half way round the SRAMs between its driver and its loads and takes up a size the driver of a clock
net with a clock pin still over 0.215 ns at ss; eco_npc moves apart abutting cells whose merged npc breaks the
npc.2 spacing).
Each stage keeps a hash of its inputs and reruns only when their content changes. Outputs go to build/, which may
be a link to a cache folder. `make model` runs the protocol models in rumur (not in CI).

Tools the project needs: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and rumur for the models. The kit is
sky130A from $PDK_ROOT (sky130_fd_sc_hd, sky130_sram_macros, and the OpenRCX rules under libs.tech/openlane).
Nothing of the kit is copied into the repository.
