Top: clock tree and routing on the tile's final views
=====================================================

The top was rebuilt from synthesis by ``make top-handoff`` on the views of
run tile-08 (default ``TILE_VIEW_DIR``), with the scripts of commit 9fb5e01
up to the clock tree.

Clock tree
----------

The SRAM clock pins, which run top-07 read at 577 ps against registers
from 427 ps, now sit inside the registers' range. The new lines of the
flat latency report give each SRAM pin on the registers' own scale::

    flat: core_clk slow: top registers 476.0 to 509.4 ps (5% to 95%: 478.1 to 503.8 ps),
          with tiles 464.3 to 509.4 ps, flat spread 45.1 ps
    flat: core_clk slow: u_dlybuf.u_sram0.u_ram/clk 508.0 ps
    flat: core_clk slow: u_dlybuf.u_sram1.u_ram/clk 509.9 ps
    clock: core_clk slow latency 441.8 to 577.8 ps, spread 135.9 ps

The range of 441.8 to 577.8 ps comes from ``report_clock_latency``, which
takes the early end with the 0.95 derate and the late end with 1.05 over
every sink and every edge. It is no skew, and the top-07 finding was read
from it. No change to the SRAM clocks was made. After repair the stage
read::

    cts: setup slow 7.4 ps (tns 0.0), hold slow 20.8 ps (tns 0.0),
         setup fast 235.2 ps (tns 0.0), hold fast 9.1 ps (tns 0.0),
         cells 13869, without taps 10829, slvt 11.2%

Global route
------------

The route stage stopped in its first hold repair::

    global route: setup slow -43.9 ps (tns -85.4), hold slow 17.2 ps (tns 0.0),
                  setup fast 235.8 ps (tns 0.0), hold fast -29.0 ps (tns -693.2)
    [INFO RSZ-0032] Inserted 1388 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A diagnostic session on the clock-tree database, globally routed with the
same settings, showed the cause. The top's registers came out 23 ps later
than the clock stage had estimated (476.0 to 498.9 ps for the earliest at
SS), and the tile trunk 14 ps earlier (464.3 to 450.6 ps), so the hold
misses lay on the paths from the tiles into the argmax pairs
(``u_argmax.u_pair2.data_q_reg[14]/D``, -29.0 ps at FF, and 69 more under
30 ps at FF, none at a tile pin)::

    flat: core_clk slow: top registers 498.9 to 543.7 ps, with tiles 450.6 to 543.7 ps,
          flat spread 93.1 ps
    flat: core_clk fast: top registers 317.7 to 372.7 ps, with tiles 275.4 to 372.7 ps,
          flat spread 97.3 ps

The clock stage estimates every clock net on M5, while the global router
puts the trunk on the upper layers and the top's leaves low. The two setup
misses (``u_seed.dc_b_q_reg[2]``, ``dc_a_q_reg[2]``) are paths inside the
top, which the repair after the balance handles.

The fix balances the trunk again with the global route's parasitics, in a
stage of its own (``flow/top/balance.tcl``): a delay buffer goes in front of
the trunk, or in front of the top's tree, one at a time, until the tiles'
mean register arrival meets the top's at SS, or the sign changes. On the
first try it added three buffers::

    trunk balance 0: tiles minus top -36.7 ps slow, -39.5 ps fast
    trunk balance 3: tiles minus top 10.2 ps slow, -13.5 ps fast
    global route balanced: setup slow -45.2 ps (tns -111.9), hold slow 22.6 ps (tns 0.0),
                           setup fast 234.3 ps (tns 0.0), hold fast -3.6 ps (tns -8.5)

In that session ``repair_design`` then stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, also after a second full global route. The
balance therefore writes its own database (``balanced.odb``), and the route
stage reads it in a new session. A repair that reaches its buffer limit no
longer ends the route stage, and detailed routing runs on twelve threads.

The second try of the balance, in its own session without the route
stage's pin access, read a different global route and stopped after two
buffers::

    global route: setup slow -46.9 ps (tns -114.2), hold slow -6.9 ps (tns -6.9),
                  setup fast 238.2 ps (tns 0.0), hold fast -52.1 ps (tns -885.9)
    trunk balance 0: tiles minus top -21.5 ps slow, -26.3 ps fast
    trunk balance 2: tiles minus top 0.5 ps slow, -17.9 ps fast

