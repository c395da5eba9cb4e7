Clock-pin slew, trunk diodes and electrical repair after routing
================================================================

Run 12 left three layout problems that its own figures explained. Clock pins reached 253 ps at tt (2,572 pins),
behind gate copies with 9 to 26 registers and behind leaf drivers that balancing had taken down to clkbuf_2 and
clkbuf_4. clk_core's latest sink came out of routing 0.57 ns later than the placement estimate, because the antenna
repair after detailed routing had rerouted one 2,000 um trunk onto 1,321 um of met1 (3.2 kOhm). And 2,349 pins
broke the 0.75 ns slew limit at ss, on nets that placement had buffered within 10% of their limits and that no
repair saw again once they were routed.

Run 14 starts from the stitched database of runs 12 and 13 and changes the flow from the tree on:

* The tree holds every clock pin to 0.21 ns at ss on the placement estimate (commit 8884f3d). On run 12's routed
  layout, a pin's slew at tt was 0.62 to 0.66 of that estimate. Before balancing, 289 gate copies and clkbuf_16
  groups over the cap were split in two by location and 6 drivers taken up a size; balancing then trims no driver
  past the cap. 0 clock nets were over the cap after balancing.
* Every load of a trunk longer than 600 um gets a diode beside it (150 diodes), so that the trunks keep the wires
  that global routing gives them.
* Clock wires are estimated at 0.30 ohm and 0.155 fF per um, the values that the kit's max-RC extraction gave run
  12's 54 trunks on met3 and met4, instead of the platform's 0.157 ohm and 0.148 to 0.215 fF.
* The repair after the tree works to margins of 40% in slew and capacitance (10% before).
* Both ECO rounds repair slew and capacitance on the extracted wires before timing (commit edebefd), with resized
  drivers kept to their footprint. A trial with the repair in the func round alone and free resizing changed 798
  cells and left the incremental route stuck at 1,642 shorts.

Everything before the tree is the database of runs 12 and 13 (frozen RTL of commit 69ab6fd). The flow scripts are
those of commit edebefd.

.. image:: routed.png

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - cts
     - 372
     - 3,624 cells added by the tree, 836 by repair; clk_core 3.190 ns insertion and 0.605 ns skew at ss on the
       estimate (3.270 and 0.578 in run 12); setup +0.651 ns, hold +0.059 ns
   * - route
     - 2,842
     - global route leaves 2 gcells above the north-east tile-store SRAM 27 tracks over after 100 iterations (run
       12: none), so the stage now leaves up to 10 such gcells to detailed routing (commit 4d5f164); 0 markers
       after detailed routing; 4, 1 and 1 antenna nets after three rounds of repair
   * - eco (func)
     - 1,414
     - 298 slew and 1 capacitance violations found, 246 drivers resized and 36 buffers added, 154 hold buffers;
       436 cells changed, 882 nets rerouted, 0 markers; clk_core +0.406 ns, hold +0.080 ns; 359 pins over the
       slew limit on the fresh extraction
   * - eco_shift
     - 1,121
     - 142 slew violations found, 46 resized and 7 buffers added; shift hold from -0.609 ns to +0.101 ns; 111 cells
       changed, 0 markers; 2 antenna nets left
   * - final
     - 69
     - 102,632 cells, 618,100 um2 with taps, utilization 49.3%

Global routing now reports overflow where run 12 had none. The two gcells straddle the top edge of the SRAM at
the strip's densest corner (three tie cells, four placement buffers, a gate copy and its pad within 15 um), and a
run with the post-tree repair margins back at 10% and one with the routing grid moved by 0.8 um both still left one
or two gcells over. Detailed routing clears them.

Sign-off
--------

The first whole ``signoff run`` on the final database (21.3 minutes) ended SIGNOFF FAIL, 25 passed. Its failures are the
two antenna nets and the record check, whose figures still held run 12's layout (cell area 558,127 um2 against
531,201, 1,184 excepted endpoints against 1,180). With the antenna nets on the pending list, a second whole run
with ``--record`` (21.7 minutes) wrote this layout's figures to runs/signoff.csv and ends:

