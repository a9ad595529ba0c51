Tile: first synthesis and placement at L = 32
=============================================

The tile was carried through synthesis, floorplan, power grid and placement
on the plan's outline of 62 x 92 um, at TEMPLATE_LEN 32, with ideal clocks at
SS (0.63 V, 100 C), 5% derates early and late and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (flops)
     - 21,958 (1,886)
   * - Placed cells, all / without taps
     - 22,714 / 21,728
   * - Cell area and taps
     - 3,030.0 um2 and 29.5 um2
   * - SLVT share, synthesis / placed
     - 17.7% / 12.8%
   * - Worst setup slack, TNS
     - +47.1 ps, 0

The five worst paths all started at the pin-edge register of ``cfg_phase``
and ran through three buffers, the coefficient table and a 6 x 8 multiplier
into ``u_interp*.prod_q``, 18 to 21 stages. They led to decoding the
coefficient row ahead of the pin-edge register (run tile-03).

The outline was then drawn from placed area, never from synthesized area:
3,059.5 um2 of cells and taps at 58% needs a core of 5,275 um2, which in the
plan's proportions and in whole sites and rows is 59.56 x 88.56 um. A trial
of the same flow at L = 40 (run tile-02) replaced this outline before it was
used for the final choice.

Not run: clock tree, hold, routing, IR drop.
