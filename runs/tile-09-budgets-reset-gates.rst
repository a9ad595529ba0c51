Tile: input budgets, reset gates and derated views
==================================================

The tile was rebuilt from synthesis by ``make tile-handoff`` with the
scripts and constraints of commit 0250c45, on four threads with detailed
routing on eight (``THREADS`` and ``TILE_ROUTE_THREADS`` in
``flow/settings.mk``), in 125 minutes including one ECO that stopped and
was run again.

Changes
-------

Four causes found in run top-10 are fixed at the tile:

- Synthesis kept each synchronous reset in the next-state logic that ABC
  optimizes, which at the top folded the reset of ``u_seed.count_q_reg[3]``
  into a term that clears it only as Q AND QN. Each synchronous reset or set
  now drives a kit AND2 or OR2 in front of its flop's D before logic
  optimization (``flow/reset_map.v``), 290 flops in the tile.
- The tile's functional inputs had a minimum budget of 0 ps at the clock's
  mean arrival, which the top never gives, so hold repair put 149 delay cells
  behind 140 input pins. The earliest input at FF in run top-10 changed
  129 ps after the tile's mean. The minimum is now 60 ps on the functional
  inputs in both modes, and 0 on ``scan_in`` and the outputs.
- ``write_timing_model`` leaves out the derates, times every pin with an
  ideal edge and keeps only the late clock-to-output, which made the views
  33 ps optimistic for setup into ``cfg_combine`` at SS and 7 ps for hold
  from ``res_data`` at FF against flat timing (run top-10). The views'
  checks are now derated tables over the pin's and the clock pin's slew, the
  clock-to-output a table over clock slew and load (the early analysis in
  the FF view), and the pins carry early and late capacitance.
- The incremental router of the ECO stopped with DRT-1231 at
  ``u_presum_b.sum_i1_q_reg[5]/SE``, an M2 wire end on the edge of a worker
  of its third pass. Both ECOs now take the wires off every net that ends on
  a pin at an edge of the first three passes before routing (15 nets here),
  and the second ECO routed clean.

Results
-------

::

    synth: cells 24605 flops 2058 slvt 3198 (13.0%)
    place: wns 7.5 ps, tns 0.0 ps, cells 25949, without taps 24912, slvt 8.5%, utilization 57.4%
    cts: setup slow 12.2 ps, hold slow 21.9 ps, setup fast 141.9 ps, hold fast 9.1 ps,
         cells 26613, without taps 25576, slvt 8.6%, utilization 59.0%
    routed: setup slow 16.0 ps, hold slow -9.4 ps, setup fast 140.3 ps, hold fast -15.8 ps, drc 0
    eco: setup 16.3 ps, hold 9.6 ps, slew misses 0, capacitance misses 0, drc 0, nets routed again 14
    final: without taps and fill 25603, cell area 3574.5 um2, utilization 59.1%
    view tables: 596 checks over 7 by 4 slews, 24 outputs, uncertainty 25.00 and 8.00 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run tile-08
     - This run
   * - Delay cells behind functional input pins
     - 149 on 140 pins
     - none
   * - Cells without taps and fill
     - 25,479
     - 25,603
   * - Setup at SS after the ECO
     - +8.5 ps
     - +16.3 ps
   * - Hold after the ECO
     - +7.8 ps
     - +9.6 ps
   * - Mean insertion delay SS / TT / FF
     - 196.7 ps at SS
     - 197.1 / 147.3 / 119.4 ps

Sign-off
--------

The first whole sign-off (``signoff run signoff/smd_tile.toml -j 6
--record``) failed on slack alone: shift-mode hold at ``smp_data[19]`` to
``smp_q_reg[19]/D``, -37 ps at SS and -34 ps at FF on up to 144 endpoints,
because the shift constraints still gave the functional inputs a minimum
of 0 ps. The same top registers drive those pins over the same wires in both
modes, so the shift constraints now give them the same 60 ps (commit
0250c45), and the configuration's port entries follow. The second whole run
(``-j 5 --record``, 21 minutes beside the top's flow) gave::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  drc          3 of 3 items passed   (36 of the die's 70 windows)
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS smd_tile: 28 passed; not applicable: frozen, macros, antenna,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run tile-08
     - This run
   * - Setup at SS
     - +8.3 ps
     - +16.3 ps
   * - Hold
     - +9.4 ps
     - +9.6 ps
   * - Port skew at SS / TT / FF
     - 18.6 ps at SS
     - 11.1 / 9.1 / 8.9 ps of 45.5
   * - Clock slew at TT
     - 39.2 ps
     - 27.8 ps of 60
   * - IR drop VDD / VSS
     - 0.30% / 0.25%
     - 0.26% / 0.24% of 0.5%
   * - Power on the workload at TT
     - 11.3 mW
     - 11.2 mW
   * - Die area
     - 6,274 um2
     - 6,274 um2 of 6,350
   * - Synthesized cells
     - 24,671
     - 24,605

The mutant check still lists survivor 96 (the pipeline gate's enable held
at 1), which no test at the ports can see; the project's clock-gate check
(``make gating``) catches it in every run of both benches.

Not checked here: flat timing with these views, which needs the top of run
top-11.