::

    SIGNOFF OPEN coltsfoot_cmp (not signed off): 25 passed; open: antenna, clocks, electrical; not applicable: lock,
    frozen, rebuilt, levels, faults, record

Its lines for the open checks:

::

    OPEN  clocks       slew/func/tt_025C_1v80: 159.26 ps (at most 150), u_tile_store.writeback_data_q[31]; 25 of
                       8799 pins over
    OPEN  electrical   slew/func/ss_100C_1v60: 159 pins over; worst u_tile_store.bank[0].ram.write_address_q[2]/D
                       3.961 ns (at most 0.75)
                       capacitance/func/ss_100C_1v60: 2 pins over; worst wire20869/X 216.5 fF (at most 81.49)
                       slew/func/tt_025C_1v80: 16 pins over; capacitance/func/tt_025C_1v80: 2 pins over
    FAIL  antenna      2 nets: net19549 on met1 at u_tile_store.bank[3].ram.read_data[27]/D (ratio 608.36, at most
                       400), net19643 on met1 at u_reorder_buffer.pair[1].gate.gate_branch3/GATE (413.99)

======  ======  =========  =========
mode    corner  setup      hold
======  ======  =========  =========
func    ss      +0.509 ns  +0.327 ns
func    tt      +3.110 ns  +0.165 ns
func    ff      +4.124 ns  +0.101 ns
shift   ss      +1.457 ns  +0.327 ns
shift   tt      +3.707 ns  +0.165 ns
shift   ff      +4.710 ns  +0.101 ns
======  ======  =========  =========

Routing, DRC (0), LVS, parasitics, slack, equivalence, gate-level simulation, crossings, power and IR drop pass.
Power on the workload at ss is 135.7 mW (SRAMs 79.3 mW, clock tree 24.7 mW), static IR drop 0.17% (2.78 mV).

The worst electrical pins sit behind buffers that the ECO's repair added: a new net has no extracted wire in the
session that adds it, so the repair sizes its buffer for the pins alone (wire20869, a buf_1, drives 216.5 fF). The
shift round's repair fixes those of the func round, but adds a few of its own.

Own checks
----------

=============  =====  ======  =========  ========  ======
clock          mode   corner  insertion  skew      result
=============  =====  ======  =========  ========  ======
clk_core       func   ss      3.466 ns   0.750 ns  FAIL
clk_core       func   ff      1.241 ns   0.248 ns  pass
rxclk0..3      func   ss      2.293 ns   0.273 ns  pass
clk_fab        func   ss      1.396 ns   0.032 ns  no cap
scan_clk_core  shift  ss      3.472 ns   0.750 ns  FAIL
scan_clk_rx    shift  ss      2.693 ns   0.273 ns  pass
=============  =====  ======  =========  ========  ======

clk_core now meets its insertion cap on the routed layout (3.866 ns in run 12) and its skew has come down from
1.052 ns to 0.750 ns, still over 0.6. The latest sink is u_reorder_buffer.bank[1].ram.write_data_q[5].

Gray buses pass at both corners (worst 0.986 ns delay and 0.351 ns spread at ss). The four-state simulation and the
scan flush (16 chains, 817 shifts) pass. The floorplan checker now finds every wrapper register within 20 um of its
SRAM, but 12 placement buffers in the SRAM channels. Both planted clock and Gray faults are caught.

Idle power still fails:

::

    run                window_ns  dynamic_mw  leakage_mw  cells_mw
    idle            20000 100000     23.0883      0.3392   23.4275
    workload       400000 450000     58.5652      0.3428   58.9079
    idle / workload 39.8% (limit 15%)  FAIL

Of the 23.6 mW that the idle run dissipates at ss, 17.7 mW is in the clock tree and 4.2 mW in flops. A count of
toggles in run 12's idle activity shows why: every ungated leaf toggles, and balancing has put chains of up to
four clkbuf_16 pads in front of many of them, so the padding that equalizes arrivals costs power in every cycle.
Pads sized down ahead of the last one, or a delay cell in place of a chain, would keep the delay for less power.

