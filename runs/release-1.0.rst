Release 1.0: clean rebuild and release sign-off
===============================================

Release 1.0 is commit 5f56eab. This run built it from a fresh clone of that
commit with an empty build folder and judged it with the sign-off's release
bars, with the one command::

    make signoff SIGNOFF_ARGS=--release

on a machine with 15 threads (``nproc``). The flow ran on the thread
counts pinned in ``flow/settings.mk``: four threads a stage, detailed routing
on eight at the tile and twelve at the top. The tile's sign-off ran at -j 8
beside the top's flow, and the top's at -j 11 beside ``make checks``. The
command started at 08:28:40 UTC on 2026-12-21 and ended at 12:52:57 UTC
with exit status 2 (the target failed, see Sign-off), 264 minutes in all.
The caller's home was the machine's own (``/root``).

A first attempt of the same command with the home set to
``/tmp/rel_home`` was stopped in the tile's detailed routing, because its
tile netlist already differed from run tile-09's (24,546 cells after
synthesis against 24,605). The probe below found the cause.

Flow
----

The tile repeated run tile-09's build byte for byte: the synthesized,
placed and routed netlists and databases, the final netlist, the abstract,
the Liberty views and the constraints are the same files, and the GDS and
the three SPEF files differ only in the dates that they carry (compared
with the dates of the GDS library and structure records, and the SPEF
``*DATE`` line, masked). Its stage figures are those of run tile-09::

    cts:   setup slow 12.2 ps, hold slow 21.9 ps, setup fast 141.9 ps, hold fast 9.1 ps,
           skew 211.2 ps, cells 26613, slvt 8.6%, utilization 59.0%
    route: setup slow 16.0 ps, hold slow -9.4 ps, hold fast -15.8 ps, drc 0, cells 26633
    eco:   setup 16.3 ps, hold 9.6 ps, slew misses 0, capacitance misses 0, drc 0,
           nets routed again 14

The tile's flow took 96 minutes (synthesis at 08:28 to its hand-off views at
10:04 UTC), of which 43 in detailed routing and 37 in the ECO.

The top's synthesis, placement and scan insertion gave the same files as
run top-13's build. Its clock stage then parted from that build at its
last step: on the same placed and scanned database, with the same hold
buffers (1,294) and the same legalized wire length (161,744.2 um), the
detailed placer's mirroring turned 4,614 cells where run top-13's build had
turned 4,609. The global route that followed balanced the trunk with no
delay buffer (one in run top-13), and every later stage differed:

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Run top-13
     - Release run
   * - Global route, repaired: setup / hold at SS / hold at FF
     - +13.3 / +35.9 / +27.9 ps
     - +14.2 / +30.5 / +25.3 ps
   * - Routed: setup / hold at SS / hold at FF
     - -24.7 / -16.6 / -9.3 ps
     - +10.9 / -18.2 / -8.3 ps
   * - ECO trim: tiles against the top's mean at SS
     - +33.3 ps, one trunk delay buffer out
     - -23.0 ps, none out
   * - ECO trim: port leaves at SS
     - -28.5 to +59.8 ps, 13 steps, 4 leaves fed anew
     - -26.1 to +55.8 ps, 13 steps, 4 leaves fed anew
   * - After the ECO: setup / hold at SS / hold at FF
     - -5.9 / +21.1 / +13.8 ps
     - +5.8 / +18.9 / +14.2 ps
   * - Threshold swaps (functional setup, shift hold)
     - 1 and 1
     - none needed (shift hold +6.9 ps at SS, +14.5 ps at FF)
   * - Final cells without taps and fill, cell area
     - 14,678, 54,786.7 um2
     - 14,899, 54,802.6 um2
   * - Port registers from the mean arrival, SS / FF (``port_spread_*.txt``)
     - within 27.1 / 26.3 ps; mean 456.8 / 294.1 ps
     - within 26.4 / 19.6 ps; mean 465.2 / 301.4 ps

