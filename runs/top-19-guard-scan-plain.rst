Top: the guard's rule, plain synchronizer stages, and closure by a threshold swap
===============================================================================

Run top-19 is the top of release 1.0.2. It was built from the RTL with the
flow of commit 68fe960 on run tile-12's views, in the build folder of this
checkout (linked to ``/var/cache/hailar/main-build``), from 22:41 UTC on
2026-12-22 on this machine (AMD EPYC, ``nproc`` 15) at the pinned thread
counts (4, and 12 for detailed routing), beside run top-17 and a tile ECO
(load average 16 to 25). The flow reached the views at 00:25 UTC. The
synthesis netlist is run top-18's (sha256 ``eaa07376...``, 8,342 cells).

What changed from run top-18
----------------------------

Run top-18 stopped in its first ECO pass in all three clones of release
1.0.2's flow-from-RTL check, because its guard refused hold at SS falling
from +30.6 to +23.0 ps while hold at FF, the worst hold, rose from +7.3
to +15.2 ps (*Release 1.0.2: the hand-off in the repository and rebuilds
from any path*). The guard (``flow/top/guard.tcl``) now refuses a corner's
fall beyond the stage's tolerance only where the corner ends below the
input's worst margin of the same check. Its self-test (``make
guard-selftest``, part of ``make checks-selftest``) has the cases
``above_worst`` (top-18's figures, kept) and ``below_worst`` (hold at SS
falling to +6.0 ps, refused). With the old rule restored, ``above_worst``
failed::

    above_worst: FAIL (faults: 1)
    below_worst: as it must ({hold slow fell from 30.6 to 6.0 ps, below the input's worst hold of 7.3 ps})

The path-independent synthesis names each synchronizer's second stage
``sync_q_reg``, where the older netlists had ``q_reg``. The scan swap's
pattern for flops that stay plain (``TOP_SCAN_PLAIN``) matched only the
old name, so the six second stages of run top-18 were swapped to scan
flops and put in the chains. The pattern now names ``sync_q_reg`` as
well, and the placement log of run top-19 reads::

    scan flops swapped: 1422
    flops kept plain: 12

The route stage repairs setup once more after the hold buffers of its
repair at global route are legalized, where SS is short of the stage's
10 ps margin (run top-17, *Top: the other netlist closed*). In run top-19
setup was +11.5 ps there, so that step did not run.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - DRC
   * - clock tree
     - +16.0
     - -0.5
     - +0.6
     -
   * - global route, balanced
     - -27.2
     - -5.0
     - -11.9
     -
   * - global route, repaired
     - +11.5
     - +53.2
     - +23.2
     -
   * - detailed route, extracted
     - -9.3 (TNS -17.0)
     - +29.1
     - +14.5
     - 0
   * - ECO, first pass
     - -9.9
     - +25.1
     - +12.1
     - 0
   * - ECO, second pass
     - -10.7
     - +24.9
     - +13.4
     - 0
   * - threshold swap, function
     - +14.5
     - +24.9
     - +13.4
     -
   * - threshold swap, shift hold
     - +14.5
     - +12.2 (shift)
     - +13.4
     -

Every guard kept its stage's result. After detailed routing the worst
path ran from ``u_tile4``'s ``res_data[18]`` through the argmax's
comparison into ``u_argmax.u_pair2.data_q_reg[3]``. Its last two cells
were hold buffers of the repair at global route (``hold9616`` and
``hold7684``, BUFx2 RVT, 61.9 ps together), which the route stage's 30 ps
hold margin put there. The ECO's setup repair resized one cell and did not
close it (its repair judges new nets on placement estimates). The
threshold swap then turned the path's OR4x2 from RVT to LVT::

    swap: _13259_ OR4x2_ASAP7_75t_R to OR4x2_ASAP7_75t_L, setup u_argmax.u_pair2.data_q_reg[3]/D from -10.7 to 21.0 ps

In shift mode one swap took hold at SS from +2.4 to +12.2 ps.

``core_clk`` keeps ``CTS_NDR_0`` in the final database (``make
top-clock-root``): 107.5 um, of which 76.4 um on M4 and 21.3 um on M6,
with least side gaps of 54 nm on M2 and M3, 69 nm on M4, 72 nm on M5 and
96 nm on M6, at or above the rule's spacing on every layer.

Sign-off
--------

The whole sign-off with ``--record`` ran on this build at commit bdc17a0,
whose flow for the top is that of commit 68fe960, after run tile-12's
sign-off had passed in the same build folder::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-16
     - Run top-19
   * - Setup at SS, function (ps)
     - +12.7
     - +14.5
   * - Hold, worst (ps)
     - +10.2 (FF)
     - +12.6 (shift, SS)
   * - Hold at FF (ps)
     - +10.2
     - +13.4
   * - Port skew (ps)
     - 35.0
     - 24.4
   * - Clock slew at TT (ps)
     - 20.5
     - 24.2
   * - Static IR drop
     - 2.12%
     - 2.11%
   * - Power on the workload (mW)
     - 115.72
     - 114.96
   * - Own cells without taps and fill
     - 13,946
     - 14,527

``make checks`` passed every group on the same build: flat setup +4.2 ps
at SS, flat hold +27.6 ps at SS and +10.2 ps at FF, flat skew 54.6 ps at
SS and 45.6 ps at FF over 17,811 flops, 12 plain synchronizer flops and
none in a chain.

The router's stop at a worker edge
----------------------------------

``make top-route-retry`` ran an incremental global and detailed route of
the final database with no edit, on 4 threads and 12 for detailed
routing, beside the release sign-off::

    route retry: ran through in 2250 s, 0 violations

The stop (DRT-1231 on a pin that an existing wire enters at a worker's
edge), seen on the routed databases of runs top-08 and top-10, did not
recur here, nor on the databases of runs top-14, top-16 and top-18, and
the databases where it was seen are gone. The tool item
``eco_router_access`` is therefore taken out of ``signoff/pending``. Both
ECOs still take off the wires that end on a pin at a worker's edge before
they route, and keep a retry that does the same for the nets the router
names, as a precaution whose cause was not reproduced.

What was not done
-----------------

A second build in another clone gave every database, the netlist and
the views byte for byte, and was stopped before its GDS and hand-off
collection (*Release 1.0.2: the hand-off in the repository and rebuilds
from any path*, A second build of the top). Why the route stage's hold repair put two hold buffers
on a path with 10 ps of setup to spare at global route was not examined.
