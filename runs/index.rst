Runs
====

Each row is a run that decided something. Slack is setup at SS (0.63 V,
100 C) with 5% derates and 25 ps of uncertainty, with ideal clocks before the
clock tree. Hold, overflow and DRC are empty until the stage that measures
them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - tile-01
     - before 4a37339, flow uncommitted
     - tile, L = 32
     - detailed placement
     - +47.1
     - 0
     -
     -
     -
     - 3,030
     - 22,714
   * - tile-02
     - before 4a37339, flow uncommitted
     - tile, L = 40 trial
     - detailed placement
     - +16.1
     - 0
     -
     -
     -
     - 3,368
     - 25,239
   * - tile-03
     - df2c3ad, clean clone
     - tile, L = 40
     - detailed placement
     - +33.9
     - 0
     -
     -
     -
     - 3,466
     - 25,810
   * - top-01
     - df2c3ad, clean clone
     - top
     - detailed placement
     - +55.2
     - 0
     -
     -
     -
     - 1,255 (own)
     - 12,295
   * - tile-04
     - 3f95354 scripts, RTL not landed
     - tile, L = 40
     - detailed route, extracted
     - -30.0
     - -82.9
     - +4.9 (FF)
     - 0
     - 0
     -
     - 26,408

Records: tile-01-first-placement, tile-02-template-length,
tile-03-l40-placement, top-01-first-placement, tile-04-route-trial.
