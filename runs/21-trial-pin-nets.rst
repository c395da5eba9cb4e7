Trial: SRAM pin nets held during repairs, and held strip cells split
======================================================================

Run 21 is a trial of two flow changes against run 19's misses in SRAM pins and electrical. It ran from the scan
stage to the final database on branch trial-pin-nets (commits f0aaa63 and f994f39, on top of commit a8ab486), in a
build folder that took run 19's synthesis and views. It is not on main and was not signed off; only the checks
below were run on it.

The changes
-----------

- The nets from the SRAM pin drivers to the SRAM address, data and mask pins (452 nets) are dont_touch from
  stitching on while a repair runs, and released around each antenna repair, which must connect diodes. In run 19
  repair buffers sat between some pin drivers and their pins.
- A strip cell that a repair took up a size but that does not fit in place goes back to its size as before, and
  its loads other than SRAM pins and pin drivers move behind a buf_8 (split_strip_N) placed beside it. In run 19, 36
  of 39 such cells went back and left their nets over (the worst a strip register's scan net at 2.257 ns, 155 fF).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - run 19
     - run 21
   * - strip cells split off (stitch, cts, eco)
     - none
     - 26, 42, 2
   * - setup after the func ECO (clk_core), hold
     - +0.418 ns, +0.080 ns
     - +0.414 ns, +0.074 ns
   * - sign-off electrical, func and shift at ss
     - 186 pins, worst 2.257 ns, 1 over capacitance
     - 200 pins, worst 1.277 ns at ANTENNA_889/DIODE, none over capacitance
   * - SRAM pins over 0.10 ns, ss / ff
     - 21 / 10, worst 0.544 ns
     - 19 / 7, worst 0.896 ns
   * - clk_core insertion / skew
     - 3.669 / 0.524 ns
     - 3.900 / 0.803 ns (missed)

The stage figures came from the stage logs, the electrical row from ``signoff run --only electrical`` on the final
database, the SRAM pins and clocks from ``make check-sram-pins`` and ``make check-clocks``.

What it decided
---------------

- Splitting the held strip cells cures the worst strip nets (no capacitance violation, worst pin 1.277 ns against
  2.257 ns), but the count of pins over stays near 200: they are antenna diodes on nets whose slew is near the
  limit, which neither change touches.
- Holding the pin nets does not cure the SRAM pins. The worst, u_tile_store.bank[2].ram.macro/din0[1], has no
  buffer between its buf_8 driver and the pin 40 um away, and yet 215.6 fF of wire (0.547 ns at the driver, 0.896 ns
  at the pin): the router reaches the met4 pin at the SRAM's edge by a long detour. The pin nets need a route that
  ends short at the pin edge, not only a driver.
- The clock moved: clk_core's latest sink at ss became tile-store bank 2's read registers, behind gate_branch28 and
  its three balancing pads (clkbuf_4, clkbuf_4, clkbuf_2), at 3.900 ns, where the tree estimate after the clock stage
  was the same as run 19's (3.441 ns, 0.643 ns). The cause was not found.

Neither change is on main: the release flow stays that of run 19.
