Tile: rebuilt from an empty build folder
========================================

The tile was built again by ``make tile-handoff`` from synthesis to GDS and
views in an empty build folder on another machine of the same kind, with
the tile scripts of commit 9287fd9 (unchanged since), and the whole
sign-off ran on the result (``signoff run signoff/smd_tile.toml -j 6
--record``, 18.5 minutes beside the top's flow). The flow took 101 minutes
on four threads, detailed routing on eight.

Synthesis, placement and the clock tree gave the figures of the earlier
runs. Detailed routing did not repeat exactly, and the ECO started from a
slightly different database::

    route: setup slow 10.0 ps (tns 0.0), hold slow -28.5 ps (tns -38.8),
           setup fast 132.7 ps (tns 0.0), hold fast -28.9 ps (tns -184.1), drc 0,
           cells 26482, without taps 25445, slvt 10.3%, utilization 59.0%
    eco before: setup 10.0 ps, hold -28.9 ps, slew misses 0, capacitance misses 0
    eco: setup 8.5 ps, hold 7.8 ps, slew misses 0, capacitance misses 0, drc 0,
         nets routed again 59
    SIGNOFF PASS smd_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The ECO placed 34 delay cells, as in run tile-07, and the final database
has the same 25,479 cells and 59.1% utilization.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run tile-07
     - This run
   * - Setup at SS
     - +12.0 ps
     - +8.3 ps (``cfg_template[10]`` to ``template_q_reg[10]/D``)
   * - Hold at FF / SS
     - +9.0 / +23.5 ps
     - +9.4 / +23.7 ps
   * - Port skew at SS
     - 17.3 ps
     - 18.6 ps of 45.5
   * - Clock slew at TT
     - 38.6 ps
     - 39.2 ps of 60
   * - IR drop VDD / VSS
     - 0.30%
     - 0.30% / 0.25% of 0.5%
   * - Power on the workload at TT
     - 11.3 mW
     - 11.3 mW
   * - Wire length
     - 131,666 um
     - 131,623 um

The setup path that binds is a template port into its pin-edge register,
4 ps closer to its limit than in run tile-07. The top's flow uses the views
of this run.