The clock stage was then run a third time on the release run's scanned
database, in a scratch folder at the same commit and thread count (``make
build/top/cts.odb``): its log equals the release run's up to the mirroring,
which turned 4,606 cells (wire length 160,307.7 um after it, against
160,311.4 um in the release run and 160,309.1 um in run top-13's build).
The mirroring's count is the first figure in the three logs that differs,
so the top's clock stage does not give the same database twice from the
same input, and the top's flow does not repeat from there on. Why the
detailed placer varies was not found. The tile's clock stage repeated.

Sign-off
--------

The tile's sign-off (10:05 to 10:18 UTC) printed, with every group
passed::

    PASS  slack        30 of 30 items passed, 138 s
    PASS  mutants      2 of 2 items passed, 786 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles=19626 synth_cells=24605 die_area_um2=6274 core_area_um2=6101.5
             cell_area_um2=3574.5 wire_length_um=1.3126e+05 power_mw=11.222 period_ns=0.909
             setup_slack_ns=0.016304 hold_slack_ns=0.009631 timed_endpoints=8290
             exceptions=2 excepted_endpoints=0
    SIGNOFF PASS smd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Its figures equal run tile-09's (``runs/signoff.csv``).

The top's sign-off (12:02 to 12:53 UTC, drc 51 minutes of it) failed one
group, the comparison of the built views with the committed ones of run
top-13, and passed every other::

    FAIL  rebuilt      1 of 6 items passed, 1 s
            fail views/hailar_smd/hailar_smd_FF.lib: 509 entries differ from
              build/handoff/hailar_smd/hailar_smd_FF.lib: hailar_smd/core_clk/capacitance
              (22.2382 against 23.9785), hailar_smd/core_clk/timing/cell_rise/values
              (258.59628 against 129.12949), ... and 504 more
            fail views/hailar_smd/hailar_smd_SS.lib: 651 entries differ ...
            fail views/hailar_smd/hailar_smd_TT.lib: 585 entries differ ...
            fail views/hailar_smd/hailar_smd_func.sdc: differs from build/handoff/hailar_smd/hailar_smd_func.sdc
            fail views/hailar_smd/hailar_smd_shift.sdc: differs from build/handoff/hailar_smd/hailar_smd_shift.sdc
    PASS  slack        36 of 36 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 3051 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=8342 die_area_um2=1.0275e+05 core_area_um2=99704
             cell_area_um2=1801.5 wire_length_um=1.7499e+05 power_mw=114.58
             period_ns=0.909 setup_slack_ns=0.005842 hold_slack_ns=0.006606
             timed_endpoints=8956 exceptions=16 excepted_endpoints=256 max_delays_ns=10.909
    SIGNOFF FAIL hailar_smd (not signed off): 30 passed; failed: rebuilt;
    not applicable: frozen, antenna, faults

The abstract is the same file; the Liberty views and the constraints
differ, since the layout does. Among the differences, the views' shortest
clock-tree path from ``core_clk`` is 129.1 ps at FF and 195.0 ps at SS in
the rebuild, against 258.6 and 377.9 ps in run top-13's; which register
sets it was not examined. The record check compared the figures with run
top-13's and passed:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run top-13
     - Release run
   * - Setup at SS
     - +11.5 ps
     - +5.8 ps
   * - Hold, worst of both modes and corners
     - +7.8 ps (shift, SS)
     - +6.6 ps (shift, SS; functional +18.6 ps at SS, +13.9 ps at FF)
   * - Port skew
     - 27.1 ps
     - 26.4 ps
   * - Clock slew at TT
     - 23.7 ps
     - 24.0 ps
   * - Static IR drop
     - 2.24%
     - 2.24%
   * - Power on the workload at TT
     - 114.57 mW
     - 114.58 mW
   * - Engine bounding box
     - 102,751 um2
     - 102,751 um2
   * - Top's own placed cells
     - 14,668
     - 14,889
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.8%, 98.5%
     - 99.8%, 98.5%

The release bars thus pass at the tile on the rebuild and at the top on run
top-13's build (below), and the top's rebuild fails them only in the
comparison of its views. No row was added to ``signoff/pending`` for it: a
row there under ``hailar_smd:rebuilt`` fails every sign-off of run top-13's
build, whose views are the committed ones (``signoff run
signoff/hailar_smd.toml --only lock,rebuilt`` with such a row on that build:
"nothing fails under the pending row hailar_smd:rebuilt: remove the row").

Project checks
--------------

``make checks`` ran beside the top's sign-off and passed every group on the
rebuild::

    flat_timing      pass  setup at SS: worst slack 7.2 ps, total negative slack 0.0 ps
    flat_timing      pass  hold at SS: worst slack 21.2 ps, total negative slack 0.0 ps
    flat_timing      pass  hold at FF: worst slack 9.6 ps, total negative slack 0.0 ps
    flat_skew        pass  core_clk at SS: 68.0 ps over 17811 flops, at most 100
    flat_skew        pass  core_clk at FF: 89.2 ps over 17811 flops, at most 100
    slvt_share       pass  smd_tile: 2267 SLVT of 25603 cells, 8.9% against at most 32%
    slvt_share       pass  hailar_smd: 1414 SLVT of 14889 cells, 9.5% against at most 32%
    four_state, reset_fold, scan_chains, scan_shift, gating, tile_floorplan,
    top_floorplan: pass

Run top-13 gave 11.5, 25.2 and 9.6 ps, and 74.7 and 68.1 ps of skew.

Hand-off views
--------------

The tile's hand-off views are those of run tile-09 (the text views the
same bytes, the GDS and SPEF files equal with their dates masked). The
top's differ: its netlists, Liberty views, constraints, GDS and SPEF files
are those of another layout. The views of release 1.0 stay those of runs
tile-09 and top-13, whose sums the committed manifests give (*Hailar-SMD
release notes*).

