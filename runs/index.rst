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
   * - tile-05
     - 4f4da17
     - tile, load enable at the pin edge
     - clock tree (routing stopped)
     - -36.9
     - -1,977.7
     - -12.6 (FF)
     -
     -
     -
     - 27,122
   * - tile-06
     - 3735969 RTL, scripts of e0b97d1
     - tile
     - ECO, GDS, views, whole sign-off
     - -16.7 (sign-off)
     - -41.0 (sign-off)
     - -11.8 (FF, sign-off)
     - 0
     - 0
     - 3,572
     - 26,503
   * - tile-07
     - 3735969 RTL, ECO stage of this record's commit
     - tile
     - ECO, GDS, views, whole sign-off (PASS)
     - +12.0 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - 0
     - 3,573
     - 25,479 without taps and fill
   * - tile-08
     - scripts of 9287fd9, empty build folder
     - tile
     - ECO, GDS, views, whole sign-off (PASS)
     - +8.3 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - 0
     - 0
     - 3,573
     - 25,479 without taps and fill
   * - top-05
     - scripts before 52d6b8a, interim tile views
     - top, narrower tile (prove-out)
     - ECO, GDS, views, sign-off without drc
     - +2.6
     - 0
     - +1.1 (FF)
     - 0
     - 0
     -
     -
   * - top-06
     - scripts before 52d6b8a
     - top, final tile outline
     - detailed route, stopped
     - +15.8 (global route)
     - 0
     - +23.9 (FF, global route)
     - 0
     - 467 after the second pass
     -
     - 14,103 after the tree
   * - top-07
     - 52d6b8a, then the scan_in budget of the next commit
     - top, final tile outline
     - clock tree
     - -56.4, then +16.7
     - -56.4, then 0
     - +6.5, then +8.3 (FF)
     -
     -
     -
     - 14,274 after the tree
   * - top-08
     - scripts of 534d06e, tile-08 views
     - top, final tile outline
     - ECO, GDS, views, sign-off without drc (FAIL)
     - -15.1 (sign-off)
     - -27.0 (flow)
     - -56.9 (shift, SS, sign-off)
     - 0
     - 0
     -
     - 13,085 own without taps, routed
   * - top-09
     - scripts of 26de55c, tile-08 views
     - top, new bump landings, 150 ps slew limit, port balance
     - ECO, GDS, views; sign-off stopped
     - +9.9 (flow)
     - 0 (flow)
     - -3.6 (FF, flow)
     - 0
     - 0
     -
     - 13,849 own without taps, routed
   * - top-10
     - scripts of 4c18299, routed database of top-09
     - top, ECO with clock trim
     - ECO, GDS, views, whole sign-off (FAIL on clocks only)
     - +27.8 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0
     -
     - 13,894 own, final
   * - tile-09
     - scripts of 0250c45
     - tile, reset gates, 60 ps minimum input budget, derated views
     - ECO, GDS, views, whole sign-off (PASS)
     - +16.3 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 3,574
     - 25,603 without taps and fill
   * - top-11
     - scripts of 34836cc, tile-09 views
     - top, port leaves of their own balanced against the top's mean
     - route; stopped in the ECO
     - -959.8 (flow)
     - -10,527 (flow)
     - +3.6 (FF, flow)
     - 0
     - 0
     -
     - 14,838 own without taps, routed
   * - top-12
     - scripts of f9968a9, tile-09 views
     - top, west input registers' leaves on a chain from the clock pin
     - route; stopped before the ECO
     - -800.0 (flow)
     - -2,432 (flow)
     - -11.3 (SS, flow)
     - 0
     - 0
     -
     - 14,485 own without taps, routed
   * - top-13
     - scripts of b5315b5 to the ECO, 1f5460b from the swap; tile-09 views
     - top, SLVT west branch, threshold swap
     - ECO, swap, GDS, views, whole sign-off (PASS)
     - +11.5 (sign-off)
     - 0
     - +7.8 (shift SS, sign-off)
     - 0
     - 0
     - 1,786 own cells (sign-off)
     - 14,668 own, final
   * - release-1.0
     - 5f56eab, clean clone
     - tile and top, rebuilt from an empty build folder
     - both levels to GDS and views, release sign-off, project checks
     - tile +16.3, top +5.8 (sign-off)
     - 0
     - tile +9.6, top +6.6 (shift SS) (sign-off)
     - 0
     - 0
     - top 1,801 own cells (sign-off)
     - tile 25,603; top 14,889 own, final
   * - tile-10
     - 5b7cf03, two clean clones
     - tile, fixed tool environment (25,318 cells after synthesis)
     - ECO (nothing to repair), GDS, views, release sign-off (PASS)
     - +15.4 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - 0
     - 0
     - 3,647
     - 26,346 without taps and fill
   * - top-14
     - 5b7cf03 to the clock stage, e6b4746 from the route stage, two clean clones; tile-10 views
     - top, core_clk without the double-spacing rule, full reroute after GRT-0116
     - ECO, swap, GDS, views, release sign-off (PASS)
     - +6.1 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0
     - 1,779 own cells (sign-off)
     - 14,574 own, final
   * - tile-11
     - 0bdf5ac (stopped at the clock stage), 5559066, and 47dcee2 to 8cc638f in clean clones, all the same tile
     - tile, widest outline within 6,350 um2, buffer at each scan input
     - ECO (nothing to repair), GDS, views, release sign-off (PASS, clones C and D)
     - +4.6 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 0
     - 0
     - 3,638
     - 26,235 without taps and fill
   * - top-15
     - 5559066, two clean clones; tile-11 views
     - top on the wider tile array
     - swap and GDS; the clones' top netlists differed (8,277 and 8,352 cells); sign-off of clone B failed slack (hold at FF) and ir
     - +8.3 (clone B, sign-off)
     - 0
     - -4.7 (FF, clone B, sign-off)
     - 0
     - 0
     - 1,737 own cells (clone B, sign-off)
     - 13,900 own, final (clone B)
   * - top-16
     - 47dcee2 (flow) to 8cc638f, clean clones; tile-11 views
     - top, ECO in two passes, bump landings for the wider array
     - ECO, second ECO pass, swap, GDS, views, release sign-off (PASS, clones C and D), make checks pass
     - +12.7 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 0
     - 0
     - 1,740 own cells (sign-off)
     - 13,946 own, final
   * - top-clock-root
     - 7c1072e, route stage on run top-16's clock-stage database; tile-11 views
     - top, trunk balance on clock nets routed alone, ``core_clk`` keeps ``CTS_NDR_0``
     - detailed route, extracted (no ECO)
     - +6.9
     - 0
     - -1.9 (FF)
     - 0
     - 0
     - 55,351 with the tiles and SRAMs (route summary)
     - 14,508 own, routed

   * - tile-12
     - d758b69 to 3e7101e (flow), bdc17a0 (ECO); release 1.0.2 build
     - tile, path-independent netlist, ECO in rounds
     - ECO, GDS, views, whole sign-off with record (PASS), make checks pass
     - +0.9 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 0
     - 0
     - 3,605
     - 25,965 without taps and fill
   * - top-17
     - 68fe960, clean clone; given netlist of 8,277 cells; tile-12 views
     - top, other netlist, second setup repair at global route
     - ECO, swap, GDS, views, whole sign-off (FAIL on rebuilt and record only)
     - +31.0 (sign-off)
     - 0
     - +14.1 (FF, sign-off)
     - 0
     - 0
     -
     - 13,876 own, final
   * - top-18
     - 3e7101e, three clean clones; tile-12 views
     - top, path-independent netlist, core_clk on its rule
     - detailed route, extracted; first ECO pass refused by its guard
     - +14.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     -
     -
   * - top-19
     - 68fe960 (flow), views and sign-off at bdc17a0; tile-12 views
     - top, guard rule, plain synchronizer stages
     - ECO, swap, GDS, views, whole sign-off with record (PASS), make checks pass
     - +14.5 (sign-off)
     - 0
     - +12.6 (shift, SS, sign-off)
     - 0
     - 0
     - 1,770 own cells (sign-off)
     - 14,527 own, final
   * - tile-13
     - 78d4816 (final stage) on run tile-12's ECO database
     - tile, final database without the router's pin-access data
     - final, GDS, views, whole sign-off with record (PASS), make checks pass
     - +0.9 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 0
     - 0
     - 3,605
     - 25,965 without taps and fill
   * - top-20
     - 78d4816 (final stage) on run top-19's swapped database; tile-13 views
     - top, final database without the router's pin-access data
     - final, GDS, views, whole sign-off with record (PASS), make checks pass
     - +14.5 (sign-off)
     - 0
     - +12.6 (shift, SS, sign-off)
     - 0
     - 0
     - 1,770 own cells (sign-off)
     - 14,527 own, final

Records: tile-01-first-placement, tile-02-template-length,
tile-03-l40-placement, top-01-first-placement, tile-04-route-trial,
tile-05-outline-and-enable, tile-06-routed, tile-07-eco, tile-08-clean-rebuild, top-02-congestion,
top-03-scan, top-04-clock-tree, top-05-route-proveout, top-06-final-outline,
top-07-clock-tree-final-outline, top-08-route-final-views, top-09-grid-slew-ports,
top-10-clock-trim, tile-09-budgets-reset-gates, top-11-port-leaves,
top-12-west-branch, top-13-slvt-branch, release-1.0, rebuild-repeatability,
release-1.0.1, tile-11-outline-scan-input, top-15-clone-paths-hold,
synth-split-order, top-clock-root, tile-12-eco-rounds, top-17-other-netlist,
top-19-guard-scan-plain, release-1.0.2, tile-13-top-20-pin-access,
release-1.0.3, top-template-length. Whole sign-off figures are in
signoff.csv.
