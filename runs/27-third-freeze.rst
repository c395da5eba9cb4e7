Run 27: the RTL frozen at 1d7422a, at eight threads
====================================================

Run 27 lays out the RTL frozen at 1d7422a, with the mends of U1 to U4 (design review, table Defects at the ports of
the RTL frozen at 26b4045). It is ``make finish`` in a fresh clone with an empty build folder and an empty HOME, on
the flow of commit 1f4c44c: OpenROAD at eight threads instead of four, and up to five rounds in the last electrical
stage. It was started on an integration branch whose RTL, constraints and flow scripts equal those of 1f4c44c
(stamps hash content, so the run belongs to that commit), and stopped once, early in its route stage, to take the
change of the electrical rounds; the route stage then started again and the stages before it were kept. The machine
ran run 26's sign-off, the testbench and CI beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - run 26 (s), four threads
   * - synth, scan, floorplan, pdn
     - 64, 10, 3, 14
     - 111, 20, 4, 29
   * - place, stitch
     - 1,006, 33
     - 1,942, 38
   * - cts
     - 926
     - 1,090
   * - route
     - 3,955
     - 5,594
   * - eco (func)
     - 2,766
     - 3,510
   * - eco_shift, eco_electrical, final
     - 2,581, 3,167, 109
     - 4,179, 5,851, 143


Synthesis gave 39,749 cells (28,830 logic, 8,896 flops, 1,906 buffers, 117 ties, gates and macros), 236 more than
the RTL frozen at 26b4045. The tree (build/flow/cts/insertion.txt):

::

    clock         mode  corner   max_ns   min_ns  skew_ns   cap_ns skew_cap  sinks
    clk_core      func  slow      3.438    2.806    0.632     3.50     0.60   5847
    clk_core      func  fast      1.339    1.078    0.262     3.50     0.60   5847
    rxclk1        func  slow      2.163    1.707    0.456     3.00     0.50    732

Routing (build/flow/route/summary.txt, slack_global.txt):

::

    congested gcells    7 after global route
    router markers      0
    antenna nets        0 (after 3 rounds of repair on the routed wires)
    trunks below met3   0 after detailed routing, 0 at the end
    clk_core setup on global-route parasitics -0.024 ns (TNS -0.025 ns); worst hold -2.164 ns

Run 26 had clk_core at +0.102 ns and hold at +0.021 ns at the same point. The hold figure is taken with scan_en and
test_mode free, so shift paths count in it; the ECO rounds repair hold in both modes on extracted parasitics.

The func ECO round (build/flow/eco) found clk_core at -0.118 ns (TNS -0.227 ns) and hold at -0.094 ns on its first
extraction. repair_timing resized 2 cells on 16 endpoints, the worst u_output_stream.tx_data[107], and 253 hold
buffers mended 268 hold endpoints; after the round clk_core is at +0.263 ns and hold at +0.073 ns (eco/slack.txt).

The shift-mode round left scan_clk_core at +1.972 ns. The last electrical stage ran its five rounds (86, 16, 4, 2
and 1 buffers; 173, 22, 12, 12 and 11 pins over the 0.65 ns target before each) and a sixth look found 11 pins over
the target, clk_core +0.234 ns and hold +0.079 ns on its last extraction. The final stage gave 105,107 cells.

Sign-off
--------

The sign-off command ran on the final database of run 27, from a clone of commit a4b93c1 (``make signoff-run``,
without the views and without ``--record``). SIGNOFF FAIL, 29 passed:

::

    FAIL  electrical   17 of 19 items passed, 504 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_tile_store.bank[3].ram.macro/din0[1] 0.9673 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_tile_store.bank[3].ram.macro/din0[1] 0.9673 ns (at most 0.75)
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/views/coltsfoot_cmp.lef
    FAIL  record       13 of 16 items passed, 0 s
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    figures: ... setup_slack_ns=0.26728 hold_slack_ns=0.079156 ...

The rebuilt and record items failed because this run left out the views and the record, which a sign-off of the
frozen RTL writes. The electrical failure is the layout's. The pin's net runs 54 um from its pin driver
(place16335, buf_8) but was routed 1,254 um, east on met1 to x = 3,409 um and back along the row of GCells from
1,662.9 to 1,669.8 um, and carries 217 fF of wire. Global routing had put all 7 of its congested GCells in that row,
with a vertical capacity of 0 to 2 where the macro's obstruction reached 0.18 um into it (the tile-store row's edge
stood 0.8 um above the 6.9 um grid line, and the obstruction begins 0.62 um inside the edge). 13 SRAM input nets came
out of the route more than three times their driver-to-pin distance. Two trials on this database did not help: a
buf_16 in place of the driver leaves the pin at 0.765 ns, and the net rerouted alone took the same path. The
floorplan now puts the tile-store row's edge 0.6 um above the grid line (commit e26aaf9), and a trial from floorplan
to global route on this RTL then left no GCell over capacity.

The own layout checks and the views were not run on this layout. The RTL frozen at 1d7422a is not signed off; its
successor, with the mends of the defects at its ports, is laid out in the next run.

