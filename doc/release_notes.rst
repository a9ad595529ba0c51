Hailar-SMD release notes
========================

Release 1.0.4
-------------

Release 1.0.4 is commit 0f8d9df. Its hand-off files in ``views/`` are
those of release 1.0.3 (runs tile-13 and top-20) byte for byte, with the
same manifests. The RTL is that of commit 7cd79ca, and no target of the
specification moved.

Changes since release 1.0.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top passes its ``TEMPLATE_LEN`` to the eight tile instances. Before,
  an RTL simulation of a top built at another length used tiles of
  L = 40, which scored every hypothesis two slots late at L = 32. The
  top's synthesis reads the tile's black box from its RTL and drops the
  parameter from the hardened instances, and still stops unless the tile
  view was built at the same length. At L = 40 the top's synthesis
  netlist is the same bytes, so the layouts of release 1.0.3 stand.
- ``make test`` runs the top's testbench built at L = 32 on cases made for
  that length (``make test-length``), which fails on the RTL of release
  1.0.3 and passes on this one.
- The reset-fold check reads the tile stub with its parameter.
- *Hailar-SMD interface*, *Hailar-SMD integration* and *Hailar-SMD
  specification* give exact cycles for ``dly_valid`` after a write to
  DELAY, the STATUS bits, PEAK and SYNC_COUNT, outputs in a core reset,
  the first access that surely succeeds after the resets (66 ``core_clk``
  and 4 ``pclk`` cycles), the slowest ``pclk`` (``core_clk``/20), and the
  tile's slot extent and sums.

This is recorded in *Tiles at the top's template length*.

Verdicts
~~~~~~~~

A fresh clone of commit 0f8d9df at a path of 31 characters with an empty
build folder ran ``make signoff SIGNOFF_ARGS=--release`` from 17:49 to
18:34 UTC on 2026-12-23 (45 minutes), beside three flows from the RTL, and
printed::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 14 files and their committed copies match views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match views/hailar_smd/manifest.tsv

``equiv``, ``rebuilt`` and ``record`` passed at both levels, and every
group of ``make checks`` passed. ``lock`` had nothing to compare in that
clone; the ``--record`` sign-off of the same layouts in this checkout's
build at commit cc067b2 passed it, with every figure unchanged.

What is open
~~~~~~~~~~~~

The items of release 1.0.3 below, less the first: three clean clones of
commit 73905e2 built both levels from the RTL and matched every hand-off
file of the manifests, the databases included (*Release 1.0.3: final
databases without router data, and three rebuilds from the RTL*). No tile
was built at L = 32, and the top's bench at L = 32 plays the workload and
combine cases only.

Release 1.0.3
-------------

Release 1.0.3 is commit 7998757, with the hand-off files of runs tile-13
and top-20 committed in ``views/``. Those runs are the layouts of release
1.0.2 (runs tile-12 and top-19): placement, wiring, GDS, netlists,
parasitics, views, constraints and chain lists are the same bytes, and
only the two final databases changed. The RTL is that of commit 3735969,
and no target of the specification moved.

Changes since release 1.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The final stages write each level's database without the detailed
  router's pin access points, and with every instance's access class
  reset (``flow/final_db.tcl``). OpenROAD 26Q2's incremental pin access
  stores the access points of the classes that an edit makes in the
  order of the classes' heap addresses, so that rebuilds of one commit wrote databases that
  differ in that data alone: three clones' routed tile databases were
  three different files with one DEF, and became the same bytes once
  cleared. The databases are 57.9 MB (tile) and 161.7 MB (top), 11.1 and
  26.7 MB compressed. A ``detailed_route`` on them computes the access
  points first.
- The tool item ``balance_clock_root`` was tried again on the clock-stage
  database of run top-17: one round, routed without a stop.

This is recorded in *Final databases without the router's pin-access
data (runs tile-13 and top-20)* and *Release 1.0.3: final databases
without router data, and three rebuilds from the RTL*.

Runs, figures and files
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-offs of runs tile-13 and top-20 with ``--record`` passed
(SIGNOFF PASS smd_tile, 28 passed; SIGNOFF PASS hailar_smd, 30 passed)
and gave the figures of release 1.0.2 to the last digit, and every group
of ``make checks`` passed on their build. The files and sums are those
of release 1.0.2 below, except the two databases, quoted from the
committed manifests:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
     - Committed as
     - Committed sha256
   * - ``smd_tile.odb`` (run tile-13)
     - 57,918,053
     - ``bfa8d3d5175d98c271f31e0a414ad3e38f267d568ad46e3ca2c5d94e96cf3834``
     - ``smd_tile.odb.gz``
     - ``709c839836a9f7b02ce71f15fc83e86951cd4d7323bd1860bd67892afdfd8aab``
   * - ``hailar_smd.odb`` (run top-20)
     - 161,672,909
     - ``18b53ef1601118bf5034a5841acab8446c4fd5207b7e6d1a8581fd2c5bba981d``
     - ``hailar_smd.odb.gz``
     - ``f11fa6af6856d4115d81e902fbc3b11f146cf322849b477a937d8a9797660833``

The manifests name runs tile-13 and top-20 and commit 78d4816 for every
file.

Verdicts
~~~~~~~~

