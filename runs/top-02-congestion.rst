Top: where the placer's routing congestion comes from
=====================================================

The top's routability-driven placement ended its inflation rounds at a
weighted routing congestion of 1.05 to 1.17 and never reached its target. In
the run with port buffers it went through nine rounds in 15 minutes with no
change::

    [INFO GPL-0042] Number of overflowed tiles: 84758 (26.86%)
    [INFO GPL-0046] Average top 5.0% routing congestion: 1.0285
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1089
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The placed database was then routed globally on M2 to M7 with the flow's
layer adjustment, and both heat maps were dumped and drawn.

.. image:: img/top_congestion_rudy.png

.. image:: img/top_congestion_grt.png

The placer's estimate (first picture) counts every bin over a tile and over
the notch as full, because the tiles' obstructions cover M2 to M6 and the
notch has no rows. These bins are 73% of the die's bounding box and read
exactly 100%, so the average of the worst 0.5% to 5% of bins cannot fall
below 1.0 however the cells move. What lies above 1.0 is a strip at the east
end of the spine channel, over the pin edges of tiles 4 and 6 (x 200 to
290 um, y 80 to 100 um), which peaks at 135%.

The global router on the same placement (second picture) finds no overflow.
The spine channel is the busiest region, at a median of 78% and a 90th
percentile of 86% of its capacity, and the top region has a median of 40%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage after global route
   * - M2
     - 9.8%
   * - M3
     - 4.1%
   * - M4
     - 9.1%
   * - M5
     - 1.7%
   * - M6
     - 7.9%
   * - M7
     - 0.0%
   * - Overflow
     - 0

Placement at the top is now timing driven only, and the global router judges
congestion. The placement takes 3 m 47 s in place of 4 minutes or more, and
its worst setup slack with ideal clocks is +63.7 ps (was +65.1 ps in the
working tree). The spine channel at 86% is the place to watch when the tile
outline or the feeder changes.
