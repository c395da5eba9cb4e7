ECO buffers of buf_4 and up: antennas clean, electrical down to the scan enables
================================================================================

Run 14's worst electrical pins sat behind buffers that the ECO's repair had added as buf_1. The repair sizes a
new buffer in the session that adds it, when its net has no extracted wire, so it sees only the pins. Run 15 keeps
buffers below buf_4 out of that repair (commit 7f9d26f) and reruns both ECO rounds and the final stage on run 14's
routed database. Everything up to routing is run 14's.

.. image:: routed.png

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - eco (func)
     - 1,385
     - as in run 14 (298 slew and 1 capacitance violations found, 36 buffers, 154 hold buffers, 436 cells changed);
       294 pins over on the fresh extraction, worst 1.22 ns (run 14: 359, 4.73 ns); 0 antenna nets, 0 markers
   * - eco_shift
     - 1,102
     - 132 slew violations found, 33 resized and 6 buffers added; shift hold from -0.609 ns to +0.100 ns; 100 cells
       changed, 0 antenna nets, 0 markers
   * - final
     - 69
     - 102,603 cells, 618,049 um2 with taps, utilization 49.3%

Sign-off
--------

The whole ``signoff run --record`` (21 minutes) on the final database ends:

::

    SIGNOFF OPEN coltsfoot_cmp (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record
    OPEN  electrical   slew/func/ss_100C_1v60: 147 pins over; worst u_reorder_buffer.bank[1].ram.write_data_q[30]/SCE
                       0.9262 ns (at most 0.75); the same in shift mode; tt, ff and capacitance pass
    OPEN  clocks       slew/func/tt_025C_1v80: 159.78 ps (at most 150), u_tile_store.writeback_data_q[28]/CLK; 25 of
                       8799 pins over

Antennas now pass, and the electrical misses are down to 147 pins at ss, all within 0.18 ns of the limit. Among
them are the scan-enable inputs of 40 flops: both ECO rounds hold scan_en by case analysis, so their repair never
sees its buffer tree, where placement and the tree stage free it. The rest are antenna diodes and cell inputs on
nets that the repairs left just over the limit, and the far ends of two long clock trunks (clock_core_east_3_1_4
and clock_core_west_3_1), which no repair touches.

======  ======  =========  =========
mode    corner  setup      hold
======  ======  =========  =========
func    ss      +0.510 ns  +0.327 ns
func    tt      +3.110 ns  +0.165 ns
func    ff      +4.125 ns  +0.100 ns
shift   ss      +1.457 ns  +0.327 ns
shift   tt      +3.707 ns  +0.165 ns
shift   ff      +4.710 ns  +0.100 ns
======  ======  =========  =========

Routing, DRC (0), LVS, antennas, parasitics, slack, equivalence, gate-level simulation, crossings, power and IR
drop pass. Power on the workload at ss is 135.7 mW (SRAMs 79.3 mW, clock tree 24.7 mW), static IR drop 0.17%
(2.77 mV). Coverage is 97.2% of lines and 96.5% of branches, mutants 30 of 30 and 19 of 20.

Own checks
----------

=============  =====  ======  =========  ========  ======
clock          mode   corner  insertion  skew      result
=============  =====  ======  =========  ========  ======
clk_core       func   ss      3.477 ns   0.761 ns  FAIL
clk_core       func   ff      1.245 ns   0.252 ns  pass
rxclk0..3      func   ss      2.293 ns   0.273 ns  pass
clk_fab        func   ss      1.396 ns   0.032 ns  no cap
scan_clk_core  shift  ss      3.483 ns   0.761 ns  FAIL
scan_clk_rx    shift  ss      2.693 ns   0.273 ns  pass
=============  =====  ======  =========  ========  ======

Gray buses pass at both corners (worst 0.986 ns delay and 0.340 ns spread at ss). The four-state simulation and the
scan flush (16 chains, 817 shifts) pass, and both planted clock and Gray faults are caught. The floorplan checker
finds every wrapper register within 20 um of its SRAM and 11 placement buffers in the SRAM channels.

Idle power is unchanged from run 14:

::

    run                window_ns  dynamic_mw  leakage_mw  cells_mw
    idle            20000 100000     23.0678      0.3393   23.4071
    workload       400000 450000     58.5412      0.3428   58.8840
    idle / workload 39.8% (limit 15%)  FAIL

17.7 mW of the idle run's 23.6 mW is the clock tree (run 14 gives the cause).
