Tile: first clock tree and routing trial
========================================

The new stages (clock tree, routing with extraction) were first run in the
working tree on RTL that differs from the landed RTL: the interpolator
products had been cut to magnitudes of the outer weights, an edit that was
not carried through the mutant checks and did not land. The figures show that
the stages converge, and are not figures of the landed design.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the clock tree
     - After routing, extracted
   * - Setup at SS, WNS (TNS)
     - -43.5 ps (-56.7 ps)
     - -30.0 ps (-82.9 ps)
   * - Hold at SS / FF
     - +33.8 / +9.1 ps
     - +26.9 / +4.9 ps
   * - Setup at FF
     - +89.1 ps
     - +94.7 ps
   * - Setup skew reported
     - 219.4 ps
     - 219.6 ps
   * - Cells, all / without taps
     - 26,362 / 25,325
     - 26,408 / 25,371
   * - Utilization
     - 60.5%
     - 60.6%

Global routing ended without overflow (M2 42%, M3 53%, M4 15% of the
resources), and detailed routing fell from 3,929 violations in the first
iteration to 242 after the second and to 0 at the end::

    [INFO GRT-0096] Final congestion report:
    Total           766400        213563           27.87%             0 /  0 /  0
    route: ... drc 0, cells 26408, without taps 25371, slvt 10.5%, utilization 60.6%

The 219 ps of setup skew is measured from a flop on the free clock to the
pipeline's clock gate, so the gated branch is clocked late against the
registers that feed it; the setup misses follow from it and are the next
work on this stage, with the sign-off's timing of the routed tile.

The routed database was filled and streamed to GDS, and the sign-off's
placement, grid, routing, clocks, slack and electrical checks were run on it
(not drc or lvs). Placement, grid, routing and clocks passed: no router
violation, open or short, nothing above M6, port skew 17.3 ps at SS against
45.45 ps, clock slew 28.5 ps at TT against 60 ps. Slack and electrical
failed::

    fail setup/func/SS: -0.034956 ns (at least 0), rst_n to u_gate_input.u_icg/ENA;
        4 of 4024 endpoints miss, by 0.1026 ns in all
    fail slew/func/SS: 2016 pins over; worst u_corr.u_tree2.score_q_reg[1]/SE
    fail port_buffers: 2 ports meet logic with no buffer or pad between: ctl_first, smp_valid

The three other setup misses end at coefficient registers fed by the decode
of ``cfg_phase``. Both causes, the input gate's enable taken straight from
the ports and the decode in front of the pin-edge register, are in the landed
RTL too. Hold passed at SS, TT and FF (+30.5, +16.2, +6.6 ps). The floorplan
check failed utilization at 60.6% against 58 +/- 2, since the tree and 437
hold buffers added two points.

Not run: drc and lvs, IR drop, scan stitching.
