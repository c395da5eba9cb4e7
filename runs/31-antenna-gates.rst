Run 31: the RTL frozen at ab509cf, with the antenna diode's true gate area
==========================================================================

Run 30's layout passed the sign-off's antenna check, but the GDS did not meet the technology LEF's antenna rules. The
own GDS check (``make check-antenna``, scripts/layout_checks/check_antenna_gds.py), run on the final GDS of b466d75
(run 30's flow, rebuilt from an empty build folder with run 30's 106,088 cells), found 95 nets over, all on met3 and
met4, all with antenna diodes on them:

::

    layer    ratio    limit  gate_um2  diff_um2  net (gates)
    met3       8019     3122    0.1440    1.3041  net21164 (u_tile_store.bank[1].ram.write_enable_q$_DFF_PN0_)
    met3       9564     4513    0.1590    4.7817  net21207 (u_reorder_buffer.bank[3].ram.write_data_q[18]$_DFF_P_)
    met3       6432     3122    0.1566    1.3041  net21681 (g_lane[3].u_elastic_buffer.read_pointer_sync.stage1[2]$_DFF_PN0_)
    met4       7877     5149    0.1566    6.3721  scan_in_buffer_3_out (u_swap_sequencer.merge_peer[1]$_DFFE_PN0P_)
    FAIL antenna: 95 nets over on the GDS (95 layer checks)

The cause is the kit's cell LEF. It gives the DIODE pin of sky130_fd_sc_hd__diode_2 an ANTENNAGATEAREA of 0.4347, and
OpenROAD's check_antennas and repair_antennas add that to the net's gate area. Every diode then raised the gate
area as well as the diffusion, so a net with three diodes on a 0.144 um2 flop input passed at a third of its true
ratio. With the flow's copy of the cell LEF (below), check_antennas on the same DEF finds 97 nets; with the kit's,
the sign-off found none. The SRAM LEF copy already gave each SRAM input 0.06 um2.

The flow now writes a run-time copy of the cell LEF without the gate area on antenna cells (and 0.06 um2 on any
input pin without one, of which the kit has none) and uses it at every stage (367bd26). The route stage follows its
two diode rounds with up to two rounds of antenna buffers. The first ECO stage then stopped in its third antenna
round: legalizing one antenna buffer left a diode of the earlier rounds abutting a fixed conb_1. Cells in a tie
cell's padding are now freed and their nets routed again in the antenna-buffer rounds too (4d12890). Make ran the
stages from route on run 30's placement and clock tree, in a clone of 4d12890, at eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - route
     - 1,400
   * - eco
     - 1,086
   * - eco_shift
     - 1,319
   * - eco_electrical
     - 2,925
   * - eco_npc
     - 228
   * - final
     - 89

===============================================  ==================  ==================
figure                                           b466d75 (run 30)    run 31
===============================================  ==================  ==================
diodes from global routing's repair              5,425               9,353
diodes after detailed routing (route stage)      161                 426
antenna buffers (ECO stages)                     0                   7
diode cells on the final layout                  6,065               10,653
cells                                            106,088             110,705
utilization                                      49.6%               49.8%
clk_core setup after eco_electrical (ns)         +0.510              +0.471
hold after eco_electrical (ns)                   +0.079              +0.058
nets over on the GDS (make check-antenna)        95                  0
===============================================  ==================  ==================

The last electrical stage found 572 pins over the slew limit after the new diodes, against none at the end; it
put in 107, 20, 7, 2 and 2 buffers and took up a size two clock drivers. Two diodes moved out of a tie cell's
padding in the ECO stages (ANTENNA_10175 and ANTENNA_10308), and four nets got antenna buffers (net23105,
net23356 and two of the electrical stage's nets). The npc stage moved one cell.

On run 31's final GDS the own check passes (runs of 11 to 13 min at six to eight threads)::

    antenna met1: 24 candidate nets, 0 over
    antenna met2: 113 candidate nets, 0 over
    antenna met3: 771 candidate nets, 0 over
    antenna met4: 257 candidate nets, 0 over
    PASS antenna: 0 nets over on the GDS (0 layer checks)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit d5e644a, which holds this layout's views, with the idle-power
check left out of the own checks, gave SIGNOFF PASS (build/signoff/full.log, 1,508 s for DRC, the longest check):

::

    PASS  antenna      1 of 1 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        48 of 48 items passed, 231 s
    PASS  clocks       31 of 31 items passed, 418 s
    PASS  lvs          10 of 10 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  faults       8 of 8 items passed, 26 s
    figures: ... power_mw=137.2 period_ns=12.345 setup_slack_ns=0.53456 hold_slack_ns=0.05737 ...
    SIGNOFF PASS coltsfoot_cmp: 31 passed; not applicable: frozen, levels, record

The own checks on the same layout: the antenna check, its fault, the four-state simulation, the scan flush, the
Gray buses (worst 0.986 ns delay, 0.259 ns spread at ss) and the SRAM pins (0 of 400 over, worst 0.075 ns at ss)
pass. clk_core misses both its insertion and now its skew at ss (3.732 ns against 3.5 and 0.633 ns against 0.6,
against 3.696 and 0.563 ns in run 30), the floorplan check finds three cells in the SRAM channels (place20298,
u_tile_store.north_data[40] and input165), and the clock-path slew is over (below). ``make views`` stopped on the
missing idle-power report, so make signoff exited 2 although the sign-off itself passed.

Clock-path slew
---------------

The clk_core trunks are still over the 0.30 ns clock-path limit, in both modes at ss and tt
(``make check-clock-slew``):

=====  ======  ======  =========  ==========  ============================
mode   corner  pins    over       worst (ns)  worst pin
=====  ======  ======  =========  ==========  ============================
func   ss      18,901  409        0.614       clock_core_east_1_1_feed1/A
func   tt      18,901  64         0.401       clock_core_east_1_1_feed1/A
func   ff      18,901  0          0.283       clock_core_east_1_1_feed1/A
shift  ss      18,902  409        0.614       clock_core_east_1_1_feed1/A
shift  tt      18,902  64         0.401       clock_core_east_1_1_feed1/A
shift  ff      18,902  0          0.283       clock_core_east_1_1_feed1/A
=====  ======  ======  =========  ==========  ============================

Run 30 had 431 and 64 pins over, worst 0.590 and 0.387 ns.

The worst pins are the inputs of the two feed buffers that clock_core_east_1_1 drives. Its net,
clock_core_east_1_1_net, has 825.1 um of wire on met1 and met2 after the last electrical stage (eco_electrical
trunks.txt), one of 22 trunk nets with wire below met3. The check counts every pin
of the clock networks, antenna diodes included. The tree is not built to this limit, and no repair of it was tried
in this run.

What was not checked
--------------------

The idle-power check was left out of this run's ``make signoff`` (its gate-netlist build did not finish in 2 h 40 min
in run 30), so ``make views`` could not copy its report. The own antenna check judges the drawn GDS against the
technology LEF's ratios and does not model the kit's own antenna deck.
