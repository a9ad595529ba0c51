Top: SLVT branch, threshold swap, views and sign-off
====================================================

Run top-13 rebuilt the top from run top-12's scan database (synthesis,
placement and scan unchanged) on the tile views of run tile-09, with the
scripts of commit b5315b5 up to the ECO and of commit 1f5460b from the
threshold swap on. Four threads, detailed routing on twelve. It is the
first top of the current flow that reached the final stage, the views and
the sign-off.

Changes
-------

- The west branch's delay chains (the leaves of the west edge's input
  registers, fed from the core_clk pin) are built of SLVT buffers. The LVT
  chains of run top-12 slowed 1.73 times from FF to SS against 1.56 for the
  mean arrival, which left those leaves 28 ps late at SS after centring,
  and the input hold repair crowded the pin corner (run top-12).
- The repairs of the clock stage, the route stage and the ECO leave the
  nets between the data input pins and their port buffers alone, and the
  route stage and the ECO read the SDC again on their own parasitics.
- A threshold swap stage (``flow/top/swap.tcl``) follows the ECO. A cell
  on a path still missing setup in functional mode takes the next faster
  flavour of the same outline and pins, while hold stays above 5 ps at
  both corners. Then a combinational cell with a single load on a path
  missing hold in shift mode takes the next slower flavour.

Figures
-------

From the stage logs and summaries::

    cts:  port leaf balance 4: 17 leaves, slow -13.8 to +16.0 ps, fast -14.6 to +13.7 ps, 0 steps
          [INFO RSZ-0032] Inserted 1294 hold buffers.
          cts: setup slow 14.1 ps, hold slow 7.0 ps, setup fast 268.1 ps, hold fast 2.2 ps
    balance: trunk balance at global route: 1 delay buffers
          port leaf balance at global route 2: 17 leaves, slow -14.6 to +17.8 ps, fast -17.5 to +6.1 ps
    route: global route balanced: setup slow -15.4 ps, hold slow 13.7 ps, setup fast 269.9 ps, hold fast -31.0 ps
          [INFO RSZ-0032] Inserted 391 hold buffers.
          global route repaired: setup slow 13.3 ps, hold slow 35.9 ps, setup fast 269.5 ps, hold fast 27.9 ps
          routed: setup slow -24.7 ps (tns -211.8), hold slow -16.6 ps, setup fast 291.1 ps,
                  hold fast -9.3 ps, drc 0, cells 17705, without taps 14665
    eco:  trim: tiles 33.3 ps after the top's mean at SS, 1 trunk delay buffers out, 20.1 ps
          trim: port leaves slow -28.5 to +59.8 ps, fast -15.6 to +38.0 ps, 13 steps
          eco: 1 trunk delay buffers out, 13 port leaf steps, 4 port leaves fed anew
          after eco: setup slow -5.9 ps, hold slow 21.1 ps, setup fast 297.7 ps, hold fast 13.8 ps, drc 0
    swap (functional mode):
          swap: _07886_ AND5x1_ASAP7_75t_R to AND5x1_ASAP7_75t_L, setup
                u_argmax.u_pair0.data_q_reg[2]/D from -5.9 to 19.1 ps
          after swap: setup slow 11.5 ps, hold slow 21.1 ps, setup fast 297.7 ps, hold fast 13.6 ps
    swap (shift mode):
          before swap: hold slow 0.3 ps, hold fast 14.2 ps
          swap: wire6125 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, hold
                u_apb_bus.req_addr_q_reg[9]/SI from 0.3 to 9.5 ps
    final: without taps and fill 14678, cell area 54786.7 um2

After routing, the four chain-fed leaves came out 51 to 60 ps after the
mean at SS and 9 to 15 ps at FF, where the global route had them within
-15 to +18 ps. The ECO fed all four from the net of a delay buffer of
another chain that arrives earlier by about their lateness (its estimate
13 ps); the final database then gives, on the views' extracted
parasitics (``port_spread_*.txt``)::

    corner SS: mean arrival of the top's 1347 core_clk registers 456.8 ps, window +-45.45 ps
    east  144 registers,  -19.8 to   -2.8 ps, 0 outside
    west   66 registers,   -5.2 to  +27.1 ps, 0 outside
    corner TT: mean arrival 351.8 ps
    east  144 registers,  -15.5 to   -0.7 ps, 0 outside
    west   66 registers,   +2.0 to  +19.8 ps, 0 outside
    corner FF: mean arrival 294.1 ps
    east  144 registers,  -12.6 to   +2.2 ps, 0 outside
    west   66 registers,   -5.9 to  +26.3 ps, 0 outside

