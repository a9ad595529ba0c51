Top: first routed run and sign-off on the tile's trial views
============================================================

The whole top flow ran once on timing views and an abstract that were
written from the tile's earlier routed trial (outline 63.88 x 94.23 um),
to prove the clock-tree, routing, ECO, fill, stream and view stages before
the tile's final views exist. The figures are therefore not the sign-off
ones, and paths into the SRAMs rest on its typical-only view.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Other
     - Time
   * - Clock tree, repaired
     - +4.9
     - +22.8
     - +7.4
     - flat spread 34.5 / 41.1 ps (SS / FF)
     - 4 min
   * - Global route, repaired
     - -9.1
     - +22.3
     - +1.8
     - overflow 0
     -
   * - Detailed route, extracted
     - -9.5
     - -8.1
     - -8.5
     - 0 DRC markers, flat spread 79.0 / 60.8 ps
     - 35 min
   * - ECO (95 hold buffers, 194 nets)
     - +2.6
     - +20.5
     - +1.1
     - 0 DRC markers
     - 30 min

Detailed routing took four passes on 8 threads (3,732, 413, 236, 9, 0
markers), 12 minutes for the first. The ECO's router went through the
whole die again, which costs as much as a first pass, so the route stage
now repairs hold at global route with 30 ps of margin, the shift that the
extracted layout showed at SS.

The sign-off run (all but drc, bench, coverage and mutants) gave::

    FAIL  electrical   slew/func/SS: 30 pins over; worst wire2983/Y 2.231 ns (at most 0.32)
    FAIL  slack        hold/shift/SS: -0.35305 ns, u_apb_bus.echo_q_reg/QN to u_apb_core.u_sync_echo.meta_q_reg[0]/D; 47 of 4312 endpoints miss
    FAIL  clocks       slew/func/TT: 77.387 ps (at most 60), dly_valid_reg/CLK; 1 of 1435 pins over
    FAIL  sdc          input_delay/func: scan_in[0] ... set_input_delay lacks -max -fall and -max -rise
    FAIL  ir           drop/VSS: 5.3 % (at most 2.5), 37.1 mV at place2790 (398.844, 21.6)
    FAIL  lvs          shorts: 8 shorts: u_tile0_scan_out_0 to u_tile0_scan_out_1 ...
    FAIL  levels       smd_tile: no run of its own has judged this GDS

Lock, size, design, structure, placement, crossings, grid, parasitics,
corners, equiv, rtl, gatesim, routing, macros, power, exceptions and
constrained passed.

Causes and fixes:

- The eight worst slews drive the trial tile's scan_en pin, which had
  2,413 fF in that view because the trial tile had no scan_en tree. The
  tile's current view has 24.6 fF. The other 22 pins were up to 48 ps over
  at SS after extraction, and the ECO stage now runs repair_design when any
  slew limit is missed.
- In shift mode one tester clock drives both clock pins, and pclk's tree
  arrived about 400 ps before core_clk's, so the APB crossings missed hold.
  The clock-tree stage now delays the pclk tree at its root until its mean
  is within one buffer of core_clk's (23 buffers on the final views, from
  382.6 ps to 8.8 ps apart).
- The SRAM clock pins had been hung on existing leaves, which slowed the
  leaf of dly_valid_reg. Each SRAM now gets its own twin of its neighbour
  leaf's buffer.
- scan_in had only a minimum input delay in the functional constraints. It
  now has the west edge's 320 ps as its maximum.
- The trial tile ties all four scan_out pins to one net inside, so its
  stream shorts them at the top. The tile's stitched layout has four nets.
- VSS dropped 5.3% at the south edge between the SRAMs. Five feed points
  along each landing brought it to 4.33% (30.3 mV), and VDD passed both
  times. The cause is the grid: M8 started with VDD on the SRAMs' centre
  line and VSS 12.5 um above it, so in the top region the VSS straps on M8
  and M9 stopped at y = 35 um, and the south 35 um drew VSS through M7 and
  below. M8 now starts with VSS half a pitch lower, and the VSS M9 straps
  there reach down to 10.2 um (checked on the grid stage alone; the drop
  is not yet measured again).
- levels waits for the tile's own sign-off run.

Not run: drc, bench, coverage and mutants (the latter three run in CI).
