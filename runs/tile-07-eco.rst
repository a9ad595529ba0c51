Tile: hold at the pin edge by delay cells of measured size
==========================================================

The first ECO stage (run tile-06) left setup -16.7 ps and hold -11.8 ps at
the pin-edge control registers in the sign-off. It ran repair_timing for
setup and hold together, which put an HB4xp67 on the ``ctl_res_sel`` port
nets, and then added an HB2xp67 at every endpoint with hold slack under
5 ps and 40 ps of setup to spare. The two delays added up on
``res_sel_q_reg``, and the reset paths into ``window_q_reg``,
``arm_q_reg``, ``win_start_q_reg`` and ``search_q_reg`` got none, because
the setup slack at their D pins belongs to their data ports.

The stage was rewritten and run again on the same routed database. Hold is
no longer repaired by repair_timing there. Each register input under the
10 ps hold margin gets a delay cell of its own: in front of the first cell
behind its port buffer where there is one (the reset AND in front of
``window_q_reg``, for instance), so that only the paths from that port are
delayed, and at the endpoint otherwise. Each cell starts as a BUFx2 and
grows through HB1 to HB4 until hold is met at both corners, and stops one
size short where the setup slack through its load would fall under the
10 ps margin. Slack is read through the load pin, not at the register::

    eco before: setup 9.4 ps, hold -27.8 ps, slew misses 0, capacitance misses 0
    eco: HB3xp67_ASAP7_75t_R before _29671_/B, hold 17.4 ps, setup 45.7 ps
    eco: HB4xp67_ASAP7_75t_R before rst_n_q_reg/D, hold 14.1 ps, setup 52.4 ps
    eco: BUFx2_ASAP7_75t_R before u_peak.peak_score_q_reg[12]/SI, hold 29.2 ps, setup 706.9 ps
    eco: setup 12.2 ps, hold 9.0 ps, slew misses 0, capacitance misses 0, drc 0, nets routed again 59

It placed 34 cells (16 BUFx2, 9 HB2xp67, 8 HB3xp67, 1 HB4xp67): 16 on the
pin-edge control paths, 12 on template bits and 6 on scan hops into SI pins.
Detailed routing of the 59 touched nets went from 141 violations to 30, 24
and 0, in about 40 minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - First ECO (tile-06)
     - This ECO
   * - Setup at SS, flow
     - +9.4 ps
     - -16.8 ps
     - +12.2 ps
   * - Hold, worst of SS and FF, flow
     - -27.8 ps
     - -12.0 ps
     - +9.0 ps
   * - Cells without taps and fill
     - 25,445
     - 25,466
     - 25,479
   * - Utilization
     - 59.0%
     - 59.0%
     - 59.1%
   * - DRC markers
     - 0
     - 0
     - 0

The final stage, the GDS and the three views were written again from this
database, and the whole sign-off run passed (``signoff run
signoff/smd_tile.toml -j 8 --record``, 11 minutes)::

    PASS  slack        30 of 30 items passed, 98 s
    PASS  drc          3 of 3 items passed, 649 s
    SIGNOFF PASS smd_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Its figures: setup +12.0 ps at SS, hold +9.0 ps at FF (+23.5 ps at SS),
clock skew 29.6 ps, port skew 17.3 ps, clock slew 38.6 ps, IR drop 0.30%
(2.1 mV) against 0.5%, power 11.3 mW on the workload, 25,479 placed cells
(2,058 registers), utilization 59.1%, 0 DRC markers in the rules that
judge a block (10,327 in 14 rules that stock blocks also break, on 36 of
the die's 70 windows), mutants 30 of 30 and 18 of 20. They are recorded in
``runs/signoff.csv``. The project's own checks pass at the tile: floorplan
targets on the final database (utilization, pins, layers, 1,537 slices on
their slots), SLVT share, four chains, the shift simulation of the final
netlist and the four-state simulation of RTL, synthesized and final
netlists.
