Runs
====

One line for each run that decided something. WNS and TNS are setup figures for clk_core at ss 1.60 V 100 C with
5% OCV in func mode, ideal clocks unless the stage is a clock tree; hold is the worst hold slack at the same corner.
Overflow is the global router's total overflowed gcell edges. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Trial synthesis and EB_DEPTH <01-trial-synthesis.rst>`_
   * - 2
     - placement
     - -16.542
     - -652.463
     - not read
     - not read
     - n/a
     - 5,985,800
     - `First placement <02-first-placement.rst>`_
   * - 3
     - placement
     - +0.947
     - 0.000
     - +0.310
     - 90
     - n/a
     - 5,985,800
     - `Placement after the RTL fixes <03-placement.rst>`_
   * - 4
     - trial clock tree
     - -2.23
     - -16.8
     - not read
     - n/a
     - n/a
     - 5,985,800
     - `Trial clock tree <04-trial-clock-tree.rst>`_
   * - 5
     - clock tree and repair
     - +0.097
     - 0.000
     - +0.016 (ff)
     - n/a
     - n/a
     - 5,985,800
     - `Clock tree with an own clk_core trunk <05-clock-tree.rst>`_
   * - 6
     - clock tree and repair
     - +0.270
     - 0.000
     - +0.047 (ff)
     - n/a
     - n/a
     - 5,985,800
     - `Clock tree: feed groups, macro gate copies and padding <06-clock-tree-feeds.rst>`_
   * - 7
     - placement
     - +0.886
     - 0.000
     - not read
     - 0
     - n/a
     - 5,985,800
     - `Placement held to the floorplan <07-placement-held-to-plan.rst>`_
   * - 8
     - detailed route (lost)
     - -0.153 (global route)
     - -0.301
     - not read
     - 0
     - 0 markers
     - 5,985,800
     - `Routing trial <08-routing-trial.rst>`_
   * - 9
     - GDS (scratch flow)
     - -0.153 (global route)
     - -0.301
     - not read
     - 0
     - 0 markers, 172 antenna nets
     - 5,985,800
     - `Routed and streamed layout <09-routed-layout.rst>`_

   * - 10
     - ECO (trial of the route and ECO stages)
     - +0.395 (extracted)
     - 0.000
     - -0.022 (ff)
     - 0
     - 0 markers, 3 antenna nets
     - 5,985,800
     - `First run of the landed flow past the clock tree <10-first-routed-flow.rst>`_
   * - 11
     - GDS, whole sign-off run
     - +0.459 (sign-off)
     - 0.000
     - -0.021 (ff), -0.787 (shift, ss)
     - 0
     - 13 (minimum area), 10 LVS opens
     - 5,985,800
     - `First whole sign-off run on a routed, streamed layout <11-signed-off-layout.rst>`_

   * - 12
     - GDS, whole sign-off run
     - +0.626 (sign-off)
     - 0.000
     - +0.009 (shift, ff)
     - 0
     - 0
     - 5,985,800
     - `Clock trunks at the default width: clean routing, DRC and LVS <12-clean-route.rst>`_

   * - 13
     - make signoff from an empty build folder (2 h 37 min)
     - +0.626 (sign-off)
     - 0.000
     - +0.009 (shift, ff)
     - 0
     - 0
     - 5,985,800
     - `Clean rebuild: make signoff from an empty build folder <13-clean-rebuild.rst>`_

   * - 14
     - GDS, whole sign-off run
     - +0.509 (sign-off)
     - 0.000
     - +0.101 (ff)
     - 27 (2 gcells)
     - 0
     - 5,985,800
     - `Clock-pin slew, trunk diodes and electrical repair after routing <14-clock-slew-and-eco-repair.rst>`_

   * - 15
     - GDS, whole sign-off run
     - +0.510 (sign-off)
     - 0.000
     - +0.100 (ff)
     - 27 (2 gcells, run 14)
     - 0
     - 5,985,800
     - `ECO buffers of buf_4 and up: antennas clean, electrical down to the scan enables <15-eco-buffer-floor.rst>`_

   * - 16
     - GDS, whole sign-off run (trial)
     - +0.596 (sign-off)
     - 0.000
     - +0.098 (ff)
     - 0
     - 0
     - 5,985,800
     - `SRAM pin edges cleared: global routing without overflow, and a trunk rerouted onto met1 <16-pin-edges-and-trunk-reroute.rst>`_

   * - 17
     - GDS, whole sign-off run
     - +0.537 (sign-off)
     - 0.000
     - +0.100 (ff)
     - 0
     - 0
     - 5,985,800
     - `Trunk repeaters, and the clock mended on the extracted layout <17-trunk-repeaters.rst>`_

   * - 18
     - global route (trial on run 17's tree)
     - n/a
     - n/a
     - n/a
     - 0, and not converged with the trunk rule
     - n/a
     - 5,985,800
     - `Trunk layers in global routing <18-trunk-layers.rst>`_

   * - 19
     - GDS, make signoff from an empty build folder, whole sign-off run
     - +0.404 (sign-off)
     - 0.000
     - +0.088 (ff)
     - 30 edges (8 gcells)
     - 0
     - 5,985,800
     - `Closing run: pin drivers, held strips, smaller pads, repair after the last diode <19-closing-run.rst>`_

   * - 20
     - GDS, release 1.0: make signoff from an empty build folder and signoff run --release (b0c148a)
     - +0.404 (sign-off)
     - 0.000
     - +0.088 (ff)
     - 30 edges (8 gcells)
     - 0
     - 5,985,800
     - `Release run: release 1.0 <20-release.rst>`_

   * - 21
     - final database (trial, not on main)
     - +0.414 (ECO)
     - 0.000
     - +0.074 (ECO)
     - 29 edges (8 gcells)
     - not run (0 router markers)
     - 5,985,800
     - `Trial: SRAM pin nets held during repairs, and held strip cells split <21-trial-pin-nets.rst>`_

   * - 22
     - GDS, make signoff from an empty build folder (38f9c8b), and trials of the electrical stage on run 20's layout
     - +0.404 (sign-off)
     - 0.000
     - +0.088 (ff)
     - 30 edges (8 gcells)
     - 0
     - 5,985,800
     - `Last electrical repair stage: trials on run 20's layout, and run 22 <22-electrical-stage.rst>`_

   * - 23
     - GDS, make signoff from an empty build folder, whole sign-off run (2c791ca)
     - +0.407 (sign-off)
     - 0.000
     - +0.034 (ff)
     - 30 edges (8 gcells)
     - 0
     - 5,985,800
     - `Closing run: the last electrical repair stage, SIGNOFF PASS <23-closing-run.rst>`_

   * - 24
     - routing of the mended RTL (4bfa5bb); stopped in the func ECO round, which ended on 2 antenna nets when
       started again; no sign-off
     - +0.033 (extracted, before the ECO round)
     - 0.000
     - -0.016 (ss, before the ECO round)
     - 3 gcells
     - 0 router markers
     - 5,985,800
     - `The mended RTL through routing <24-mended-rtl.rst>`_

   * - 26
     - GDS and sign-off of the RTL frozen at 26b4045 (stages up to the shift-mode ECO round on a4558e9, the rest
       on acc07c0, sign-off on 2e2dc91): SIGNOFF FAIL, electrical only (7 pins of one scan-enable net)
     - +0.443 (sign-off)
     - 0.000
     - +0.098 (sign-off)
     - 12 gcells
     - 0
     - 5,985,800
     - `The RTL frozen at 26b4045, laid out with antenna buffers in the ECO rounds <26-second-freeze.rst>`_

   * - 27
     - layout of the RTL frozen at 1d7422a, eight threads (1f4c44c), to GDS; sign-off run on a4b93c1 without the
       views and the record: SIGNOFF FAIL, electrical on one SRAM pin net that the router detoured
     - +0.267 (sign-off)
     - 0.000
     - +0.079 (sign-off)
     - 7 gcells
     - 0 router markers
     - 5,985,800
     - `The RTL frozen at 1d7422a <27-third-freeze.rst>`_

   * - 28
     - layout of the RTL frozen at ab509cf (floorplan of e26aaf9); through both ECO rounds; the last electrical
       stage stopped unfinished, later stages not run
     - +0.536 (extracted, after the func ECO round)
     - 0.000
     - +0.075 (ss, after the func ECO round)
     - 0
     - 0 router markers
     - 5,985,800
     - `The RTL frozen at ab509cf <28-fourth-freeze.rst>`_
   * - 29
     - GDS of the RTL frozen at ab509cf from an empty build folder; sign-off SIGNOFF FAIL (clocks: 43 register clock
       pins at 156 ps at tt; DRC: one npc.2)
     - +0.545 (sign-off)
     - 0.000
     - +0.382 (ss; +0.079 at ff)
     - 0
     - 1 (npc.2)
     - 5,985,800
     - `The RTL frozen at ab509cf, from an empty build folder <29-fifth-freeze.rst>`_
   * - 30
     - run 29 from its shift-mode ECO round with the clock-driver resize and the npc stage; SIGNOFF PASS
     - +0.545 (sign-off)
     - 0.000
     - +0.382 (ss; +0.079 at ff)
     - 0
     - 0
     - 5,985,800
     - `The RTL frozen at ab509cf, signed off <30-sixth-freeze.rst>`_
   * - 31
     - run 30 from routing, with the antenna diode's true gate area; SIGNOFF PASS, GDS antenna check clean
     - +0.535 (sign-off)
     - 0.000
     - +0.057 (worst of all corners)
     - 0
     - 0
     - 5,985,800
     - `The RTL frozen at ab509cf, with the antenna diode's true gate area <31-antenna-gates.rst>`_

runs/signoff.csv holds the main figures of run 31's sign-off run, written by ``signoff run --record``, which later
sign-off runs are compared with.

The layout picture of run 7 is placed.png, that of run 23 23-routed.png, that of run 26 26-routed.png, that of run 30
30-routed.png, that of run 31 31-routed.png, and that of runs 19 and 20 routed.png (drawn by flow/scripts/stream.py
and reduced to 800 x 400 pixels in 128 colours; run 20's full-size picture equals run 19's pixel for pixel). placed.png (standard-cell density in grey, SRAMs in blue), drawn by
scripts/placement_picture.py from the placed DEF.