Counted on the routed database, the first 30 um of the spine channel at
the clock pin held 247 hold buffers on input paths and 155 on paths
between registers (268 and 150 in run top-12), but the worst routed path
was no longer there: it ran from ``u_tile1`` into the argmax, whose setup
the trunk trim and the swap recovered.

.. image:: img/top13_west_routed.png
   :width: 100%

Sign-off
--------

The first whole sign-off (``signoff run signoff/hailar_smd.toml -j 8
--record``) ran on the final database of the functional swap alone. It
failed two groups. Slack failed on one shift-mode hold path at SS,
``scan_in[0]`` to ``u_apb_bus.req_addr_q_reg[9]/SI`` at -1.5 ps (1 of 4,308
endpoints), which the flow had read at +0.3 ps. Clocks failed only because
nothing failed under the pending rows for port skew and clock slew any
more, so those rows were removed. Every other group that had finished
passed (lock, rebuilt, size, design, structure, equiv, grid, parasitics,
electrical, placement, crossings, corners, bench, constrained, exceptions,
sdc, macros, gatesim, routing, power, coverage, rtl, lvs, ir, mutants). The
run was stopped in drc, and the shift-mode step of the swap stage was added
for the hold miss.

The second whole sign-off (same command, 59 minutes at -j 8 beside the
project's checks) ran on the final database with both swaps, at commit
083af21, and gave SIGNOFF PASS: 30 checks passed, and frozen, antenna,
faults and record had nothing to judge. Its figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-10
     - This run
   * - Setup at SS (functional)
     - +27.8 ps
     - +11.5 ps
   * - Hold (worst of both modes and corners)
     - +4.4 ps at FF
     - +7.8 ps (shift mode at SS; functional +19.4 ps at SS, +13.9 ps at FF)
   * - Port skew
     - 49.5 ps (fail)
     - 27.1 ps
   * - Clock slew at TT
     - 78.9 ps (fail)
     - 23.7 ps
   * - Static IR drop
     - 2.23%
     - 2.24%
   * - Power on the workload at TT
     - 114.99 mW
     - 114.57 mW
   * - Engine bounding box
     - 102,751 um2
     - 102,751 um2
   * - Top's own placed cells
     - not recorded by that run's sign-off
     - 14,668
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst paths of the sign-off's reports (``timing/MODE/CORNER``)::

    setup func SS  +11.5 ps  u_argmax.u_quad0.data_q_reg[6] -> u_argmax.u_final.data_q_reg[0]
    setup func SS  +19.1 ps  u_tile1 -> u_argmax.u_pair0.data_q_reg[2]  (the swapped AND5x1)
    hold shift SS   +7.8 ps  scan_in[0] -> u_apb_bus.req_addr_q_reg[9]/SI  (the swapped BUFx6f)
    hold func FF   +13.9 ps  in_sample[0] -> u_feeder.word_sample_q_reg[0]

``make checks`` on the same databases passed every group: flat setup at SS
+11.5 ps, flat hold +25.2 ps at SS and +9.6 ps at FF, flat skew 74.7 ps at
SS and 68.1 ps at FF over 17,811 flops, the four-state benches of both
levels' RTL, synthesized and final netlists, the reset-fold check, both
floorplans, the SLVT share (9.6% at the top), the scan chains and their
shift, and the clock-gate checks.

Tile views against flat timing
------------------------------

``make view-compare`` timed run top-13's final netlist once with the tiles as
their Liberty views of run tile-09 and once with the tiles' own final netlist
and parasitics, and compared the worst slack through each tile pin
(``view_compare_SS.txt``, ``view_compare_FF.txt``; view minus flat, positive
where the view is optimistic)::

    setup at SS   cfg_* +1.3 to +1.5   ctl_* +1.4 to +1.5   res_data -1.9 to -1.2
                  rst_n +1.4 to +1.5   smp_* +1.1 to +1.5
    hold at SS    cfg_* -2.0 to -1.8   ctl_* -2.0 to -1.8   res_data +17.7 to +21.5
                  rst_n -2.0 to -1.9   smp_* -2.0 to -1.9
    hold at FF    cfg_* -2.1 to -1.7   ctl_* -2.0 to -1.7   res_data +0.7 to +1.2
                  rst_n -1.9 to -1.8   smp_* -2.0 to -1.7

The views are within 2.1 ps of flat timing everywhere except hold at SS on
the tile's outputs, where the SS view keeps only the late clock-to-output
and reads ``res_data`` about 19 ps optimistic. Flat hold at SS passes at
+25.2 ps, but a user of the SS view alone would not see that margin shrink.
scan_en, scan_in, scan_out and cfg_phase have no timed path in either form.
On run top-10 the views of run tile-08 had been up to 60.7 ps optimistic.

Not run on this database: the release bars (``signoff run --release``)
and a reproduction from a clean checkout.
