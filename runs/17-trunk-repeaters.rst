Trunk repeaters, and the clock mended on the extracted layout
=============================================================

Run 16 routed globally without overflow but lost two trunks to met1. Run 17 keeps its pin-edge clearing and adds
to the tree a clkbuf_16 halfway along each trunk path to loads farther than 1.5 mm from their driver (commit
27291ec, 32 repeaters). Its ECO rounds run the new clock step with its limit on padding (commit 6fcec19), besides the
freed scan enable and the sizing of drivers still over.

Everything before the tree is the database of runs 12 to 16 (frozen RTL of commit 69ab6fd). The flow scripts are
those of commit 27291ec.

.. image:: routed.png

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - cts
     - 500
     - 32 trunk repeaters, 182 trunk diodes; 4,197 cells added by the tree (3,624 in run 14), 838 by repair; 80
       cells moved out of the pin-edge bands, 364 held; clk_core 3.404 ns and 0.636 ns at ss on the estimate
       (3.219 ns and 0.613 ns in run 16); setup +0.724 ns, hold +0.052 ns
   * - route
     - 2,978
     - global route with no gcell over capacity after 14 extra iterations; 0 markers; 3, 3 and 0 antenna nets
       after three rounds of repair; setup +0.251 ns on global-route parasitics
   * - eco (func)
     - 1,474
     - clock step on the extraction: latest clk_core sink 3.666 ns and earliest 3.052 ns at ss, 54 clock drivers
       taken up a size, 54 early leaf nets padded, 19 leaf drivers split; then 302 slew and 2 capacitance
       violations found, 252 drivers resized and 35 buffers added, 4 drivers of nets still over taken up a size,
       222 hold buffers; 656 cells changed, 1,344 nets rerouted, 0 markers; clk_core +0.538 ns, hold +0.086 ns
   * - eco_shift
     - 1,294
     - clock step: 8 drivers up a size, 5 leaf nets padded, 4 leaf drivers split; 132 slew violations found, 43
       resized and 8 buffers added, 6 drivers up a size; shift hold from -0.761 ns to +0.100 ns; 113 cells
       changed, 0 markers; 85 pins over the slew limit on the fresh extraction (314 after the func round)
   * - final
     - 69
     - 102,830 cells, 633,900 um2 with taps, utilization 49.6%

Global routing again ends with no gcell over capacity. Some trunk segments still run on met1 and met2: the
repeater net of clock_core_east_3_0_5, which runs down the east channel beside reorder bank 3 to two hubs at the
south-east corner, has 505 um of met1 and 794 um of met2, and clock_core_east_3_1_7 has 813 um of met1, both
already after the first detailed route, before any antenna repair. The global router keeps neither to the clock
layers (met3 and met4) that the stage sets.

Sign-off
--------

The whole ``signoff run`` on the final database first ended SIGNOFF FAIL with antenna and clocks failed: the
clock-pin slew row of the pending list had nothing left to hold (136.4 ps worst against 150 ps), and one net broke
the antenna rule, north_data[0] on met2 at place15441/A (ratio 956.57 against 400), which the shift-mode ECO round
had left after its two rounds of repair. With the pending list brought up to date (the slew row gone, the antenna
net added), the ``signoff run --record`` that renewed runs/signoff.csv ends:

::

    SIGNOFF OPEN coltsfoot_cmp (not signed off): 26 passed; open: antenna, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

======  ======  =========  =========
mode    corner  setup      hold
======  ======  =========  =========
func    ss      +0.537 ns  +0.358 ns
func    tt      +3.089 ns  +0.191 ns
func    ff      +4.100 ns  +0.100 ns
shift   ss      +1.565 ns  +0.358 ns
shift   tt      +3.769 ns  +0.185 ns
shift   ff      +4.725 ns  +0.100 ns
======  ======  =========  =========

Clocks pass: clock-pin slew 136.4 ps at tt, port-register skew 0.402 ns. Electrical is down to 87 pins over at ss
(147 in run 15), 62 of them antenna diodes on nets into the SRAMs; the worst, 1.24 ns, is the D input of
u_tile_store.bank[3].ram.write_data_q[8] and the diodes on its net. Routing, DRC (0), LVS, parasitics, slack,
equivalence, gate-level simulation, crossings, power and IR drop pass. Power on the workload at ss is 140.3 mW
(SRAMs 79.3 mW, clock tree 29.3 mW against 24.7 mW in run 15), static IR drop 0.17% (2.66 mV).

Own checks
----------

=============  =====  ======  =========  ========  ======
clock          mode   corner  insertion  skew      result
=============  =====  ======  =========  ========  ======
clk_core       func   ss      3.775 ns   0.608 ns  FAIL
clk_core       func   ff      1.361 ns   0.217 ns  pass
rxclk0..3      func   ss      2.298 ns   0.357 ns  pass
clk_fab        func   ss      1.411 ns   0.031 ns  no cap
scan_clk_core  shift  ss      3.779 ns   0.608 ns  FAIL
scan_clk_rx    shift  ss      2.698 ns   0.357 ns  pass
=============  =====  ======  =========  ========  ======

The repeaters moved the whole clk_core tree about 0.2 ns later: the placement estimate gave 3.404 ns, the routed
layout before the ECO 3.666 ns. The ECO's clock step brought the earliest sinks up (54 leaf nets padded in the func
round, 5 in the shift round), which took the skew from 0.761 ns in run 15 to 0.608 ns, but it cannot take the
latest sink earlier.

Gray buses pass at both corners (worst 1.029 ns delay and 0.236 ns spread at ss). The four-state simulation and the
scan flush (16 chains, 817 shifts) pass, and the planted clock and Gray faults are caught.

Idle power rises a little with the repeaters and pads:

::

    run                window_ns  dynamic_mw  leakage_mw  cells_mw
    idle            20000 100000     25.5949      0.3515   25.9464
    workload       400000 450000     63.2946      0.3551   63.6497
    idle / workload 40.8% (limit 15%)  FAIL

The floorplan checker fails on two rules. Two wrapper registers of tile-store bank 3 lie 36.3 and 22.7 um from
their SRAM against 20 um: write_data_q[17] was moved 10.9 um by the legalization after the route stage's antenna
repair, and write_data_q[11] 27.2 um when the func-mode ECO round took it from sdfxtp_1 to sdfxtp_2. These two and two
placement buffers are the cells in the channel above that SRAM. Run 15 had 11 placement buffers in the channels,
2 by the checker's present rule.

The clock-path transition limit of 0.30 ns (specification, Clock insertion) was set after this run, and its check
(``make check-clock-slew``) was first run on this layout. It fails in both modes at every corner:

::

    mode  corner   pins   limit   worst   over  result worst pin
    func  ss      17487   0.300   0.851    402  FAIL   clock_core_east_1_0_feed0/A
    func  tt      17487   0.300   0.555     59  FAIL   clock_core_east_1_0_feed0/A
    func  ff      17487   0.300   0.392     17  FAIL   clock_core_east_1_0_feed0/A
    shift ss      17488   0.300   0.851    402  FAIL   clock_core_east_1_0_feed0/A
    shift tt      17488   0.300   0.555     59  FAIL   clock_core_east_1_0_feed0/A
    shift ff      17488   0.300   0.392     17  FAIL   clock_core_east_1_0_feed0/A

Every pin over is a clk_core trunk or branch buffer pin, a lane root buffer pin or an antenna diode beside one. The
far feeds of clock_core_east_1_0 are the worst, as in the electrical check. Register, gate and macro clock pins
reach 0.215 ns at ss (the tree script holds them to 0.21 ns on its placement estimate), and the root muxes
0.187 ns.
