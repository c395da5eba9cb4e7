Run 28: the RTL frozen at ab509cf (in progress)
===============================================

Run 28 lays out the RTL frozen at ab509cf, with the mends of V1 to V3 (design review, table Defects at the ports of
the RTL frozen at 1d7422a), on the flow of the same commit: the tile-store row's band edge 0.6 um above the 6.9 um
GCell grid instead of 0.8 um (commit e26aaf9, from run 27's sign-off failure) and strip cells kept out of a tie
cell's padding (da66c66). It is ``make finish`` in a clone with an empty build folder and an empty HOME, at eight
threads. The clone was taken from the integration branch before the freeze commit, whose RTL, constraints and flow
scripts equal those of ab509cf (stamps hash content). A first start stopped in the stitch stage on the tie-cell
padding (DPL-0011: a write register grown to sdfxtp_4 abutted a held tie cell that feeds an SRAM pin); after
da66c66 the run started again from the scan stage.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - run 27 (s)
   * - synth, scan, floorplan, pdn
     - 52, 10, 2, 13
     - 64, 10, 3, 14
   * - place, stitch
     - 1,013, 32
     - 1,006, 33
   * - cts
     - 1,259
     - 926
   * - route
     - 2,803
     - 3,955
   * - eco (func), eco_shift
     - 2,190, 2,343
     - 2,766, 2,581

Synthesis gave 39,847 cells (28,927 logic, 8,900 flops, 1,903 buffers, 117 ties, gates and macros), 98 more than the
RTL frozen at 1d7422a. The tree (build/flow/cts/insertion.txt):

::

    clock         mode  corner   max_ns   min_ns  skew_ns   cap_ns skew_cap  sinks
    clk_core      func  slow      3.434    2.797    0.636     3.50     0.60   5851
    clk_core      func  fast      1.333    1.064    0.268     3.50     0.60   5851

Routing (build/flow/route/summary.txt, route.log, slack_global.txt):

::

    Total          2250325        483627           21.49%             0 /  0 /  0
    global route: 0 gcells over capacity
    router markers      0
    antenna nets        0 (after 2 rounds of repair on the routed wires)
    trunks below met3   18 after detailed routing, 19 at the end
    clk_core setup on global-route parasitics +0.131 ns; worst hold +0.044 ns

With the tile-store row's obstruction out of its pin row, global routing had no overflow on any layer (run 27: 31
edges in 7 GCells, all in that row), and detailed routing took 2,803 s against 3,955. Against that, 18 clk_core and
lane trunk nets came out of detailed routing with wire on met1 and met2 (up to 1,296 um on
clock_core_east_3_0_4_repeater_net), where run 27 had none; the route stage lists them and does not stop. Their cause
is not yet read. The func ECO round found clk_core's latest sink at 3.758 ns at ss (earliest 3.149 ns) before its
clock repair, against 3.434 ns after the tree, and left one trunk driver (clock_core_west_1_1) with 0.812 ns at its
loads. After the round (build/flow/eco/slack.txt) clk_core is at +0.536 ns setup and hold at +0.075 ns on extracted
parasitics, with 221 hold buffers, 185 and 6 router diodes and one net given 13 antenna buffers.

The shift-mode round left scan_clk_core at +1.764 ns and the worst hold at +0.100 ns (eco_shift/slack.txt).

The last electrical stage was started and stopped unfinished with the session, so it is to be run again. Not run: the final stage, the
sign-off run, the own layout checks and the views. The RTL frozen at ab509cf is not signed off.