.. image:: img/release_top_final.png
   :width: 100%

The top of the release run, final database (``flow/picture.tcl``).

The release bars on run top-13's build
--------------------------------------

Before the clean rebuild ended, the top's release bars were also run on the
build of runs tile-09 and top-13, whose stage inputs equal those of commit
5f56eab (every stage's stamp was recomputed from the commit and matched):
``signoff run signoff/hailar_smd.toml --release -j 4`` at low priority
beside the rebuild, in a checkout at 5f56eab when it started. The one
commit made while it ran changed the Yosys home in ``flow/settings.mk``,
which the sign-off does not read.

It ran from 08:14 to 09:59 UTC on 2026-12-21 (105 minutes) and printed::

    PASS  slack        36 of 36 items passed, 517 s
    PASS  clocks       16 of 16 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 4564 s
    PASS  drc          3 of 3 items passed, 6269 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=8342 die_area_um2=1.0275e+05 core_area_um2=99704
             cell_area_um2=1785.6 wire_length_um=1.7435e+05 power_mw=114.57
             period_ns=0.909 setup_slack_ns=0.011545 hold_slack_ns=0.007773
             timed_endpoints=8956 exceptions=16 excepted_endpoints=256
    SIGNOFF PASS hailar_smd: 31 passed; not applicable: frozen, antenna, faults

Every figure equals run top-13's (``runs/signoff.csv``).

Synthesis and the home folder
-----------------------------

Yosys keeps its command history under ``HOME``, and the length of that path
alone moved the tile's netlist. Tile synthesis of commit 5f56eab
(``make build/tile/synth.v`` in fresh clones), with nothing else changed:

.. list-table::
   :header-rows: 1

   * - Home
     - Tile cells after synthesis
     - Netlist
   * - ``/root`` (5 characters, the machine's own)
     - 24,605
     - the same bytes as run tile-09's build
   * - ``/tmp/h`` (6)
     - 24,605
     -
   * - ``/nonexistent`` (12) given to Yosys alone, caller's home ``/tmp/abcdefgh``
     - 24,605
     - the same bytes as run tile-09's build
   * - ``/root``, with an environment variable of 23 characters added
     - 24,605
     -
   * - ``/tmp/rel_home`` (13), twice
     - 24,546 both times
     -
   * - ``/tmp/abcdefgh`` (14)
     - 24,546
     -
   * - unset for Yosys alone, caller's home ``/tmp/abcdefgh``
     - 24,734
     -
   * - ``/tmp`` given to Yosys alone, caller's home ``/tmp/abcdefgh``
     - 24,605
     - the same bytes as run tile-09's build

The logs of the two netlists agree up to the techmap step after the coarse
synthesis, where the cell counts first part (39,269 against 39,272 cells),
so the mapping depends on the heap's layout, which a longer history path
moves. The top's netlist did not move: with the home ``/root`` and
``/tmp/abcdefgh`` it came out the same bytes as run top-13's build (8,352
cells). The flow now gives Yosys the fixed home ``/tmp`` (commit 625313f,
after the release; ``flow/settings.mk``), which reproduced the tile's
netlist under a long home. Other differences in the environment that move
the heap, such as the length of the kit's paths on another machine, are not
covered by that and were not tried. CI's home is a temporary folder of 19
characters, so before that commit CI's early tile flow started from the
24,546-cell netlist.
