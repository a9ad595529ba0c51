Tile: placement at L = 40 on the redrawn outline
================================================

The outline is drawn from the 3,397 um2 of cells and taps of run tile-02 at
58% utilization, in the plan's proportions: a core of 62.80 x 93.15 um and a
die of 63.88 x 94.23 um. The coefficient row is decoded ahead of the
pin-edge register, and each preamble sum is one expression. The figures come
from ``make test`` in a clean clone of commit df2c3ad, and a second clean
clone gave the same netlist and placement.

.. image:: img/tile_placed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile-02 trial)
     - After
   * - Synthesized cells (flops)
     - 24,193 (2,042)
     - 25,000 (2,055)
   * - Placed cells, all / without taps
     - 25,239 / 24,229
     - 25,810 / 24,773
   * - Cell area
     - 3,367.7 um2
     - 3,465.9 um2
   * - Utilization
     - 61.5% of 62 x 92
     - 59.8% of the redrawn core
   * - SLVT share, synthesis / placed
     - 15.1% / 9.9%
     - 12.5% / 8.0%
   * - Worst setup slack, TNS
     - +16.1 ps, 0
     - +33.9 ps, 0

The worst path runs from a registered coefficient into an interpolator
product::

    Startpoint: coef_q_reg[12]
    Endpoint: u_interp5.prod_q_reg[23]
         33.90   slack (MET)

The floorplan check passed on this database: utilization 59.8% against
58% +/- 2, no pin off the channel edge, no wire above M6, every slice register
on its slot, four scan inputs and outputs and every flop a scan flop. The
utilization is near the top of its band, so the outline is redrawn if a later
run leaves it.

A run of the same scripts in the working tree, on RTL a few edits earlier,
gave 25,272 cells and +47.5 ps. Synthesis is repeatable for one RTL, and the
difference comes from the RTL.

Not run: clock tree, hold, routing, IR drop, and the scan chains, which are
not stitched yet.