The balance is judged at SS only, so the tiles still run 18 ps ahead of
the top at FF. The route stage's repair met every path at global route,
although it stopped at its buffer limit once more (1,388 hold buffers,
with 1,846 endpoints under the 30 ps margin, most of them at SS)::

    global route balanced: setup slow -50.3 ps (tns -116.7), hold slow 22.0 ps (tns 0.0),
                           setup fast 236.0 ps (tns 0.0), hold fast -9.5 ps (tns -131.4)
    route: repair stopped: RSZ-0060
    global route repaired: setup slow 13.8 ps (tns 0.0), hold slow 51.1 ps (tns 0.0),
                           setup fast 236.9 ps (tns 0.0), hold fast 17.5 ps (tns 0.0)

Detailed routing
----------------

Detailed routing on twelve threads went from 3,540 markers to 449, 232, 11
and 0 in five passes, and the route stage took 47 minutes from the
balanced database. The extracted layout read::

    routed: setup slow 9.9 ps (tns 0.0), hold slow 22.8 ps (tns 0.0),
            setup fast 242.3 ps (tns 0.0), hold fast 4.4 ps (tns 0.0), drc 0,
            cells 16125, without taps 13085, slvt 9.3%
    core_clk slow: top registers 420.0 to 510.1 ps, with tiles 420.0 to 510.1 ps,
                   flat spread 90.2 ps
    core_clk fast: top registers 277.5 to 356.5 ps, with tiles 277.5 to 356.5 ps,
                   flat spread 79.0 ps

The flat spread here is the stage's own estimate from the tile views'
insertion delay. The hold buffers spread the top's register arrivals: the
earliest top register now lies at 420.0 ps at SS.

ECO
---

The ECO round started on 29 slew misses. It inherited the route stage's
30 ps hold margin, inserted 323 hold buffers where no hold path missed, and
stopped at its 2% limit::

    [INFO RSZ-0046] Found 545 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 323 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: eco.tcl, 95 RSZ-0060

The ECO now repairs hold to the clock stage's 10 ps margin, and a buffer
limit there no longer ends the stage. The next round placed 6 slew buffers
and 9 hold buffers and resized one cell, and its detailed routing stopped
at once::

    eco: 37 slew misses
    [INFO RSZ-0038] Inserted 6 buffers in 28 nets.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 31 nets to route again
    [ERROR DRT-1231] Pin u_feeder.u_sector_ctl.slot_q_reg\[12\]/SE does not have access point

The flop is unchanged, R0 at (306.99, 98.28) um, and its SE net (26 scan
flops of the scan_en tree) still had its wires. Three further rounds
stopped on the same pin: with the nets of every cell within a micron of a
new or resized one routed again, with every existing cell held by
dont_touch (repair_design then stopped on RSZ-3006), and with resized
cells given their old masters back and no pin swaps. The cause was not
found. The stage now keeps those last two rules, and when the router stops
on DRT-1231 every signal net loses its wires, keeps its guide and is
routed again. The slew misses that start the round are small, the worst
45.7 ps over the 320 ps limit at ``_07508_/Y``, in a group of cells
``_074xx_`` to ``_075xx_``.

That round routed with 0 markers after five passes, 30 minutes from the
start of the full reroute on twelve threads, but the new wires cost setup::

    before: setup slow 9.9 ps (tns 0.0), hold slow 22.8 ps (tns 0.0),
            setup fast 242.3 ps (tns 0.0), hold fast 4.4 ps (tns 0.0)
    after:  setup slow -15.1 ps (tns -27.0), hold slow 27.7 ps (tns 0.0),
            setup fast 241.8 ps (tns 0.0), hold fast 10.9 ps (tns 0.0), drc 0

No further ECO round was run.

Fill, stream, views and sign-off
--------------------------------

The final stage, the merged GDS, the three views (each corner in its own
session) and the floorplan check on the final database followed. The
sign-off ran without drc and without the function checks, which ``make
test`` runs on the same RTL (``signoff run signoff/hailar_smd.toml --only
lock,placement,size,structure,equiv,lvs,crossings,electrical,parasitics,slack,corners,grid,routing,power,exceptions,constrained,clocks,sdc,gatesim,ir,rtl,levels,macros,antenna,frozen,rebuilt
-j 8``, 13.5 minutes)::

    FAIL  electrical   slew/func/SS: 20 pins over; worst _07508_/Y 0.3673 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.015147 ns, u_tile5/res_data[18] to
                       u_argmax.u_pair2.data_q_reg[14]/D; 2 of 4282 endpoints miss
                       hold/shift/SS: -0.056871 ns, u_apb_bus.u_sync_flag.d_reg[0]/QN to
                       u_apb_bus.u_sync_flag.meta_q_reg[0]/D; 35 of 4312 endpoints miss
                       hold/shift/TT: -0.022001 ns; hold/shift/FF: -0.029706 ns
    FAIL  clocks       port_skew/func/SS/core_clk: 0.050154 ns (at most 0.04545),
                       u_feeder.word_erasure_q_reg[6]/CLK; 64 of 213 port registers over
    FAIL  sdc          input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns
    FAIL  ir           drop/VSS: 4.6736 % (at most 2.5), 32.7 mV at u_dlybuf.u_sram0.u_ram
    SIGNOFF FAIL hailar_smd (not signed off): 18 passed; failed: ir, slack, clocks,
    electrical, sdc; not run: design, bench, coverage, mutants, drc, goals, faults, record

