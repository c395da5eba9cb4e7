Run 26: the RTL frozen at 26b4045, laid out with antenna buffers in the ECO rounds
===================================================================================

Run 26 lays out the RTL frozen at 26b4045 (the mends of T1, T2, T3 and T5 of the design review on top of the mends
of the eleven defects at the ports). It is ``make finish`` in a fresh clone of that commit with an empty build
folder, an empty HOME and four threads, on a 15-core machine that ran the testbench, model, CI and antenna trials
beside it. When its route stage had ended, the run was stopped and started again on commit a4558e9, whose ECO rounds
add antenna buffers where two rounds of diodes leave a net over (run 24's func ECO round had ended on two such
nets, runs/24-mended-rtl.rst). Every flow input of the stages up to route is the same in the two commits, their
stamps did not change, and make went on from the func ECO round.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - run 23 (s)
   * - synth, scan, floorplan, pdn
     - 111, 20, 4, 29
     - 43 together
   * - place, stitch
     - 1,942, 38
     - 516, 21
   * - cts
     - 1,090
     - 800
   * - route
     - 5,594
     - 2,933
   * - eco (func)
     - 3,510
     - 1,659
   * - eco_shift
     - 4,179
     - 2,478
   * - eco_electrical, final
     - not finished in this session
     - 2,341, 73

Synthesis gave 39,513 cells (28,621 logic, 8,887 flops, 1,888 buffers, 117 ties, gates and macros), 4 more than the
RTL frozen at 4203f69. The tree met clk_core's insertion cap at the slow corner and missed its skew cap
(build/flow/cts/insertion.txt):

::

    clock         mode  corner   max_ns   min_ns  skew_ns   cap_ns skew_cap  sinks
    clk_core      func  slow      3.419    2.792    0.627     3.50     0.60   5838
    clk_core      func  fast      1.342    1.073    0.269     3.50     0.60   5838
    scan_clk_core shift slow      3.426    2.798    0.628     3.50     0.60   5838
    rxclk3        func  slow      2.302    1.864    0.439     3.00     0.50    732
    scan_clk_rx   shift slow      2.703    2.198    0.505     3.00     0.50   2928

Routing (build/flow/route/summary.txt, slack_global.txt) and the func ECO round (build/flow/eco):

::

    congested gcells    12 after global route
    router markers      0
    antenna nets        1 (after 3 rounds of repair on the routed wires)
    trunks below met3   0 after detailed routing, 0 at the end
    clk_core setup on global-route parasitics +0.102 ns, hold +0.021 ns

    extracted, before the ECO round: clk_core +0.383 ns, hold +0.024 ns
    eco clock skew clk_core: latest 3.735 ns, earliest 3.107 ns, 38 leaf nets padded, 0 left
    eco: 643 cells added or changed, 1343 nets rerouted
    antenna rounds: 52 nets (257 diodes), 5 nets (15 diodes), 1 net (2 antenna buffers on flit_data[114]), 0
    eco: 0 router markers left
    extracted, after the ECO round: clk_core +0.429 ns, hold +0.053 ns

The antenna buffers took the one net that two rounds of diodes left over (whether more rounds of diodes would have
cleared it was not tried). The ECO round leaves four nets with wire below met3 (eco/trunks.txt), one of them a
clk_core trunk (clock_core_east_3_1_1_net, 153.0 um on met1 and met2), and 480 pins over the slew limit on the
flow's extraction, for the later rounds.

The shift-mode ECO round (build/flow/eco_shift) repaired hold in shift mode from -1.024 ns to +0.099 ns with
scan_clk_core setup at +1.914 ns, in two routes with their own antenna rounds (6 nets, 33 diodes, then 1 net and 1
diode; 2 nets and 3 diodes after its electrical pass), none left and no router marker. Its electrical passes left
201 pins over the slew limit on the flow's extraction, the worst a tile-store SRAM data pin against the flow's
0.10 ns view limit (0.79 ns) and a write-data register's scan input at 1.24 ns, for the last electrical repair
stage. The trunks below met3 are the same four nets as after the func round.

The last electrical repair stage ran again from its start in the next session, on commit acc07c0, which writes each
round's database under a working name: the stopped stage had left its first round's database under the stage's own
name, which make would have taken as the stage's result. It took 5,851 s in three rounds of buffers and a fourth
look (eco_electrical/summary.txt):

