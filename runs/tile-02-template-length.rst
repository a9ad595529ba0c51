Tile: choice of the template length
===================================

TEMPLATE_LEN may lie between 24 and 40, and is set once to bring the placed
tile nearest its planned 26,000 cells. The tile flow was run at L = 40 on the
L = 32 outline of 62 x 92 um, with everything else unchanged. Both rows of
the table come from the flow as it stood at that time, a few script changes
before the figures of run tile-01.

.. list-table::
   :header-rows: 1

   * - L
     - Synthesized cells
     - Placed cells (without taps)
     - Cell area
     - Utilization
     - Worst setup slack
   * - 32
     - 22,117
     - 22,838 (21,828)
     - 3,030.0 um2
     - 55.4%
     - +37.5 ps
   * - 40
     - 24,193
     - 25,239 (24,229)
     - 3,367.7 um2
     - 61.5%
     - +16.1 ps

Each symbol adds about 300 placed cells, so the plan's 26,000 lies beyond the
allowed range, and L = 40 is the allowed value nearest it. The choice moves no
throughput. It adds one template register (TEMPLATE_2) and 16 wires a tile to
the spine channel. The outline was redrawn for L = 40 from the 3,397 um2 of
cells and taps of this run (run tile-03).

The engine then holds eight tiles of about 25,800 placed cells and a top of
about 12,300, about 219,000 in all against the planned 225,000 (runs tile-03
and top-01). The top's own
logic came out smaller than its planned 17,000 cells, and no logic was added
to make up the difference.