From the run record *Release 1.0.3: final databases without router
data, and three rebuilds from the RTL*: a fresh clone of commit 7998757 at
a path of 31 characters with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` in 92 minutes, beside three flow-from-RTL
clones, and printed::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 14 files and their committed copies match views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match views/hailar_smd/manifest.tsv

``rebuilt`` and ``record`` passed at both levels, and every group of
``make checks`` passed. Three clean clones of commit 78d4816 built
the tile from the RTL with every hand-off file equal to this release's,
and the top's routed database of run top-19 in all three; the top's
hand-off files from the RTL were not reached when these notes were
written.

What is open
~~~~~~~~~~~~

- The top's flow from the RTL has not been shown to give this release's
  top hand-off files in three clones: they were equal up to the routed
  database, and the ECO passes had not ended when these notes were
  written. A second build of run top-19 in
  one clone gave its databases, netlist and views byte for byte, short of
  its GDS (*Release 1.0.2: the hand-off in the repository and rebuilds
  from any path*).
- Repeatability on a machine with another CPU was not tried.
- The tool item ``balance_clock_root`` in ``signoff/pending`` (GRT-0183
  on a ruled ``core_clk`` in an incremental global route, not seen again
  on the clock-stage databases of runs top-19 and top-17).
- The tile's setup margin is +0.9 ps, since its ECO's repair stops with a
  few endpoints short of its margin.
- The final databases hold one freed table slot for each access point
  that the router made; a rebuild whose router made another number of
  points would write another database.
- The tile's pipeline-gate mutant survives the sign-off's mutant check;
  the project's clock-gate check catches it.
- The SRAM has no layout and a typical view only; capture across the two
  clock domains with one tester clock, and the change of ``scan_en``, are
  not timed.

Release 1.0.2
-------------

Release 1.0.2 is commit 1a48758, with the hand-off files of runs tile-12
and top-19 committed in ``views/``. It replaces release 1.0.1 (runs
tile-11 and top-16), whose GDS, netlists and parasitics were not in the
repository when it was released and whose top could be rebuilt only from
clones whose paths had the release build's lengths. The RTL is that of commit 3735969, and no
target of the specification moved.

Changes since release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every hand-off file is in the repository. ``views/LEVEL`` holds the
  GDS, the final database, the final netlist, the netlist with supplies,
  the synthesis netlist and the parasitics compressed with ``gzip -n``,
  and the abstract, Liberty views, constraints and chain lists as text.
  The kit has one set of extraction rules, so one nominal SPEF serves
  the SS, TT and FF libraries. ``make signoff`` unpacks the committed
  databases and netlists, writes the GDS, parasitics and views from them
  and judges them; ``make rebuild`` builds both levels from the RTL and
  judges that build in the same way.
- Synthesis splits one wire at a time in name order. ``splitnets`` had
  made its new wires in heap order, which followed the lengths of the
  checkout's and build folder's paths, so that one RTL gave two top
  netlists (8,352 and 8,277 cells).
- The closing stages (the route stage's repair at global route, both ECO
  passes and the threshold swaps) compare their result with their input
  and stop the flow, keeping no output database, where a corner falls by
  more than 5 ps to below the input's worst margin of the same check, or
  a pin newly breaks a slew or capacitance limit. On the other top
  netlist the flow had gone on to GDS with setup at -2,054 ps.
- The route stage repairs setup once more after its hold buffers are
  legalized, where setup at SS is short of the stage's margin. On the
  other netlist the legalization of 1,497 hold buffers had taken setup
  from +10.5 to -17.0 ps (run top-17).
- The top's ECO estimates the nets it makes from placement. Without that
  source its second pass had routed hold buffers' nets far up the west
  edge, with 1.25 ns slews.
- The top's trunk balance judges the clock nets routed in detail and
  extracted, with every clock rule kept, and ``core_clk`` keeps its
  double-spacing rule ``CTS_NDR_0`` to the final layout. Release 1.0.1
  had routed it at default width and spacing.
- The tile's ECO repairs in up to three rounds on the extracted layout of
  the round before, and stops the flow on any miss it leaves. Each
  round's extraction runs in a session of its own, so that the tile's
  database carries no extracted parasitics (60.3 MB against 81.1 MB).
- The synchronizers' second stages (``sync_q_reg`` in the new netlists)
  stay plain flops at the scan swap, and the crossing configuration names
  the core side's synchronizer inputs as the new synthesis names them.
- The tile's stage summaries print the spread of the clock's arrival at
  the flops beside the tool's worst pair skew, which pairs a flop with a
  clock gate and adds the uncertainty.
- The router's stop on a pin without an access point (DRT-1231) is no
  longer a tool item: an incremental route of run top-19's final database
  with no edit ran through with no violation, as on the databases of runs
  top-14, top-16 and top-18. The ECOs keep their removal of wires that end
  at a worker's edge, and their retry, as a precaution.

These are recorded in *Synthesis independent of the checkout's path*,
*Top: the clock root keeps its spacing rule, and the trunk balance judges
routed clock nets*, *Tile: the path-independent netlist, and an ECO that
repairs in rounds*, *Top: the other netlist closed*, *Top: the guard's
rule, plain synchronizer stages, and closure by a threshold swap* and
*Release 1.0.2: the hand-off in the repository and rebuilds from any
path*.

Runs and figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, run tile-12
     - Top, run top-19
   * - Setup at SS (ps)
     - +0.9
     - +14.5
   * - Hold, worst (ps)
     - +10.2 (FF)
     - +12.6 (shift, SS)
   * - Port skew (ps)
     - 17.1
     - 24.4
   * - Clock slew at TT (ps)
     - 28.8
     - 24.2
   * - Static IR drop
     - 0.28%
     - 2.11%
   * - Power on the workload (mW)
     - 11.29
     - 114.96 (engine)
   * - Cells without taps and fill
     - 25,965
     - 14,527 own

Hand-off files
~~~~~~~~~~~~~~

*Hailar-SMD integration*, section Hand-off views, describes each file. The
sums below are quoted from the committed manifests. The GDS and SPEF
carry no dates.

``smd_tile``, run tile-12, collected at commit 54fa110 (``views/smd_tile/manifest.tsv``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
     - Committed as
     - Committed sha256
   * - ``smd_tile.gds``
     - 38,032,948
     - ``533f0cdc7102097969473134078ba87ced1b457b3cf2e7fcd205520d2f8540d7``
     - ``smd_tile.gds.gz``
     - ``a70a2fe286a05358ab7b88fc0bf3df823161f6830dd80dc4b5003e1d0c9c480e``
   * - ``smd_tile.odb``
     - 60,306,041
     - ``a617876695d9c6c1b2f372fb9e45af95a4002a720655fb846ec29258ed902e75``
     - ``smd_tile.odb.gz``
     - ``006c17609dc24e58ff3f8b215d5d96505f72075260706e54a2553338579efeec``
   * - ``smd_tile.lef``
     - 29,969
     - ``ee4b164373abb8f864c28b77fd55fed0212f24a4cc7bcca8b23edd67938f8a40``
     - as is
     - same
   * - ``smd_tile_SS.lib``
     - 451,473
     - ``15bc4f81e9a6ecc51f0577964d366c30b81314a36f5b162f919331817cb8bab9``
     - as is
     - same
   * - ``smd_tile_TT.lib``
     - 447,667
     - ``bbe9c956eaa4ddbdc2ce01a7fbcd74b688207eeb009bcd43b9ab9acf87c5c5a7``
     - as is
     - same
   * - ``smd_tile_FF.lib``
     - 443,943
     - ``bf97fc532630eb9cbff5601149d3a88c49609f2900f4b9fd4ebfef0b4acd3893``
     - as is
     - same
   * - ``smd_tile.v``
     - 2,759,912
     - ``42cb25d6f9fd53f86baf171be42d4c940bfaaebe6c235d748095d6a49739f2d8``
     - ``smd_tile.v.gz``
     - ``f14567f37a7c70fdb1d8d94604fcf0b57e85c81bdae9b705e7440a75ec5f062b``
   * - ``smd_tile_pg.v``
     - 3,538,904
     - ``e55248fc15a6a74784b7e5438d8539464e28f8a0a3ac1da56246fc3f336234f8``
     - ``smd_tile_pg.v.gz``
     - ``ab21a51616fd4b0e44a7a4805e3c564662042d092953b54a449d353bef1ef444``
   * - ``smd_tile_synth.v``
     - 2,837,016
     - ``698a1542f723073804db71e72d452280b0fa0ace9e0e21e5594cdea39b4d4871``
     - ``smd_tile_synth.v.gz``
     - ``e7cd2af6963349f8975738e2d0d90452c91d0ec4801fa2af30a410dc66e801d6``
   * - ``smd_tile_nominal.spef``
     - 40,181,108
     - ``f6828a7936775323973596a47a19c3c23010358b795e29c813e7ea4e2decc529``
     - ``smd_tile_nominal.spef.gz``
     - ``4b80d490a5367ccc6c97f038567c53df8380d04b40858b71447a1d1b0ca44a07``
   * - ``smd_tile_func.sdc``
     - 77,696
     - ``1f3e4ac5956b7585dd5713109b6a3dece803f8311cd65abcf298c66c46cb9335``
     - as is
     - same
   * - ``smd_tile_shift.sdc``
     - 76,133
     - ``f4adc092c3333dff9a1239882108556c65bb48afe5e09f8c7abb241576a4ebf6``
     - as is
     - same
   * - ``smd_tile_chains.tsv``
     - 63,762
     - ``039c3e8967204d8b5f33e3f73003da9dd997f4decf0820037297e0d4bbc1796f``
     - as is
     - same
   * - ``smd_tile_slices.tsv``
     - 87,908
     - ``a62b7dcd4b6aa14e6efc7f8f0cbc06a02a2ec3ef57c207b0ab53ffc4442c9c45``
     - as is
     - same

``hailar_smd``, run top-19, collected at commit bdc17a0 (``views/hailar_smd/manifest.tsv``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
     - Committed as
     - Committed sha256
   * - ``hailar_smd.gds``
     - 99,890,008
     - ``1bb3abaa01291aec9ae848a1e9cdff4fb442e6294dd04deb1790c7b27f068783``
     - ``hailar_smd.gds.gz``
     - ``073a523b7fd1b7feec69f4a1758436988b6e781d6d878c32e761fb996f427f3c``
   * - ``hailar_smd.odb``
     - 163,108,853
     - ``ac89867dae431318d07e8c75b58309d532b8d9468a350930e3544ff390722e52``
     - ``hailar_smd.odb.gz``
     - ``9ff6b26421daf75dd133a8b725d32d24ffd2255d8ed8726c675d7d93703ee5ef``
   * - ``hailar_smd.lef``
     - 52,136
     - ``d5ec6cf132ee67a583d0c1f9c59e67cd0062fc705ac80d6bb33ef144f7c576c6``
     - as is
     - same
   * - ``hailar_smd_SS.lib``
     - 913,815
     - ``9dca7a10c715a3a3c482b37a780991ddf52aa3d0d8ad7e86b9b8b4d3cab11428``
     - as is
     - same
   * - ``hailar_smd_TT.lib``
     - 913,289
     - ``e6e1f53902f7c1f1bbc610e85004dc7d7b8f70a4415261dc49051d85db731d1d``
     - as is
     - same
   * - ``hailar_smd_FF.lib``
     - 912,198
     - ``6324636ff853a383eaa08cda04e5c990753f4aae74c3089e35cc795d4142aaa0``
     - as is
     - same
   * - ``hailar_smd.v``
     - 1,549,484
     - ``8b1c939d72bf3823a067115e922a45f794313c541bacc9cab980b8dece996a89``
     - ``hailar_smd.v.gz``
     - ``a1f7f19b48a527b28c4124b20221851da0621aaaf2a2c302804b5f34e8238102``
   * - ``hailar_smd_pg.v``
     - 1,985,336
     - ``ca09e9269376d6d21fdb079097cee8d8787344d2217ef045bba3e08231335c67``
     - ``hailar_smd_pg.v.gz``
     - ``e04c8b0e6ab76fb1b06cdc45fc9447c3936473273923490179a69d7bc9b2c195``
   * - ``hailar_smd_synth.v``
     - 1,084,772
     - ``eaa07376237c603dbbf6a2a6ca7b0efeb21849bd9118ec48574026acbace0b23``
     - ``hailar_smd_synth.v.gz``
     - ``2885acca75ae2bc3b6cbc80a70636518c587539efa8ca984d8af25dc558ac4c7``
   * - ``hailar_smd_nominal.spef``
     - 32,635,758
     - ``2eb9b5cff74cf2b7e6fef69192977f8bf9148652a53a08db428c996ad524a2b9``
     - ``hailar_smd_nominal.spef.gz``
     - ``0896ba799faf68b205922e3fc54b78dadc814bd75cfafb5ff20c0540df693693``
   * - ``hailar_smd_func.sdc``
     - 121,977
     - ``495fd40f18f74cbba9c0a37131f1594d09268ebe60109a6dafc6980441ef5be3``
     - as is
     - same
   * - ``hailar_smd_shift.sdc``
     - 126,004
     - ``fb272a39597d979f0a7969dac02d4cb7ecdc9144539242e4b48bc669c36fbde1``
     - as is
     - same
   * - ``hailar_smd_chains.tsv``
     - 54,998
     - ``a3e6eb8911dbc05780cf0ad611f7f8d814fa1f4b8a65e2695ae1d6b014e7f16b``
     - as is
     - same

Verdicts
~~~~~~~~

From the run record *Release 1.0.2: the hand-off in the repository and
rebuilds from any path*: a fresh clone of commit 1a48758 at a path of 35
characters with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` in 35 minutes and printed::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 14 files and their committed copies match views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match views/hailar_smd/manifest.tsv

