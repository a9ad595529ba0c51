Top: first placement on the L-shaped die
========================================

The top was synthesized with the tile and the SRAMs as black boxes, floorplanned
on a polygon die, given its power grid and bump landings, and placed with the
tiles' L = 40 views, with ideal clocks at SS, 5% derates and 25 ps of setup
uncertainty. The figures come from ``make test`` in a clean clone of commit
df2c3ad.

.. image:: img/top_placed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, bounding box
     - 506.7 x 202.8 um (2.499:1)
   * - Notch
     - 202.6 x 101.5 um (40.0% of the width, 50.1% of the height)
   * - Column channels, spine channel
     - 8.26 um, 9.99 um
   * - Synthesized cells of the top's own (flops)
     - 8,303 (1,434)
   * - Placed cells, all / own without taps
     - 12,295 / 9,085
   * - SLVT share, synthesis / placed
     - 18.7% / 12.8%
   * - Worst setup slack, TNS
     - +55.2 ps, 0
   * - Placer's final weighted routing congestion
     - 1.05 (target not reached)

The placer first spread the second-level argmax nodes toward the top region,
and the compare from a column pair to its node missed by 36 ps. The flow now
holds each pair's registers at its column's centre in the spine channel and
the two second-level nodes midway to the top region, and the same path closes
with margin. The worst path now runs from the final argmax node into the
seed engine::

    Startpoint: u_argmax.u_final.data_q_reg[12]
    Endpoint: u_seed.dc_b_q_reg[5]
        804.60   data arrival time
        859.76   data required time
         55.15   slack (MET)

An earlier run of the same scripts gave -5.0 ps, and one in the working tree
+65.1 ps, so the margin moves by tens of picoseconds from run to run and is
watched.

The floorplan check passed: bounding box and notch, nothing in the notch,
eight tiles with the upper row mirrored, channels of at most 10 um, the SRAMs'
pin edges facing each other, 304 pins on their edges, signals up to M7 and the
supply mesh on M8 and M9. The early sign-off run passed its constraint checks
in both modes. The routing congestion of 1.05 is not yet located; the spine
channel is the likely place and is judged at global routing. The top region is
sparse (5.5% of the area beside the SRAMs), because the tile array sets the die.

Not run: clock tree, hold repair (an earlier run had 64 endpoints at -6.65 ps),
routing, IR drop, scan stitching.
