Tile: placement at L = 40 on the redrawn outline
================================================

The outline is drawn from the 3,397 um2 of cells and taps of run tile-02 at
58% utilization, in the plan's proportions: a core of 62.80 x 93.15 um and a
die of 63.88 x 94.23 um. The coefficient row is decoded ahead of the
pin-edge register, and each preamble sum is one expression.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile-02 trial)
     - After
   * - Synthesized cells (flops)
     - 24,193 (2,042)
     - 24,613 (2,055)
   * - Placed cells, all / without taps
     - 25,239 / 24,229
     - 25,272 / 24,235
   * - Utilization
     - 61.5% of 62 x 92
     - 59.0% of the redrawn core
   * - SLVT share, placed
     - 9.9%
     - 9.1%
   * - Worst setup slack, TNS
     - +16.1 ps, 0
     - +47.5 ps, 0
   * - Slice registers on their slots
     -
     - 1,537 of 1,537

The worst path now runs from an interpolator output into the second
half-window's mean sum of reader B::

    Startpoint: u_interp7.y_q_reg[1]
    Endpoint: u_presum_b.sum_m2_q_reg[19]
        800.13   data arrival time
        847.64   data required time
         47.51   slack (MET)

The floorplan check passed on this database: utilization 59.0% against
58% +/- 2, no pin off the channel edge, no wire above M6, every slice
register on its slot. Not run: clock tree, hold, routing, IR drop, and the
scan chains, which are not stitched yet.
