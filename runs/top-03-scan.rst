Top: scan chains with lockup latch and tile hops
================================================

The top's flops are swapped for their scan twins at placement, except the
twelve synchronizer stages (``u_sync_core_rst``, ``u_sync_bus_rst`` and the
four ``u_sync_*`` of the APB bridge), which stay plain so that every first
stage drives its second stage and nothing else. The chains are stitched on
the placed database by ``flow/top/scan.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops, core_clk / pclk
     - 1,341 / 81
   * - Plain synchronizer flops
     - 12
   * - Top flops per chain
     - 355, 356, 355, 356
   * - Tile hops per chain
     - 8 (u_tile0 to u_tile7)
   * - Lockup latches (DLLx1, on pclk)
     - 1, in chain 0
   * - Gates with scan_en (AND2)
     - 32 at the tile scan inputs, 4 at scan_out

All pclk flops stand at the head of chain 0, next to the APB pins, so that
chain 0 changes clock once and the other chains never. Each tile's scan_in
and each scan_out pass through an AND with scan_en. In functional mode they
rest at 0 as the RTL ties them, so that the equivalence check with scan_en
held at 0 sees the same tile inputs as the RTL, and scan_out has no path in
that mode.

The first stitch stopped in the shift-mode constraint check::

    Warning: There are 4 unconstrained endpoints.
      scan_out[0]
    Error: scan.tcl, 194 constraints leave paths unconstrained or ambiguous (check_setup above)

scan_out was then driven by the last tile's scan_out through a buffer, which
gives it a path in functional mode, where the SDC sets only a minimum output
delay. The gate at scan_out removed that path. The structure check passed on
the stitched database (the lockup latch is listed under [[allow]]) and the
crossings check passed with the APB entries.

Not yet checked: the shift simulation through every chain, which needs the
tile's stitched views.
