SRAM pin edges cleared: global routing without overflow, and a trunk rerouted onto met1
======================================================================================

Run 14's tree left two gcells of the register strip above the north-east tile-store SRAM over capacity after 100
iterations of global routing. The first cell rows there held, besides the wrapper registers and the drivers of the
SRAM pins, a buf_16 from the repair after the tree, a trunk feed's diode and a gate copy's pad. Run 16 clears the
SRAMs' pin edges at the end of the tree stage (commit 7649e30): every cell in a band of 8 um beside a pin edge that
is not a register, a tie, a tap or a driver of an SRAM pin moves just out of the band, and detailed placement
legalizes with a hard blockage over the bands while the cells that belong there stay fixed. The route stage fails
again on any gcell over capacity.

Tried first on run 14's tree database in scratch sessions with the route stage's settings, global routing ended
with no gcell over capacity after 21 extra iterations (56 s), and the same database without the clearing with 2
gcells over after all 100 (5 min 21 s).

Everything before the tree is the database of runs 12 to 15 (frozen RTL of commit 69ab6fd).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - cts
     - 367
     - as in run 14 (3,624 cells added by the tree, 836 by repair), then 83 cells moved out of the pin-edge bands
       and 363 held; clk_core 3.219 ns and 0.613 ns at ss on the estimate; setup +0.632 ns, hold +0.062 ns
   * - route
     - 2,842
     - global route with no gcell over capacity after 21 extra iterations; 0 markers after detailed routing; 5, 1
       and 0 antenna nets after three rounds of repair

Global routing now passes, but the rounds of antenna repair after detailed routing rerouted two trunks off their
layers: clock_core_east_3_0_5 (about 2.4 mm from the band centre to two far hubs, with a diode at each) came out
with 1,550 um of met1 and 794 um of met2, and clock_core_east_3_1_12 with 441 um of met1. Run 14's routed trunks
had none on met1. The ECO rounds then rerouted a third, clock_core_east_2_1_3, onto 1,376 um of met1: its far feed
saw 1.68 ns of slew at ss, and the 740 sinks behind it came out 0.5 to 0.7 ns after the rest of clk_core.

Two ECO variants ran on this routed database side by side:

* Without the new clock step (``ECO_CLOCK_REPAIR=0``, commit 6fcec19 otherwise): eco 1,460 s, eco_shift 1,048 s,
  final 74 s, 102,488 cells, utilization 49.3%. Setup +0.596 ns and hold +0.323 ns at ss in func mode, hold
  +0.098 ns at ff. The whole ``signoff run`` ends SIGNOFF FAIL: besides the open
  clock-pin slew (158.66 ps at tt on 32 pins) and electrical (115 pins at ss, down from 147, but the worst now
  1.68 ns at the rerouted trunk's far feed), clk_core's port-register skew is 0.859 ns against 0.5 (16 of 359 port
  registers, behind the rerouted trunk), which is not on the pending list.
* With the clock step: the func round took 50 clock drivers up a size, padded 21 early leaf nets and split 15 leaf
  drivers; the shift round, on its fresh extraction, found the latest sink at 3.966 ns behind the rerouted trunk
  and padded 898 of 909 leaf nets to follow it. That variant was dropped without sign-off, and the clock step now
  pads no leaf when more than a tenth of a clock's leaves are early, since the late sinks are then the fault.

The long trunks are the cause: at 2 mm and more on met3, a diode at each load does not hold the antenna ratio, and
the repair's reroute has no reason to keep the trunk's layers. Run 17 breaks every trunk load farther than 1.5 mm
from its driver with a repeater halfway.

The own checks were not run on this variant: a ``make own-checks`` without ``ECO_CLOCK_REPAIR=0`` started the ECO
rounds again under the other setting, and was stopped.
