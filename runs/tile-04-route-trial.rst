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

Not run: fill and GDS on this database, the sign-off's layout and timing
checks, IR drop, scan stitching.
