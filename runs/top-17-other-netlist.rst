Top: the other netlist closed
=============================

Run top-17 takes the top netlist of a clean clone at a path of 41
characters (``tests/fixtures/hailar_smd_synth_41.v.gz``, 8,277 cells),
which the release of 1.0.1 had not closed, through the top's layout
stages. It is a proof of the flow, not a release layout. The first try, at
commit 3e7101e, stopped in the route stage, whose guard refused the repair
at global route for setup at SS falling from +1.9 to -17.0 ps. This record
covers the cause, the fix and the second try.

The second try ran in a clean clone of commit 68fe960 at
``/var/cache/hailar/t17`` with ``make top-handoff
TOP_NETLIST=tests/fixtures/hailar_smd_synth_41.v.gz``, on run tile-12's
build folder copied in with its stamps, from 22:41 UTC on 2026-12-22 at
the pinned thread counts, beside run top-19 (load average 16 to 25).

Cause
-----

The repair at global route first repairs setup and hold together. On this
netlist its hold repair found 1,838 endpoints short of the 30 ps margin at
FF, inserted 1,497 hold buffers and stopped at its buffer limit::

    [INFO RSZ-0046] Found 1838 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1497 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    route: repair stopped: RSZ-0060

The repair judges the buffers where it puts them, and detailed placement
then legalizes them among the cells the repair had sized in place. That
took setup at SS from about +10.5 ps (the repair's own figure before
legalizing) to -17.0 ps, which the guard then read against +1.9 ps at its
input.

Fix
---

The route stage (``flow/top/route.tcl``) reads setup at SS once more after
the legalization and repairs setup again, and routes the touched nets
incrementally, where it is short of the stage's 10 ps margin. On this
netlist::

    route: setup -17.0 ps at SS after legalizing the repair, repaired again
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    guard: route repair, tolerance 5.0 ps: setup slow 19.7 ps against 1.9 ps, hold slow 38.9 ps against -0.4 ps, setup fast 273.7 ps against 287.7 ps, hold fast 11.9 ps against -10.6 ps, limits broken on 0 pins against 0, 0 new

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - DRC
   * - clock tree
     - +12.9
     - +1.5
     - +6.1
     -
   * - global route, balanced
     - +1.9
     - -0.4
     - -10.6
     -
   * - global route, repaired
     - +19.7
     - +38.9
     - +11.9
     -
   * - detailed route, extracted
     - +32.0
     - +12.3
     - +1.1
     - 0
   * - ECO, first pass
     - +31.3
     - +16.4
     - +13.2
     - 0
   * - ECO, second pass
     - +31.0
     - +16.8
     - +14.1
     - 0

Both threshold swaps found nothing to do (0 swaps), and the final top has
13,876 cells of its own without taps and fill. Every guard kept its
stage's result. Where run top-16's flow on the same netlist had ended at
-2,054 ps after its second ECO pass, with hold buffers on nets that the
global route sent up the west edge, the ECO now estimates the nets it
makes from placement (commit d15996b). Here its first pass added 25 hold
buffers and its second none, and neither guided a net more than 10 um
beyond its pins (``eco: 0 nets guided more than 10 um beyond their
pins``).

Sign-off
--------

The whole sign-off ran in the clone on its build (``-j 6``), with the
sign-off folder of run tile-12 copied in from this checkout's build, whose
tile GDS the clone's top uses::

    PASS  crossings    7 of 7 items passed, 199 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  drc          3 of 3 items passed, 3164 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.031019, recorded as 0.012738 (within 0.0182)
    SIGNOFF FAIL hailar_smd (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, faults

It failed only ``rebuilt`` (the clone holds no hand-off folder, and its
views are not the committed ones) and ``record`` (its figures are not
those of the recorded run), with setup +31.0 ps at SS, hold +14.1 ps at
FF and 114.79 mW. ``crossings`` passed with the entry that names the core
side's synchronizer inputs ``d_reg``, on this netlist's ``d_reg[0]``.
``lock`` had nothing to compare in that clone.

``make checks`` was not run on this build, and the clone's flow was not
repeated.
