Release 1.0.1: clean clones and the release sign-off
====================================================

Release 1.0.1 is commit 8cc638f, with runs tile-11 and top-16. Every
clone below was a fresh ``git clone`` of the repository with its own empty
build folder (``build`` a link to a folder under ``/var/cache/hailar``),
built on this session's machine (AMD EPYC, ``nproc`` 15) on the thread
counts pinned in ``flow/settings.mk``, on 2026-12-21.

.. list-table::
   :header-rows: 1

   * - Clone
     - Path (characters)
     - Commit
     - Command
     - Result
   * - A
     - ``/var/cache/hailar/r103a`` (23), build folder
       ``/var/cache/hailar/r103a_build``
     - 47dcee2
     - ``make handoff TILE_RUN=tile-12 TOP_RUN=top-16`` under ``env -i``
       with ``PATH`` and a home of its own, 21:56 to 23:10 UTC
     - runs tile-11 (the same files as at commit 5559066) and top-16; the
       committed views and records come from this clone
   * - B
     - ``/tmp/hailar-rel-1.0.1-clone-b-with-a-path-of-another-length``
       (58), build folder ``/var/cache/hailar/r103b_build``
     - 47dcee2
     - ``make handoff`` with another home, ``LANG=C.UTF-8`` and an extra
       variable
     - the same tile; the top's synthesis gave 8,277 cells where clone A's
       gave 8,352, so the clone was stopped in the top's route stage
   * - C
     - ``/var/cache/hailar/r103c`` (23), build folder
       ``/var/cache/hailar/r103c_build``
     - 58be106, whose flow is that of 47dcee2
     - ``make handoff`` under ``env -i``, 22:39 to 23:55 UTC
     - every top database (synthesis to final) and all 24 hand-off files
       the same sha256 as clone A's
   * - D
     - ``/var/cache/hailar/r103d`` (23), build folder
       ``/var/cache/hailar/r103d_build``
     - 8cc638f, the release commit
     - ``make signoff SIGNOFF_ARGS=--release`` under ``env -i`` from the
       empty build folder, 23:43 to 01:12 UTC (88 minutes 34 seconds)
     - SIGNOFF PASS at both levels, ``rebuilt`` and ``record`` included;
       ``make checks`` and the hand-off comparison pass; every hand-off
       file the same sha256 as clone A's

Clone B's path length was chosen to test it; clones C and D sit at paths
of clone A's lengths, after clone B had shown that the top's synthesis
follows them (*Top: two clones that parted in synthesis, and hold at FF
after the ECO*; *Rebuild repeatability and the trunk balance's routing
stop*, The working folder).

Run top-16
----------

From clone A's logs (the same lines in clone C's)::

    synth: cells 8352 flops 1434 slvt 1625 (19.5%)
    global route repaired: setup slow 8.3 ps (tns 0.0), hold slow 26.4 ps (tns 0.0),
                           setup fast 262.0 ps (tns 0.0), hold fast -0.3 ps (tns -0.3)
    route: setup slow 10.4 ps (tns 0.0), hold slow 17.7 ps (tns 0.0), setup fast 284.3 ps,
           hold fast -1.1 ps (tns -1.1), drc 0
    eco: 0 trunk delay buffers out, 13 port leaf steps, 4 port leaves fed anew
    [INFO RSZ-0032] Inserted 99 hold buffers.
    (first pass) eco: setup slow 8.3 ps, hold slow 20.1 ps, setup fast 287.9 ps,
                 hold fast -4.1 ps (tns -10.7), drc 0
    (second pass) eco: 0 trunk delay buffers out, 0 port leaf steps, 0 port leaves fed anew
    [INFO RSZ-0032] Inserted 46 hold buffers.
    eco: setup slow 12.7 ps (tns 0.0), hold slow 31.1 ps (tns 0.0), setup fast 288.0 ps,
         hold fast 10.2 ps (tns 0.0), drc 0
    final: without taps and fill 13946, cell area 55311.0 um2

The swap stage found nothing to swap. The whole sign-off of clone A's
build, tile first and then top, each with its own output folder, before the
views were committed::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    figures: ... power_mw=115.72 period_ns=0.909 setup_slack_ns=0.012738 hold_slack_ns=0.010207 ...
    SIGNOFF FAIL hailar_smd (not signed off): 28 passed; failed: rebuilt, record;
      not applicable: lock, frozen, antenna, faults

