Tile: scan chains, clock tree and routing on the wider core
===========================================================

The RTL of commit 3735969 loads the pin-edge registers in every cycle. The
tile was carried from synthesis to GDS on a core of 65.50 x 93.15 um (die
66.58 x 94.23 um), with the 345 rows of run tile-03 and the first pin order,
sized for 3,570 um2 of routed cell and tap area at 58.5%. Scan is stitched
after global placement in four chains of 514 and 515 flops, ordered by
location in four vertical strips, and the chain order is written to
``chains.tsv``. Every port but ``core_clk`` and ``scan_en`` has a buffer at
its pin, and ``scan_en`` has a tree of buffers no larger than BUFx5. Hold
repair may use the kit's HB delay cells. Detailed routing ran on eight
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the clock tree
     - Routed, extracted
     - After the ECO
   * - Setup at SS, WNS (TNS)
     - +23.4 ps (0), ideal clocks
     - +13.4 ps (0)
     - +9.4 ps (0)
     - -16.8 ps (flow), -16.7 ps (sign-off)
   * - Hold at SS / FF
     - 
     - -28.7 / -28.5 ps
     - -26.7 / -27.8 ps
     - +2.6 / -12.0 ps (flow); TT -5.5, FF -11.8 ps (sign-off)
   * - Skew reported (flop to clock gate)
     - 
     - 215.8 ps
     - 210.3 ps
     - 
   * - Cells, all / without taps
     - 25,641 / 24,604
     - 26,457 / 25,420
     - 26,482 / 25,445
     - 26,503 / 25,466
   * - Utilization
     - 57.1%
     - 59.0%
     - 59.0%
     - 59.0%
   * - DRC markers
     - 
     - 
     - 0
     - 0

Global routing ended without overflow, and detailed routing went from
4,531 violations after the first iteration to 514, 319, 11 and 0::

    route: setup slow 9.4 ps (tns 0.0), hold slow -26.7 ps (tns -39.5),
           setup fast 132.3 ps (tns 0.0), hold fast -27.8 ps (tns -174.2),
           skew 210.3 ps, drc 0, cells 26482, without taps 25445,
           slvt 10.3%, utilization 59.0%

The hold misses are the pin-edge control registers behind the ``rst_n`` port
buffer, worst ``rst_n_q_reg``, whose clock arrives 45 ps after the reference
register's at SS. Hold repair left them at every stage::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ECO stage puts an HB2xp67 delay cell of its own in front of each such
pin with a hold slack under 5 ps and 40 ps of setup slack to spare, in up to
three rounds, and routes the changed nets again::

    eco before: setup 9.4 ps, hold -27.8 ps, slew misses 0, capacitance misses 0
    eco: delay cells in front of 15 pins
    eco: delay cells in front of 1 pins
    eco: 43 nets to route again

The ECO fixed ``rst_n_q_reg`` but broke setup where a delay cell went behind
the HB4xp67 that hold repair had already put at the port, because HB2xp67
takes 54 ps at SS against 40 ps of setup slack allowed for it, and it left
the reset paths into ``window_q_reg``, ``arm_q_reg``, ``win_start_q_reg`` and
``search_q_reg``, which had less than 40 ps of setup slack to give. All of
them are pin-edge control registers, on the branch of the tree that the tree
builder balances with seven BUFx12f delay buffers. That branch reaches its
registers about 11 ps before the mean at SS and 17 to 28 ps after it at FF,
so its input paths lose setup at SS and hold at FF. Detailed routing of the
ECO took 27 minutes on four threads::

    eco: setup -16.8 ps, hold -12.0 ps, slew misses 0, capacitance misses 0,
         drc 0, nets routed again 43

The whole sign-off run on the final database::

    FAIL  structure    5 of 6 items passed
            fail drivers: 1 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0]
    FAIL  slack        25 of 30 items passed
            fail setup/func/SS: -0.016685 ns (at least 0), ctl_res_sel[2] to
            res_sel_q_reg[2]/D; 3 of 4121 endpoints miss, by 0.04096 ns in all
            fail hold/func/FF: -0.011799 ns (at least 0), rst_n to
            window_q_reg[0]/D; 7 of 4121 endpoints miss, by 0.05636 ns in all

The structure failure is a name and not a wire: the stitching left the net
named ``scan_out[0]`` on port ``scan_out[3]``, so the written netlist drives
``scan_out[0]`` twice, while lvs passes. The final stage now renames every
port's net after its port (two nets here) before it writes the database and
the netlist, which reran fill, GDS and views only. Structure then passed in
the second whole run, and the shift simulation passed through all four
chains of the final netlist. Electrical passed, with the ``scan_en`` tree
and a buffer at every switching port.

Clock insertion delay, the mean over the tile's registers in the views:
SS 196.9 ps, TT 146.5 ps, FF 118.3 ps.

Runtime on four threads (detailed routing on eight): placement 4 minutes,
clock tree 3, routing 46 (detailed routing 28), ECO 34, fill and netlist 1,
GDS under 1, each timing view about 1.5.

Second whole run, after the rename (``signoff run signoff/smd_tile.toml
--record``, 13.5 minutes at -j 8): 25 checks passed and slack failed, with
the figures above. drc found 0 markers in the rules that judge a block
(10,323 in rules that stock blocks also break), IR drop 0.30% against 0.5%,
power 11.3 mW, clock skew 29.6 ps, port skew 17.3 ps, clock slew 38.6 ps at
TT, utilization 59.0%. The figures went to ``runs/signoff.csv``.

The ECO stage was then rewritten (run tile-07).