``rebuilt`` and ``record`` passed at both levels, and every group of
``make checks`` passed. ``make signoff`` judges the committed layout and
runs no synthesis, placement or routing. The flow from the RTL gave the
same synthesis netlists and tile hand-off files (but the database's
access-point order) in three clones of commit 3e7101e; the top of this
release was built from the RTL in one clone.

What is open
~~~~~~~~~~~~

- The tile's final database differs between clones in the stored order
  of one cell's pin access points, while every other hand-off file
  repeats. A second build of the top from its synthesis in another clone gave the same databases, netlists and views byte for byte up to the views; its GDS and hand-off collection were not reached.
- Repeatability on a machine with another CPU was not tried.
- The tool item ``balance_clock_root`` in ``signoff/pending`` (GRT-0183
  on a ruled ``core_clk`` in an incremental global route, not seen again
  on this release's databases).
- The tile's setup margin is +0.9 ps, since its ECO's repair stops with a
  few endpoints short of its margin.
- The tile's pipeline-gate mutant survives the sign-off's mutant check;
  the project's clock-gate check catches it.
- The SRAM has no layout and a typical view only; capture across the two
  clock domains with one tester clock, and the change of ``scan_en``, are
  not timed.

Release 1.0.1
-------------

Release 1.0.1 is commit 8cc638f, with the hand-off files of runs tile-11
and top-16. It replaces the layouts of release 1.0: those of runs tile-09
and top-13 lay only in the build folder of the machine that made them,
which is gone, and the flow's changes below give every stage a new input
from synthesis on. The RTL is that of commit 3735969, and no target of the
specification moved.

A first build of 1.0.1 (commit f34917c, runs tile-10 and top-14) passed
the sign-off at both levels but failed ``make checks`` on the tile's
utilization (60.3% after routing against 58% with a tolerance of 2). It
is superseded; its tag is now ``v1.0.1-rc1``, and ``v1.0.1`` names commit
8cc638f.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every Yosys, OpenROAD and KLayout call runs through ``flow/tool.sh`` in a
  fixed environment with the stage's own variables only. The tile's netlist
  had followed the caller's home, locale and make variables (24,408 to
  25,318 cells from one RTL). In the fixed environment it has 25,318 cells.
