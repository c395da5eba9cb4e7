Trunk layers in global routing
==============================

Runs 16 and 17 routed with no gcell over capacity, but several clk_core trunks came out of the first detailed
route with long segments on met1 and met2, although both stages hold clock nets to met3 and met4
(``set_routing_layers -clock met3-met4``). This run repeats global routing alone on run 17's clock-tree database
(commit 27291ec) to find out where that happens and whether a non-default rule keeps the trunks up. Nothing was
routed in detail.

What the routed layout of run 17 shows
--------------------------------------

The route stage's new trunk report (``trunk_low_wire`` in flow/scripts/load.tcl: clock nets of at least 100 um whose
loads are all clock-tree cells, with more than 10 um of met1 and met2 per pin) finds eleven trunks on run 17's first
detailed route and twelve on its final database:

::

    clock_core_east_3_0_5_repeater_net   1299.1 um on met1 and met2
    clock_core_east_3_1_7_net             831.5
    clock_core_west_3_0_repeater_net      719.2
    clock_core_west_1_1_net               424.8
    clock_core_west_0_0_net               308.7
    clock_core_west_2_1_3_repeater_net    301.7
    clock_core_west_1_0_1_repeater_net    288.3
    clock_core_west_0_1_net               238.9
    clock_core_east_2_1_1_repeater_net    200.7
    clock_core_east_3_1_12_repeater_net   160.2
    clock_core_east_3_0_4_repeater_net     64.5
    clock_core_east_3_1_4_repeater_net    986.2   (final database only: rerouted by the ECO)

Cause
-----

The segments are already in the global router's guides. Run again on the same database, global routing (0 overflow
after 13 extra iterations, 46 s) gives clock_core_east_3_0_5_repeater_net 593 um of met1 and 821 um of met2 guides
and nothing on met3 or met4, and clock_core_east_3_1_7_net an 814 um met1 guide along the band. Both nets are
non-leaf clock nets (sigType CLOCK, loads clkbuf_16 inputs and diodes) that the router counts among its 4,138 clock
nets. They run where the upper layers are full: in the east channel beside reorder bank 3 (x 3,200 to 3,460 um,
y 60 to 700 um) half of the gcells have met3 and met4 at or above capacity after global routing, carrying the
east port's wires, while the band east of the centre uses 18% of met3.

With the trunks' double-width rule kept (the route stage takes it off), global routing did not converge: after 50
extra iterations it dropped the rule on clock_core_east_3_1_12_repeater_net (GRT-0273, "Disabled NDR (to reduce
congestion)"), and after 50 more on clock_core_east_3_0_5_repeater_net, the same nets that lose the clock layers
without the rule. The trial was stopped there. The router's CUGR mode (``-use_cugr``) left 8,844 edges of
overflow.

Result
------

A non-default rule does not keep these trunks up while the east channel is this full, and the route stage cannot
stop on a trunk below met3 without stopping every run: it writes the list to route/trunks.txt (and each ECO round to
its own trunks.txt) and goes on. The fix belongs to the floorplan and the tree (a trunk path to the south-east
hubs that avoids the east channel, or room on met3 and met4 there), which this run did not try. The item stays in
signoff/pending as trunk_layers.

.. list-table::
   :header-rows: 1

   * - trial on run 17's tree
     - extra iterations
     - overflow
     - clock_core_east_3_0_5_repeater_net guides
   * - stage settings, trunk rule taken off (as the flow runs)
     - 13
     - 0
     - met1 593 um, met2 821 um, met3 and met4 none
   * - trunk rule kept (0.6 um width and spacing on met3 and met4)
     - over 100, stopped
     - not converged
     - rule dropped by the router
   * - ``-use_cugr``
     - n/a
     - 8,844
     - not read