``rebuilt`` and ``record`` compared with run top-14's views and figures.
The top's record was then written in a run of its own (``--record`` with
the groups bench, size, placement, routing, power, slack, exceptions,
constrained and record) and the views committed (commit fa9d4f9). ``make
checks`` on clone A's build passed every group: tile utilization 59.0%,
channels 8.26 um and 9.99 um, flat timing +8.0 ps setup at SS and +8.2 ps
hold at FF, flat skew 63.8 ps at SS and 53.0 ps at FF, SLVT 8.5% and
10.2%, scan chains and shifts, four-state reset, clock gating and the
views within 0.5 ps optimistic and 3.1 ps pessimistic at the top's ports
and 0.3 ps optimistic and 2.3 ps pessimistic at the tile's pins.

Release sign-off on clone C
---------------------------

Clone C's build folder began empty at commit 58be106 and held the whole
flow when the views of run top-16 were committed. At commit a28e628,
which differs from 58be106 in the committed views, the records and
documents only, ``git pull`` and ``make signoff SIGNOFF_ARGS=--release``
under ``env -i`` (23:55 to 00:22 UTC, 26 minutes 44 seconds) ran no flow
stage again, since every stage's stamp was unchanged, collected both
hand-off folders, and printed::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 12 files match views/smd_tile/manifest.tsv
    hailar_smd: pass, 12 files match views/hailar_smd/manifest.tsv

``rebuilt`` and ``record`` passed at both levels, every group of ``make
checks`` passed, and the command exited with status 0.

Release sign-off on clone D
---------------------------

Clone D is the release run: a fresh clone of the release commit 8cc638f
at ``/var/cache/hailar/r103d`` with an empty build folder, and ``make
signoff SIGNOFF_ARGS=--release`` under ``env -i`` with ``PATH``, a home of
its own and ``PYTHON_EXE``, from 23:43:30 to 01:12:05 UTC (88 minutes 34
seconds on 15 threads, with clone C's release sign-off and CI's ``make
test`` beside it for part of the time). It built both levels from the RTL
and printed::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 12 files match views/smd_tile/manifest.tsv
    hailar_smd: pass, 12 files match views/hailar_smd/manifest.tsv

``rebuilt`` and ``record`` passed at both levels, every group of ``make
checks`` passed (tile and top floorplan, flat timing and skew, SLVT share,
scan chains and shifts, four-state reset, reset folding, clock gating and
the view comparisons at the tile's pins and the top's ports), and the
command exited with status 0. The stages that repeated: every stage of
both levels; the tile's databases and hand-off files equal those of clones
A and C and of run tile-11 at commit 5559066, and the top's clock-stage,
routed and first-ECO databases and all its hand-off files equal clone A's.

What was not run
----------------

The release was not rebuilt on a machine with another CPU, nor from a
clone whose paths have other lengths than clone A's after clone B showed
that the top's synthesis follows them.

First build at commit f34917c (superseded)
------------------------------------------

The rest of this record is the first build of 1.0.1, runs tile-10 and
top-14, which ``make checks`` failed on the tile's utilization.


Runs tile-10 and top-14 are the layouts of release 1.0.1. They were built
twice from the RTL, in two fresh clones with empty build folders on this
session's machine (AMD EPYC, 15 threads, ``nproc`` 15), on the thread counts
pinned in ``flow/settings.mk``:

.. list-table::
   :header-rows: 1

   * - Clone
     - Path
     - Caller
     - Command
   * - A
     - ``/var/cache/hailar/r101a``
     - home ``/root``, the machine's locale
     - ``make signoff SIGNOFF_ARGS="--release --record"``, so every stage
       ran under make's nested call
   * - B
     - ``/tmp/hailar-rebuild-second-clone``
     - home ``/tmp/bhome``, ``LANG=C.UTF-8``, one extra variable
       (``HAILAR_EXTRA_SETTING``)
     - ``make handoff``

Both started at 16:18 UTC on 2026-12-21 from commit 5b7cf03. Clone A was
stopped 10 minutes in and started again from an empty build folder at
16:29 with ``--record`` added; its sign-offs then refused the two options
together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so clone A built the flow only. Both clones stopped at the same line of the
top's route stage, clone B at 17:44 (clone A was stopped at 17:50 in the
same stage, its log equal to clone B's up to there)::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental global route after the repair at global route had ended
with overflow. Commit e6b4746 follows such a route by a full one, and both
clones went on from the route stage at that commit with ``make -j3
handoff`` (17:51 UTC): the stamps of every earlier stage were unchanged, so
those stages were kept, and the tile's views were written again into the
same bytes. Both logs then show::

    route: the incremental global route ended with overflow, every net is routed again
    global route repaired: setup slow -41.7 ps (tns -213.1), hold slow 32.7 ps (tns 0.0), setup fast 259.0 ps (tns 0.0), hold fast 4.8 ps (tns 0.0)