LVS, equivalence, gate-level simulation, crossings, grid, routing,
placement, structure, parasitics, corners and power passed (114.5 mW on
the workload at TT, VDD drop 1.92%). Against run top-05 the shift hold
miss fell from -353 ps to -57 ps with the pclk balance, the SRAM leaf's
77 ps clock slew is gone (47.0 ps worst), and the VSS drop moved from the
south edge to the west SRAM at 4.67%. The drc check was started beside the
rest on four cores and had not finished when the session ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route, repaired
     - Routed, extracted
     - After ECO (sign-off)
   * - Setup at SS
     - +7.4 ps
     - +13.8 ps
     - +9.9 ps
     - -15.1 ps
   * - Hold at SS / FF, function mode
     - +20.8 / +9.1 ps
     - +51.1 / +17.5 ps
     - +22.8 / +4.4 ps
     - met / met
   * - Cells, own without taps
     - 10,829
     -
     - 13,085
     -
   * - DRC markers
     -
     - overflow 0
     - 0
     - 0 (router)

The project's own checks ran on the final databases, netlists and
parasitics of both levels (``make checks``, and the flat sessions also as
``make flat-timing flat-skew CHECKS=build/checks_flat``)::

    top_floorplan: pass      (channels 8.15 and 9.99 um, 0 of 304 pins off their edge)
    slvt_share       pass  hailar_smd: 1218 SLVT of 13091 cells, 9.3% against at most 32%
    scan_chains: pass
    scan_shift_top: pass     (chains of 4,467 and 4,476 flops through the final netlists)
    four_state_top_synth: FAIL, 369 unknown of 855 cycles checked
    four_state_top_final: FAIL, 369 unknown of 855 cycles checked
    flat_timing      FAIL  setup at SS: worst slack -47.7 ps, total negative slack -188.8 ps
    flat_timing      pass  hold at SS: worst slack 21.7 ps; hold at FF: worst slack 7.2 ps
    flat_skew        pass  core_clk at SS: 98.4 ps over 17811 flops, at most 100
    flat_skew        pass  core_clk at FF: 81.8 ps over 17811 flops, at most 100

The flat setup miss lies on the tiles' ``combine`` inputs, from
``u_regs.combine_q_reg[1]`` through ``u_tile0/hold2157`` (an HB4xp67 of
the tile's own hold repair, 417 ps at SS), 32.6 ps worse than the top's
sign-off on the tile's views reads anywhere. The four-state miss of the
top's netlists, whose RTL passes, was not analysed.

The routed top is in ``runs/img/top_final.png`` (``make pictures-final``).

Not run or not finished in that session: the drc check at the top, a
second ECO round for the setup miss, the analysis of the DRT-1231 stop and
of the four-state miss, and the self-test of the checks on these inputs.

Whole sign-off
--------------

The whole sign-off of the same databases ran the next day (``signoff run
signoff/hailar_smd.toml -j 10 --record``, commit ca50f62, 64.5 minutes, of
which drc took 64 on 215 sampled windows)::

    PASS  drc          3 of 3 items passed, 3861 s
          note: the deck ran on 215 of the die's 1071 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1264 s
    FAIL  sdc          unmatched: [[timing.port]] scan_in?0? matches no port
    SIGNOFF FAIL hailar_smd (not signed off): 24 passed; failed: ir, slack,
    clocks, electrical, sdc

Every other miss is the one listed above. The configuration's new scan_in
budgets named the ports with '?' for each bracket, which matches nothing,
so the sdc check failed on its own entry as well as on the missing budget.
A single entry for ``scan_in*`` with the west edge's budget passed the sdc
check alone on the same databases.

A trial of the next ECO on ``routed.odb`` computed the access points anew
(``pin_access``) before detailed routing. The router stopped on the same
pin, ``u_feeder.u_sector_ctl.slot_q_reg[12]/SE``, at the same point, and
the full reroute gave the same -15.1 ps.