::

    round 1: 201 pins over the slew limit, 0 over capacitance; 92 nets with a pin over 0.65 ns
    round 1: 80 buffers
    round 2: 25 pins over the slew limit, 0 over capacitance; 30 nets with a pin over 0.65 ns
    round 2: 18 buffers
    round 3: 14 pins over the slew limit, 0 over capacitance; 21 nets with a pin over 0.65 ns
    round 3: 9 buffers
    round 4: 18 pins over the slew limit, 0 over capacitance; 20 nets with a pin over 0.65 ns

The fourth look found a scan-enable net that round 3's antenna repair had given three more diodes, at 0.91 ns on
the SCE pins of u_reorder_buffer.bank[1].ram.write_data_q[29] to [31]; with ELECTRICAL_ROUNDS at 3 the stage stopped
there. Setup and hold on its last extraction: clk_core +0.468 ns, hold +0.091 ns. The final stage (143 s) gave
105,068 cells (taps included, fill left out) at 49.5% utilization. The picture is 26-routed.png.

``make views-compared`` wrote the nine compared views from the final database; they are committed in views/
(commit 2e2dc91). ``make signoff SIGNOFF_FLAGS=--record`` on that commit:

::

    SIGNOFF FAIL coltsfoot_cmp (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record
    fail slew/func/ss_100C_1v60: 7 pins over; worst u_reorder_buffer.bank[1].ram.write_data_q[31]$_DFF_P_/SCE
         0.9094 ns (at most 0.75), u_reorder_buffer.bank[1].ram.write_data_q[30]$_DFF_P_/SCE 0.9094 ns (at most 0.75)
    fail slew/shift/ss_100C_1v60: the same 7 pins
    figures: synth_cells=39505 setup_slack_ns=0.44333 hold_slack_ns=0.097944 power_mw=135.36
             wire_length_um=3.3017e+06 timed_endpoints=42109

Every other check passed, rebuilt (the nine views), equiv, rtl, gatesim, bench, coverage, mutants (survivors 12,
22, 95 and 97), lvs, drc, antenna and ir among them. The one failure is the net above, so the flow now gives the
stage up to five rounds (flow/flow.mk). Since the sign-off failed, runs/signoff.csv was not renewed and stays run
23's.

The own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - run 26
     - run 23
   * - clk_core insertion, skew at ss (cap 3.5, 0.6 ns)
     - 3.649, 0.516 ns, FAIL on insertion
     - 3.680, 0.689 ns
   * - lane clocks at ss (cap 3.0, 0.5 ns)
     - worst 2.435 ns, skew 0.316 ns, pass
     - pass
   * - clock-path slew at ss (limit 0.30 ns)
     - 383 pins over, worst 0.611 ns at clock_core_east_3_1_feed4_eco_split0/A; 49 at tt, 5 at ff
     - 374 pins, worst 0.607 ns
   * - SRAM pins at ss (0.10 ns)
     - 12 of 400 over, worst 0.767 ns at u_tile_store.bank[3].ram.macro/din0[9]; 9 at ff
     - 20, worst 0.595 ns
   * - channel cells
     - 1 (place16656, above tile-store bank 3)
     - 11
   * - Gray buses
     - pass, worst 0.986 ns launch to synchronizer, 0.235 ns spread
     - pass
   * - four-state, scan flush
     - pass (11 outputs known; 16 chains, 817 shifts)
     - pass
   * - idle power
     - 41.3% (24.09 mW against 58.38 mW), FAIL
     - 40.5%

What it decided
---------------

- The RTL frozen at 26b4045 places, builds its tree and routes at the fixed outline with no router marker, both ECO
  rounds close setup and hold on their extracted parasitics, and the whole sign-off passes but for one scan-enable
  net that the last electrical round left at 0.91 ns against 0.75 ns. It is therefore not signed off.
- Antenna buffers close what diodes could not: one net in the func round; the shift round needed none.
- On the routed layout clk_core's skew meets its cap for the first time (0.516 ns), and its insertion is still over
  (3.649 ns against 3.5 ns).
- The RTL has since changed again for four defects found at its ports (design review, table Defects at the ports of
  the RTL frozen at 26b4045), so this layout will not be signed off; the next run lays out the new RTL.