with no overflow on any layer (6.72% of the resources used).

Repeatability
~~~~~~~~~~~~~

The two clones gave the same files. Every database of the top's flow
(placed, scanned, clock stage before and after the mirroring, balanced,
routed, after the ECO and the swaps, final) has one sha256 in both, and
their logs differ only in run times and in the ``*DATE`` line of the
build folder's own SPEF. All 24 hand-off files (GDS, abstracts, Liberty,
netlists with and without supplies, SPEF and SDC of both levels) are the
same bytes, and ``make handoff-compare`` in clone A against the committed
manifests printed::

    smd_tile: pass, 12 files match /work/main/views/smd_tile/manifest.tsv
    hailar_smd: pass, 12 files match /work/main/views/hailar_smd/manifest.tsv

The manifests were written in clone B (runs named tile-10 and top-14).
Clone A had its stages under make's nested call with the machine's home
and locale, clone B under a plain make with another home, locale, path
length and an extra variable. Both ran on this one machine, so a machine
with another CPU was not tried.

Clone B's flow took 170 minutes from synthesis to both hand-off folders
(16:18 to 19:09 UTC), with clone A beside it. The tile took about 42
minutes to its views. The top's route stage took 26 minutes to the
overflow stop, and after the fix 37 minutes to the full reroute and about
18 more in detailed routing.

Tile-10
~~~~~~~

The fixed environment gave the tile 25,318 cells after synthesis (run
tile-09: 24,605), 2.9% more, and the flow closed it without an ECO edit:

.. list-table::
   :header-rows: 1

   * - Stage (tile-10)
     - Figures
   * - Synthesis
     - 25,318 cells, 2,058 flops, 12.8% SLVT
   * - Placement
     - WNS +20.3 ps, 25,639 cells without taps, utilization 58.6%
       (7,053 cells mirrored in the mirroring session)
   * - Clock stage
     - setup +10.7 ps, hold +10.6 ps at SS and +1.2 ps at FF, skew
       227.6 ps, utilization 60.2% (7,482 mirrored)
   * - Routed and extracted
     - setup +15.4 ps, hold +12.7 ps at SS and +4.1 ps at FF, 0 DRC,
       26,346 cells without taps
   * - ECO
     - nothing to repair
   * - Final
     - 26,346 cells without taps and fill, cell area 3,646.7 um2,
       utilization 60.3%

The tile's sign-off figures were recorded in a run of their own on clone
A's build (``signoff run signoff/smd_tile.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained,record
--record``), every group passing::

    figures: bench_cycles=19626 synth_cells=25318 die_area_um2=6274 core_area_um2=6101.5
             cell_area_um2=3646.7 wire_length_um=1.3642e+05 power_mw=11.425 period_ns=0.909
             setup_slack_ns=0.015404 hold_slack_ns=0.004501 timed_endpoints=8290
             exceptions=2 excepted_endpoints=0

Top-14
~~~~~~

The top's synthesis gave 8,277 cells on the tile-10 views. Its stages, in
clone B's logs:

.. list-table::
   :header-rows: 1

   * - Stage (top-14)
     - Figures
   * - Placement
     - WNS +92.8 ps, 9,676 own cells without taps, 11.8% SLVT (3,303 mirrored)
   * - Scan
     - four chains of 355 or 356 top flops with eight tile hops each, one
       lockup latch
   * - Clock stage
     - setup +12.6 ps, hold +5.2 ps at SS and FF, 11,967 cells without
       taps (4,569 mirrored in the mirroring session)
   * - Trunk and port-leaf balance at global route
     - tiles minus top -39.7, -19.5 and -3.0 ps at SS with two delay
       buffers; port leaves -9.5 to +18.3 ps at SS after two rounds
   * - Global route, repaired (after the full reroute)
     - setup -41.7 ps (tns -213.1), hold +32.7 ps at SS and +4.8 ps at FF,
       no overflow
   * - Routed and extracted
     - setup -26.8 ps (tns -180.6), hold -2.0 ps at SS and -5.7 ps at FF,
       0 DRC; flat spread of the top's registers 102.0 ps at SS
   * - ECO
     - both trunk delay buffers out (tiles 41.8 ps after the top's mean),
       10 port-leaf steps and 4 leaves fed anew, 20 slew misses repaired,
       262 nets routed again: setup -26.9 ps, hold +32.5 ps at SS and
       +10.1 ps at FF, 0 DRC
   * - Threshold swaps
     - six cells of the functional setup paths to LVT, the first the
       winner's clock gate ``u_decide.u_cg_winner.u_icg`` (-26.9 to
       -7.0 ps): setup +6.1 ps; shift-mode hold +19.4 ps at SS and +8.7 ps
       at FF, no swap
   * - Final
     - 14,574 cells without taps and fill, cell area 54,780.3 um2

