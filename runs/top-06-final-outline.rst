Top: run on the tile's production layout (66.58 um wide)
========================================================

The tile grew to 66.582 x 94.230 um. The top was rebuilt from synthesis on
views written from the tile's production routed database (one corner a
session, extracted parasitics, no driving cell); the tile's own final views
were not yet written. The floorplan follows the new outline without change
to its scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Placement
     - 11,809 cells, setup +46.6 ps with ideal clocks
     - 1 m 47 s
   * - Scan
     - chains of 355, 356, 355, 356 top flops and 8 tile hops
     - 30 s
   * - Clock tree, repaired
     - 14,103 cells; setup SS +7.8 ps, hold SS +25.0 ps, FF +7.9 ps;
       flat spread 59.1 ps SS, 62.5 ps FF; pclk 81 to 102 ps SS
     - 2 m 15 s
   * - Global route, repaired at 30 ps hold margin
     - overflow 0 (M2 11.3%, M4 10.0%, M6 10.2%); setup SS +15.8 ps, hold
       SS +48.6 ps, FF +23.9 ps; 1,000 hold buffers for 1,639 endpoints
     - 21 min
   * - Detailed route
     - 3,994 markers after the first pass, 467 after the second; stopped
     - 35 min to the stop

The 30 ps hold margin at global route doubled the hold buffers of this stage.
It was chosen to spare the ECO's full router pass; whether the extracted
layout then needs no ECO is not yet known. The run was stopped in the
third pass of detailed routing, because the constraints, the power grid,
the clock-tree and the ECO scripts changed after it started (pclk balance,
SRAM clock buffers, the scan_in input budget, VSS on M8 at the south edge,
repair_design in the ECO). The top must be rebuilt from the floorplan on
the tile's final views.