- The detailed placer's mirroring runs in a session of its own after each
  placement and clock stage. Inside the stage it broke ties by heap address
  and turned 4,606 to 4,614 of the top's cells on one input.
- The GDS and SPEF files are collected without dates, and ``make
  handoff-compare`` compares every hand-off file with the committed
  manifests. ``make signoff`` runs it last.
- The top's trunk balance routes ``core_clk`` without the clock tree's
  double-spacing rule, since the incremental global route stopped on it
  with GRT-0183 in a clean rebuild at commit 5aa7101 (a tool item in
  ``signoff/pending``). The top's route stage follows an incremental global
  route that ends with overflow (GRT-0116) by a full one.
- Both levels' Liberty views take every setup and hold table and every
  clock-to-output from the writing session's own derated timing. Each
  output has a late and an early clock-to-output arc, the early one under
  ``sdf_cond : "early"``, so that hold through a view is timed with the
  early arrival. The top's outputs carry no pin capacitance. ``make
  view-compare`` judges the top's ports at SS, TT and FF as well as the
  tile's pins, and is part of ``make checks``.
- The tile is the widest in whole sites within the specification's
  outline of 6,350 um2 (67.338 x 94.230 um, one row of margin beside the
  core), so that it places at 57.4% and routes at 59.0%. The tile array,
  the SRAMs, the south edge's pins and the bump landings moved east with
  it (*Hailar-SMD integration*).