The full reroute after the repair at global route moved setup from the
repaired estimate to -41.7 ps, because the repair had been judged on the
incremental routes. Detailed routing recovered 15 ps of it, and the
threshold swaps the rest. A second repair after the full reroute was not
tried.

The port registers lie within 24.7 ps of the mean at SS, 16.8 ps at TT and
14.6 ps at FF (``port_spread_*.txt``), and the worst clock slew is 37.8 ps
at SS and 28.1 ps at TT.


Sign-off
~~~~~~~~

The views of both runs were committed (commits a2b2c03 and f34917c), and
in clone B, at commit f34917c, with the build folder of its flow::

    make signoff SIGNOFF_ARGS=--release

ran from 19:13:38 to 19:47:04 UTC (33 minutes) and exited with status 2.
Every stage's stamp was unchanged, so no stage ran again. Both sign-offs
passed under the release bars, ``rebuilt`` and ``record`` included::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  drc          3 of 3 items passed, 399 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        36 of 36 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 807 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=8267 die_area_um2=1.0275e+05 core_area_um2=99704
             cell_area_um2=1779.1 wire_length_um=1.7557e+05 power_mw=116.09
             period_ns=0.909 setup_slack_ns=0.006084 hold_slack_ns=0.008686
             timed_endpoints=8956 exceptions=16 excepted_endpoints=256 max_delays_ns=10.909
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults

``lock`` had nothing to compare in a clone outside the project's folder,
as in release 1.0's run. The top's record check compared with run
top-13's figures, which the new ones meet within 2% (setup +6.1 against
+11.5 ps, hold +8.7 against +7.8 ps, 116.09 against 114.57 mW). The tile's
compared with tile-10's own, recorded before. The hand-off comparison
passed::

    smd_tile: pass, 12 files match views/smd_tile/manifest.tsv
    hailar_smd: pass, 12 files match views/hailar_smd/manifest.tsv

``make handoff-compare-selftest`` on the top's hand-off folder of clone B
passed on an untouched copy and failed on each damaged one, as it must::

    changed_byte: fails as it must (hailar_smd: FAIL, 1 differing (...))
    handoff-compare-selftest: pass, the comparison passed on the copy and failed on each damage

``make checks`` failed two groups and passed the others:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - ``tile_floorplan``
     - FAIL: ``utilization    FAIL  60.3% against 58% +/- 2`` on the final
       tile (58.6% after placement)
   * - ``scan_chains``
     - FAIL at the top: every chain broken after its last top flop. The
       check gave up after 64 buffers between ``scan_en`` and the tiles'
       scan gates, where top-14 has 67. Commit 6b2a46f bounds that walk
       only against loops; ``make scan-chains`` on the same build then
       passed (four chains of 355 or 356 flops through all eight tiles),
       and a tile database with a chain cut still fails it.
   * - ``flat_timing``
     - pass: setup +6.1 ps at SS, hold +23.1 ps at SS and +8.5 ps at FF
   * - ``flat_skew``
     - pass: 84.8 ps at SS, 73.9 ps at FF over 17,811 flops
   * - ``view-compare``
     - pass: tile pins within +0.4 ps (optimistic) to -2.5 ps at SS and
       FF, ``res_data`` hold at SS within +0.4 ps; the top's ports from
       0.5 ps optimistic to 3.9 ps pessimistic at SS, TT and FF
   * - ``slvt_share``
     - pass: tile 8.7%, top 9.0%
   * - ``top_floorplan``, ``four_state``, ``reset_fold``, ``gating``,
       ``scan_shift``
     - pass

The tile's utilization is a miss of run tile-10: the fixed environment's
netlist has 2.9% more cells than run tile-09's in the same outline, and the
clock stage and repairs added 1.7 points. It is listed as open. The build
was not repeated with another outline or netlist.

After the release run, the top's figures were recorded in a run of their
own on clone B's build (the same ``--only`` groups and ``--record`` as the
tile's, 20:09 UTC), with the same figures as the release sign-off printed
(17 figures written to ``runs/signoff.csv``).

What was not run
~~~~~~~~~~~~~~~~

The release run did not start from an empty build folder: it judged the
build that clone B's flow had made at commits 5b7cf03 and e6b4746, after
the views were committed. A machine with another CPU was not tried. The
route stage on the database from before the overflow stop was not repaired
again after the full reroute.

