Tile: scan, port buffers and the pin-edge load enable
=====================================================

The tile flow gained scan stitching at placement (four chains of 514 and
515 flops), a buffer at every port but ``core_clk`` and ``scan_en``, and a
tree of buffers no larger than BUFx5 on ``scan_en``. These runs used the RTL
of commit 4f4da17, in which the 162 pin-edge registers loaded under an
enable formed from ``rst_n``, ``smp_valid`` and ``ctl_first``.

On the outline of run tile-03 the tile placed at 60.7%, before the clock
tree, which had added 1.9 points in run tile-04::

    place: wns -106.3 ps, tns -11014.5 ps, cells 26233, without taps 25219,
           slvt 9.4%, cell area 3520.6 um2, utilization 60.7%

The core was therefore widened, with its height and rows kept. The worst
paths ran from the three control pins through the enable to the muxes in
front of the pin-edge registers. After the clock tree and repair they still
missed::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    cts: setup slow -36.9 ps (tns -1977.7), hold slow -7.3 ps (tns -13.5),
         setup fast 72.1 ps, hold fast -12.6 ps (tns -25.4), skew 220.6 ps,
         cells 27122, without taps 26085, slvt 10.4%, utilization 58.2%

The input budget leaves 254 ps of the cycle, and the path spent 29 ps in the
OR3, 133 ps in five levels of buffers spanning the 67 um pin edge and 35 ps
in the mux. Moving the three pins next to the clock pin in the middle of the
edge gave -18.8 ps (TNS -253.3 ps) after the tree, and a hand-built two-level
tree with an OR3x4 gave -25.7 ps. The enable was then removed from the RTL
(commit 3735969), so that each input reaches only its own flop, and the pin
order went back to that of run tile-03.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old core, placed
     - Wider core, after the tree
     - Pins moved, after the tree
   * - Core
     - 62.80 x 93.15 um
     - 67.55 x 93.15 um
     - 67.55 x 93.15 um
   * - Utilization
     - 60.7%
     - 58.2%
     - 58.1%
   * - Setup at SS, WNS (TNS)
     - -106.3 ps (-11,014.5 ps), ideal clocks
     - -36.9 ps (-1,977.7 ps)
     - -18.8 ps (-253.3 ps)
   * - Hold at SS / FF
     - 
     - -7.3 / -12.6 ps
     - -4.9 / -8.8 ps

The hold misses were at ``first_q_reg`` and ``rst_n_q_reg``, whose port
buffers also fed the setup-critical enable, so that hold repair left them::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The routing of the wider core was stopped from outside after 36 minutes,
in the first optimization iteration of detailed routing (3,640 violations at
30%), and was not repeated on this RTL. Not run: routing, sign-off.
