Hailar-SMD release notes
========================

Release 1.0.1
-------------

Release 1.0.1 is commit f34917c, with the hand-off files of runs tile-10 and
top-14. It replaces the layouts of release 1.0. Those of runs tile-09 and
top-13 lay only in the build folder of the machine that made them, which is
gone, and the flow's changes below give every stage a new input from
synthesis on. The RTL is that of commit 3735969, and no target of the
specification moved. Later commits change the project's checks (the scan
chain check's bound in commit 6b2a46f, the checks' summary), the documents,
and in commit 904db7f the tools' wrapper, which now gives every tool
``/dev/null`` as standard input: a pipe there had given the tile 25,008
cells in CI's ``make test``. The release's clones ran their tools with
``/dev/null`` already (background jobs), and a tile synthesis at 904db7f
under a piped standard input gave run tile-10's netlist byte for byte. A
whole rebuild at that commit was not run. Every stage's stamp counts the
wrapper, so a build folder from an earlier commit is built again.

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

These are recorded in *Rebuild repeatability and the trunk balance's
routing stop* and *Release 1.0.1: two clean clones and the release
sign-off*.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` builds them into ``build/handoff/smd_tile`` and
``build/handoff/hailar_smd``; *Hailar-SMD integration*, section Hand-off
views, describes each. The text views and the manifests are committed in
``views/``. The GDS, netlists and SPEF are not committed: the flow gives
them again, and ``make handoff-compare`` checks a build against the sums
below, which the GDS and SPEF now repeat because they carry no dates. Two
clean clones at other paths, under other callers, gave every file below
byte for byte.

``smd_tile``, run tile-10, collected at commit e6b4746 (``views/smd_tile/manifest.tsv``):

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
     - 37,959,000
     - ``1ac7a959ea9f2dd72ab8dd8bbf2c1f8969a06321251c8c08f351bb4d3830a1ed``
   * - ``smd_tile.lef``
     - abstract
     - all
     - 29,987
     - ``8f4c715e894ec3030d8bb54b588bd35220023d97c8ea2fba55969252e0d3cdf6``
   * - ``smd_tile_SS.lib``
     - timing model
     - SS
     - 451,846
     - ``f5bcaf98bfb80d8483a97d877eae3e268cbb898a70c08ad8fb380239d26d11e2``
   * - ``smd_tile_TT.lib``
     - timing model
     - TT
     - 447,906
     - ``d9f1417d1571ebbdefb636efaea9d69a4e44fe6d40bc18ed3c319028c29047ef``
   * - ``smd_tile_FF.lib``
     - timing model
     - FF
     - 444,227
     - ``f793aaebe9ad52239802befc24f8351bfa6b9a216f9ed79630159f53463871f1``
   * - ``smd_tile.v``
     - netlist
     - all
     - 2,790,401
     - ``b10f358640e150b90ccd45a5c6733df47edd5b405cdc5f9d595dfa4878ceea1d``
   * - ``smd_tile_pg.v``
     - netlist with supplies
     - all
     - 3,580,823
     - ``ac8e78ee448de3e49f5635ec783cf0b5f3bf0c7769e46030ec9a509775b20291``
   * - ``smd_tile_SS.spef``
     - parasitics
     - SS
     - 40,275,150
     - ``75a824ded4cd80fa24461a8d4cf731277313e77ad427e19ea5aa820d43ba6fc9``
   * - ``smd_tile_TT.spef``
     - parasitics
     - TT
     - 40,275,150
     - ``75a824ded4cd80fa24461a8d4cf731277313e77ad427e19ea5aa820d43ba6fc9``
   * - ``smd_tile_FF.spef``
     - parasitics
     - FF
     - 40,275,150
     - ``75a824ded4cd80fa24461a8d4cf731277313e77ad427e19ea5aa820d43ba6fc9``
   * - ``smd_tile_func.sdc``
     - constraints, func
     - all
     - 78,044
     - ``5806c12011348d9ae85a2aed74eabec9727940f9ce49a36974fefe727d5b429e``
   * - ``smd_tile_shift.sdc``
     - constraints, shift
     - all
     - 74,393
     - ``27975f53655850206cd60185708eb16dd9e6aa6488bd8e11a215ff2adf5c3df5``

``hailar_smd``, run top-14, collected at commit 73118e0 (``views/hailar_smd/manifest.tsv``):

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
     - 100,989,468
     - ``a07a1e018de3db5875221ecb009802a200d03e41ec77ba457a83769ed1a5553a``
   * - ``hailar_smd.lef``
     - abstract
     - all
     - 52,143
     - ``c681e25c4c5eb6a4452203f4f0021867bb309ca30aecdbf4a36d28f5aecc1b14``
   * - ``hailar_smd_SS.lib``
     - timing model
     - SS
     - 913,986
     - ``e67907548a7ca61155e52257860395185d560aa75530d4f21638ae746de61255``
   * - ``hailar_smd_TT.lib``
     - timing model
     - TT
     - 913,453
     - ``d265773ddbc357df0efbd5c875cf3758eb64169996b88eaefb1c4ff8c8e63961``
   * - ``hailar_smd_FF.lib``
     - timing model
     - FF
     - 912,326
     - ``b40cf324cd27d71abf3fe043777cd853b8c1ee69aeb66a9a32fc7ecb49bfef99``
   * - ``hailar_smd.v``
     - netlist
     - all
     - 1,547,830
     - ``6f42956efdc1f3c87fc3516e75774cf8ccf19e361c15680742e0e890aed9ac4a``
   * - ``hailar_smd_pg.v``
     - netlist with supplies
     - all
     - 1,985,092
     - ``88544102003a3d603b5018a1fd39e588d84b0df8d7c9a6ee917fbbd7655339b1``
   * - ``hailar_smd_SS.spef``
     - parasitics
     - SS
     - 33,499,733
     - ``b9de79a57edb6299cd1bb656008789563f0e19b78bbbcdc04411837fcefa28b1``
   * - ``hailar_smd_TT.spef``
     - parasitics
     - TT
     - 33,499,733
     - ``b9de79a57edb6299cd1bb656008789563f0e19b78bbbcdc04411837fcefa28b1``
   * - ``hailar_smd_FF.spef``
     - parasitics
     - FF
     - 33,499,733
     - ``b9de79a57edb6299cd1bb656008789563f0e19b78bbbcdc04411837fcefa28b1``
   * - ``hailar_smd_func.sdc``
     - constraints, func
     - all
     - 122,151
     - ``69aafe8880f2863ae56481927e6a3315af5622562a4260c460270fd138246b9a``
   * - ``hailar_smd_shift.sdc``
     - constraints, shift
     - all
     - 126,596
     - ``e7a13528716b2ca65dfc43f5a268929858b7686e89b718a50627b2c6d6b70276``

Verdicts
~~~~~~~~

From the run record *Release 1.0.1: two clean clones and the release
sign-off*, as printed by ``make signoff SIGNOFF_ARGS=--release`` at commit
f34917c on the build of the second clone:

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
     - ``tile_floorplan: FAIL`` (utilization 60.3% against 58% +/- 2) and
       ``scan_chains: FAIL`` (the check's own bound, mended in commit
       6b2a46f, after which ``scan_chains: pass`` on the same build); every
       other group passed

``rebuilt`` and ``record`` passed at both levels. The command exited with
status 2, for the two check groups.

What is open
~~~~~~~~~~~~

- The tile's utilization after the clock stage and repairs is 60.3%
  against the specification's 58% (``make checks``, tolerance 2 points);
  after placement it is 58.6%. The fixed environment's netlist has 2.9%
  more cells than run tile-09's.
- Repeatability was shown on one machine only. The machine that built
  release 1.0 routed the tile apart from this one, for a reason not found.
- The top's route stage closes only with its fallback after GRT-0116 and,
  at the end, with six threshold swaps on the extracted layout.
- Two tool items in ``signoff/pending``: the router's DRT-1231 on pins
  entered at a worker edge, and the incremental global route's GRT-0183 on
  ``core_clk`` with the clock tree's double-spacing rule, which the trunk
  balance now avoids by routing that net at default rules.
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