- Each tile scan chain enters through a buffer at its ``scan_in`` pin. On
  the port net itself the chain's first flop could not be repaired for
  hold (37.6 ps short at SS in the wider tile).
- The top's ECO runs in two passes: the second repairs on the first
  pass's extracted layout, without clock edits. The first pass's clock
  edits had left the feeder's port registers short of hold at FF after
  routing (-4.7 ps at sign-off, run top-15).
- Every tool runs in a fresh working folder of fixed length whose entries
  link to the checkout. The top's synthesis still depends on the lengths
  of the checkout's and build folder's paths (What is open).

These are recorded in *Rebuild repeatability and the trunk balance's
routing stop*, *Tile: the widest outline within 6,350 um2, and a buffer at
each scan input*, *Top: two clones that parted in synthesis, and hold at FF
after the ECO* and *Release 1.0.1: clean clones and the release sign-off*.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` builds them into ``build/handoff/smd_tile`` and
``build/handoff/hailar_smd``; *Hailar-SMD integration*, section Hand-off
views, describes each. The text views and the manifests are committed in
``views/``. The GDS, netlists and SPEF are not committed: the flow gives
them again, and ``make handoff-compare`` checks a build against the sums
below, quoted from the committed manifests. The GDS and SPEF carry no
dates.

``smd_tile``, run tile-11, collected at commit 5559066 (``views/smd_tile/manifest.tsv``):

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Bytes
     - sha256
   * - ``smd_tile.gds``
     - layout
     - all
     - 38,208,084
     - ``40c30358679d6fb6ddd65f33e2d009547339df9b7d03a61ed01721ebbfe57ae8``
   * - ``smd_tile.lef``
     - abstract
     - all
     - 29,969
     - ``ee4b164373abb8f864c28b77fd55fed0212f24a4cc7bcca8b23edd67938f8a40``
   * - ``smd_tile_SS.lib``
     - timing model
     - SS
     - 450,313
     - ``20bf6ed9f52babc583c90cd2fcf948607539f376fe1f4b7166917a382e73c9d2``
   * - ``smd_tile_TT.lib``
     - timing model
     - TT
     - 446,286
     - ``3d9331609c4863c07a7f184b4b8d174381017e6431e730038bb9dcb621b340e6``
   * - ``smd_tile_FF.lib``
     - timing model
     - FF
     - 441,970
     - ``8e9770708b1ceff20e47f5affe2b648bf7993d9a0a0747d4e8f9cdf158941d61``
   * - ``smd_tile.v``
     - netlist
     - all
     - 2,782,176
     - ``0b65bdf93dec9a61dd6b060bdd6cdbbb8664eae33e9560069ed3560c2d6c33dd``
   * - ``smd_tile_pg.v``
     - netlist with supplies
     - all
     - 3,569,268
     - ``963e2e691b904c1e1dc693eb2b2ae46b9d07ab8924c3acba2fc57d6c949f27f7``
   * - ``smd_tile_SS.spef``
     - parasitics
     - SS
     - 40,309,240
     - ``d9d9d63b24cd140fcb5728f2f314fe8d4c7cf3b0b571a477d702210146cfbaf0``
   * - ``smd_tile_TT.spef``
     - parasitics
     - TT
     - 40,309,240
     - ``d9d9d63b24cd140fcb5728f2f314fe8d4c7cf3b0b571a477d702210146cfbaf0``
   * - ``smd_tile_FF.spef``
     - parasitics
     - FF
     - 40,309,240
     - ``d9d9d63b24cd140fcb5728f2f314fe8d4c7cf3b0b571a477d702210146cfbaf0``
   * - ``smd_tile_func.sdc``
     - constraints, func
     - all
     - 78,740
     - ``222c9402e9e2145c891eacf12a7b72a7fb13ec33c2ac07bbb8cbce12088a1aee``
   * - ``smd_tile_shift.sdc``
     - constraints, shift
     - all
     - 74,393
     - ``f3988974ee13f094570e430ab20691dcd0e49a831a68f4fd4e3fc0a9dac4bd14``

``hailar_smd``, run top-16, collected at commit 47dcee2 (``views/hailar_smd/manifest.tsv``):

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Bytes
     - sha256
   * - ``hailar_smd.gds``
     - layout
     - all
     - 99,712,962
     - ``2f375cb6c76da0f7ebf25b2cac45fe303c846eeb27b956b51141f6137e73b8fb``
   * - ``hailar_smd.lef``
     - abstract
     - all
     - 52,136
     - ``d5ec6cf132ee67a583d0c1f9c59e67cd0062fc705ac80d6bb33ef144f7c576c6``
   * - ``hailar_smd_SS.lib``
     - timing model
     - SS
     - 913,843
     - ``a8cb5591db1c0e1cdcdc7534cef1ba0ef74d6dfffbfd97d5164971dd73d875a6``
   * - ``hailar_smd_TT.lib``
     - timing model
     - TT
     - 913,117
     - ``2f81895e6711cb29124eea9fa5f281db2e42051733679c9f0dc996de873d8bbc``
   * - ``hailar_smd_FF.lib``
     - timing model
     - FF
     - 912,132
     - ``81e4542ac2b06a0d03a381ba5bff319384f5b2418a37e3b91db76647fa34be74``
   * - ``hailar_smd.v``
     - netlist
     - all
     - 1,507,687
     - ``b0d092f0b190e7ac6dd499d65962e9d377eddf7547b32ec64eee29ca394654df``
   * - ``hailar_smd_pg.v``
     - netlist with supplies
     - all
     - 1,926,109
     - ``6b86dda5297488822f0436cc393a336ba906d01f75304a8a99ea2c17bd750a0c``
   * - ``hailar_smd_SS.spef``
     - parasitics
     - SS
     - 31,922,200
     - ``6cc161fda36cb03068288e9c65b68ba74cd77e0ab2178c4bd3e19242d160f2fd``
   * - ``hailar_smd_TT.spef``
     - parasitics
     - TT
     - 31,922,200
     - ``6cc161fda36cb03068288e9c65b68ba74cd77e0ab2178c4bd3e19242d160f2fd``
   * - ``hailar_smd_FF.spef``
     - parasitics
     - FF
     - 31,922,200
     - ``6cc161fda36cb03068288e9c65b68ba74cd77e0ab2178c4bd3e19242d160f2fd``
   * - ``hailar_smd_func.sdc``
     - constraints, func
     - all
     - 126,375
     - ``1e7eea113cf80897db5f45db0e9710ec0976ee85e1b9e1f3a1e0e089b5d0c876``
   * - ``hailar_smd_shift.sdc``
     - constraints, shift
     - all
     - 126,060
     - ``6580cec2670d1fdc72023a09951613e16ea550baf176421b4fd09f8578472347``

Verdicts
~~~~~~~~

From the run record *Release 1.0.1: clean clones and the release
sign-off*, as printed by ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of commit 8cc638f with an empty build folder, which built both levels
from the RTL (89 minutes on 15 threads):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``smd_tile``
     - ``SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen,
       macros, antenna, levels, faults``
   * - ``hailar_smd``
     - ``SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen,
       antenna, faults``
   * - hand-off comparison
     - ``smd_tile: pass, 12 files match views/smd_tile/manifest.tsv`` and
       ``hailar_smd: pass, 12 files match views/hailar_smd/manifest.tsv``
   * - ``make checks``
     - every group passed; tile utilization 59.0% against 58% +/- 2

``rebuilt`` and ``record`` passed at both levels, and the command exited
with status 0. A second clone, built by the flow at commit 58be106 and
judged at a28e628 (documents and views only changed), gave the same
verdicts.

What is open
~~~~~~~~~~~~

- The top's synthesis depends on the lengths of the checkout's and build
  folder's paths: clones at paths of 23 and 55 characters gave the top
  8,352 and 8,277 cells from one RTL in one fixed environment. A clone at
  a path of the release build's lengths repeats the release files; one at
  other lengths may not.
- Repeatability on a machine with another CPU was not tried. The machine
  that built release 1.0 routed the tile apart from this one, for a reason
  not found.
- The top needs its second ECO pass for hold at FF, since the first
  pass's clock edits move the port registers' clock after its repair.
- Two tool items in ``signoff/pending``: the router's DRT-1231 on pins
  entered at a worker edge, and the incremental global route's GRT-0183 on
  ``core_clk`` with the clock tree's double-spacing rule, which the trunk
  balance avoids by routing that net at default rules. Both were tried
  again: GRT-0183 recurred; DRT-1231 did not appear on run top-14's routed
  database, and the databases where it was seen are gone.
- The tile's views give each output its own net's capacitance (about
  0.3 ps); the top's views have bare outputs.
- The tile's pipeline-gate mutant survives the sign-off's mutant check; the
  project's clock-gate check catches it.
- The SRAM has no layout and a typical view only; capture across the two
  clock domains with one tester clock, and the change of ``scan_en``, are
  not timed (*Hailar-SMD integration*, Open items).

Release 1.0's layouts were replaced, not kept.

Release 1.0
-----------

Release 1.0 is commit 5f56eab, with the hand-off views of runs tile-09 and
top-13, built from that commit's flow. Its figures are those of runs
tile-09 and top-13 (``runs/signoff.csv``). The release run (run record
*Release 1.0: clean rebuild and release sign-off*) built a fresh clone of
the commit from an empty build folder and judged it with the sign-off's
release bars, by ``make signoff SIGNOFF_ARGS=--release``.

Contents
~~~~~~~~

- RTL of both levels, ``smd_tile`` (placed eight times) and ``hailar_smd``,
  frozen since commit 3735969, with ``TEMPLATE_LEN`` = 40.
- The testbenches, the bit-exact reference model and its vectors, the
  clock-gate checkers, the shift and four-state benches and the SRAM model
  (``tb/``, ``model/``, ``tests/``).
- Constraints by level and mode (``constraints/``): functional and shift at
  each level.
- The Yosys and OpenROAD flow by stage, driven by make (``flow/``,
  ``Makefile``), and the collection of the hand-off views
  (``flow/handoff/``).
- The sign-off configurations and locked limits (``signoff/``), and the
  project's own checks of what the sign-off does not measure (``checks/``).
- The committed text views (``views/``): each level's abstract, Liberty
  views at SS, TT and FF, standalone SDC for both modes, and manifest.
- The specification, interface, integration notes and design review
  (``doc/``), and the run records (``runs/``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds them into ``build/handoff/smd_tile`` and
``build/handoff/hailar_smd``; *Hailar-SMD integration*, section Hand-off
views, describes each. The views of release 1.0 are those that the
committed manifests list, quoted below; ``make handoff`` writes the
manifests (``flow/handoff/manifest.tcl``). The GDS and SPEF files carry the
date on which they were written, so a rebuild that repeats a level gives
them other sums; the release run's tile files equal these with the dates
masked. The text views (abstracts, Liberty, SDC) are committed in
``views/``, and the sign-off compares each build's with them. The GDS,
netlists and SPEF files are not committed: those of run top-13 lie in the
build folder where it was made, and a rebuild of the top gives another
layout (What is open), which needs its own views and sign-off.

``smd_tile``, run tile-09, commit 34836cc (``views/smd_tile/manifest.tsv``):

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Bytes
     - sha256
   * - ``smd_tile.gds``
     - layout
     - all
     - 36,924,702
     - ``1a1177c794693d9be9a18491b7bc59cde5cd4277808e562fb1ce94f2abb956cc``
   * - ``smd_tile.lef``
     - abstract
     - all
     - 29,975
     - ``bff22018c35d5a31f36711ccc831c2ba3ac7a0af2e4af2d42b60e46d7015246e``
   * - ``smd_tile_SS.lib``
     - timing model
     - SS
     - 403,303
     - ``bcb509e846c48a1e6ac6dd4555cb7c6ae4a879fa2cadbb99780d61f4be79dbc0``
   * - ``smd_tile_TT.lib``
     - timing model
     - TT
     - 399,559
     - ``2425ed300f7deeeae885e045dd92ffef007a73b0ebcc8ad9b6578c61bbb87c97``
   * - ``smd_tile_FF.lib``
     - timing model
     - FF
     - 395,073
     - ``8ca3367c587cdb50ccbf03422ab8062f5be61236e21e0430fbdda99dbf06cc2f``
   * - ``smd_tile.v``
     - netlist
     - all
     - 2,711,852
     - ``514e103ae6f06dc528e299b6dc81412289de647f746857140a47dccfca9c5751``
   * - ``smd_tile_pg.v``
     - netlist with supplies
     - all
     - 3,479,984
     - ``731af6d9c4644649dba1ec4ecc8377bce655c3075f36b7bca398252159e985c7``
   * - ``smd_tile_SS.spef``
     - parasitics
     - SS
     - 38,666,248
     - ``2cf2b156bb0850e53afdc2fe506cd41e291bc3022420ab64c5bfcc48913465e1``
   * - ``smd_tile_TT.spef``
     - parasitics
     - TT
     - 38,666,248
     - ``ca272f116261d4e51f3cb11c1a11339e8c48bcaa94f09332ca13ee238c0dda83``
   * - ``smd_tile_FF.spef``
     - parasitics
     - FF
     - 38,666,248
     - ``4b699935dd5af589c156a876ada4d2a97d9f2e240cee45cc8232d92faaf13637``
   * - ``smd_tile_func.sdc``
     - constraints, func
     - all
     - 79,088
     - ``ce2672834fc93d386c1814bc14f900e616f3fa99397655d4b72a67fc934605fd``
   * - ``smd_tile_shift.sdc``
     - constraints, shift
     - all
     - 74,393
     - ``c58630411d5a25923cc14cfb3bab599942a0c67f744146dc05797ec74f7c1bd1``

``hailar_smd``, run top-13, commit bcb7bcf (``views/hailar_smd/manifest.tsv``):

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Bytes
     - sha256
   * - ``hailar_smd.gds``
     - layout
     - all
     - 99,507,300
     - ``0187489de4c8bdcb1a4500ae4b0979ec0ec564cca6a631f3e0336adedc72a89b``
   * - ``hailar_smd.lef``
     - abstract
     - all
     - 52,143
     - ``c681e25c4c5eb6a4452203f4f0021867bb309ca30aecdbf4a36d28f5aecc1b14``
   * - ``hailar_smd_SS.lib``
     - timing model
     - SS
     - 268,912
     - ``5d5780c42cbd5b86a0aeca2599318206264fb4338fdda312a8dde0362e316c75``
   * - ``hailar_smd_TT.lib``
     - timing model
     - TT
     - 268,714
     - ``d95f2de1c1c37d51a61a5869b8a5f90b0eda659554ff74f95a4eaf67095b665d``
   * - ``hailar_smd_FF.lib``
     - timing model
     - FF
     - 268,239
     - ``83154257f239558512b294ad28497e1650c771a7867c3581ce4c14f7e0de6db4``
   * - ``hailar_smd.v``
     - netlist
     - all
     - 1,558,983
     - ``69d5b2f0a6f274bf33141714f99d2d1685b7996a430918fb15d1b6594961d26a``
   * - ``hailar_smd_pg.v``
     - netlist with supplies
     - all
     - 1,999,365
     - ``2ce85e5c5b3c8ba8926d0d2649c08829bd360f649c3f2db6a2f9e54fecc7daca``
   * - ``hailar_smd_SS.spef``
     - parasitics
     - SS
     - 32,840,368
     - ``2034b2b572a26aa618cdbb5361d55979a0c6328753216b375f74104fe2cf84eb``
   * - ``hailar_smd_TT.spef``
     - parasitics
     - TT
     - 32,840,368
     - ``31650588edcff9d3bbc810918f9b85f57f48e1247a0bb9b1cad68ab15effb7ae``
   * - ``hailar_smd_FF.spef``
     - parasitics
     - FF
     - 32,840,368
     - ``ab8fc7946d429d40a4c44a4d8a518ea7e195c4c602f3676e9fec840d95eb2c4d``
   * - ``hailar_smd_func.sdc``
     - constraints, func
     - all
     - 119,537
     - ``46eed74797706724e2b77a2ee1c9690f7f7a893efe8608a3cde57a6152dd7dd6``
   * - ``hailar_smd_shift.sdc``
     - constraints, shift
     - all
     - 130,968
     - ``14c9a3852f412fedfd2e00ac9b2fc026cc1496da3ba2ad9b86483e631e9c3583``


Verdicts
~~~~~~~~

From the run record *Release 1.0: clean rebuild and release sign-off*, as
the sign-off printed them:

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Verdict
   * - ``signoff run signoff/smd_tile.toml --release -j 8``, in the release run
     - clean rebuild of 5f56eab, the same as run tile-09's
     - SIGNOFF PASS smd_tile: 29 passed; not applicable: frozen, macros,
       antenna, levels, faults
   * - ``signoff run signoff/hailar_smd.toml --release -j 4``, at 5f56eab
     - run top-13's
     - SIGNOFF PASS hailar_smd: 31 passed; not applicable: frozen, antenna,
       faults
   * - ``signoff run signoff/hailar_smd.toml --release -j 11``, in the release
       run
     - clean rebuild of 5f56eab, another layout than run top-13's
     - SIGNOFF FAIL hailar_smd (not signed off): 30 passed; failed: rebuilt;
       not applicable: frozen, antenna, faults
   * - ``make checks``, in the release run
     - clean rebuild of 5f56eab
     - every group passed

The record check passed in every run: the rebuild's figures lie within 2%
of the recorded ones (top setup +5.8 ps against +11.5 ps, hold +6.6 ps
against +7.8 ps, 2% of the period being 18.2 ps). ``make signoff
SIGNOFF_ARGS=--release`` took 264 minutes on 15 threads and failed at the
end, on the top's ``rebuilt`` alone.

What is open
~~~~~~~~~~~~

Each is listed in the README with its run; ``signoff/pending`` holds the
one item of the tools.

- The top's flow does not repeat exactly: the detailed placer's mirroring in
  the clock stage turned 4,609, 4,614 and 4,606 cells in three runs on the
  same database, so a rebuild gives another top layout and other views. The
  release run's rebuild of the top therefore failed the sign-off's
  comparison of its views with the committed ones.
  Its figures passed the record check, and every other group and
  ``make checks`` passed on it.
- The router stops an incremental route with DRT-1231 on pins that a wire
  enters at a worker edge, also with no edit (a tool item in
  ``signoff/pending``); both ECOs take those wires off and keep a retry.
- The top's Liberty views give clock-to-output arcs earlier than OpenSTA on
  the same database at SS, by up to 37.0 ps on ``prdata`` (run top-13); the
  integration notes give the amounts to add.
- The tile's SS view reads hold on ``res_data`` about 19 ps optimistic
  against flat timing (run top-13, ``make view-compare``).
- The tile's pipeline-gate mutant survives the sign-off's mutant check; the
  project's clock-gate check catches it.
- The top closes only with the ECO's clock trim on the extracted layout
  (runs top-13 and release-1.0), in run top-13 also with two threshold
  swaps.
- The SRAM has no layout and a typical view only; capture across the two
  clock domains with one tester clock, and the change of ``scan_en``, are
  not timed (*Hailar-SMD integration*, Open items).

Since release 1.0
~~~~~~~~~~~~~~~~~

- Commit 625313f gives Yosys a fixed home (``/tmp``), since the length of
  ``HOME`` alone moved the tile's netlist (run record *Release 1.0: clean
  rebuild and release sign-off*, section Synthesis and the home folder). Under the release run's home the
  netlists are the same bytes as before.
- The router item was tried again with no edit and stopped as before
  (``signoff/pending``).
