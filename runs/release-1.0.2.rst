Release 1.0.2: the hand-off in the repository and rebuilds from any path
========================================================================

Release 1.0.1 held its GDS, netlists, parasitics and databases only as
sums in the manifests, so it could be handed over only by rebuilding it,
and the flow gave the released top only from clones whose paths had the
lengths of the release build's. This record covers the committed hand-off,
the flow-from-RTL clones that show the rebuild no longer follows the path,
and the release sign-off. All runs were made on this machine (AMD EPYC,
``nproc`` 15, 47 GiB) on 2026-12-22, beside other engineers' flows.

The hand-off files in the repository
------------------------------------

``make handoff-views`` now copies every hand-off file into ``views/LEVEL``:
the GDS, the final database, the final netlist, the netlist with supplies,
the synthesis netlist and the parasitics compressed with ``gzip -n -9``,
and the abstract, the Liberty views, the constraints and the chain lists as
text. The kit has one set of extraction rules, so the three SPEF files of a
level were the same bytes (one sum in release 1.0.1's manifests). One file
is shipped, ``LEVEL_nominal.spef``, and the collection stops if the SS, TT
and FF extractions differ in anything but their date. Each manifest row
gives the file's size and sum, the committed copy's name, size and sum,
and the run and commit that made it.

``make signoff`` unpacks the committed databases, netlists and chain lists
(checking each against the manifest as it unpacks), writes the DEF, GDS,
SPEF, Liberty views, abstracts and constraints from them, runs ``signoff``
whole at both levels with ``make checks``, and compares every hand-off file
and every committed copy with the manifests. The DEF written from the
unpacked database equals the final stage's own DEF byte for byte at both
levels (checked on run tile-11's and run top-16's databases). ``make
rebuild`` is the former ``make signoff``: the flow from the RTL, judged in
the same way.

The first committed layouts were those of release 1.0.1 (runs tile-11 and
top-16, commit 6acd46a), collected from that release's build folder with
the new collection. Every file that release 1.0.1's manifests list came
out with its old sum, and the new files are:

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Committed
   * - ``smd_tile.odb``, ``hailar_smd.odb``
     - 60.3 MB, 162.2 MB
     - 11.7 MB, 26.7 MB
   * - ``smd_tile_synth.v``, ``hailar_smd_synth.v``
     - 2.8 MB, 1.1 MB
     - 0.37 MB, 0.12 MB
   * - ``smd_tile_nominal.spef``, ``hailar_smd_nominal.spef``
     - 40.3 MB, 31.9 MB
     - 11.9 MB, 8.3 MB
   * - ``smd_tile_chains.tsv``, ``smd_tile_slices.tsv``, ``hailar_smd_chains.tsv``
     - 64, 88 and 55 kB
     - as text

Both levels' committed files took 79 MB. A fresh clone of commit 6acd46a
at ``/var/cache/hailar/cm1`` (21 characters, build folder inside) ran
``make signoff`` from 04:26 to 05:26 UTC (60 minutes, under a load average
of 25 to 45 from other flows)::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 14 files and their committed copies match views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match views/hailar_smd/manifest.tsv

and every group of ``make checks`` passed. ``rebuilt`` and ``record``
passed, since the views were written again byte for byte.

The comparison was seen to fail on a committed file changed by one byte
(the middle byte of a copy of ``views/hailar_smd/hailar_smd.odb.gz``, with
its lowest bit flipped)::

    differs   hailar_smd.odb.gz            committed copy, sha256 5830d008..., manifest 9824ae52...
    hailar_smd: FAIL, 1 differing (build/handoff/hailar_smd against /tmp/vprobe/hailar_smd/manifest.tsv)

``make handoff-compare-selftest`` does the same on every run of ``make
checks-selftest``, with the case ``changed_copy`` beside the damaged view,
the malformed manifest, the missing and the unlisted file.

Flow-from-RTL clones (not closed)
---------------------------------

Three clean clones of commit 3e7101e, at ``/var/cache/hailar/rel2a`` (23
characters, build folder inside), ``/var/cache/hailar/rebuild_clone_b_102``
(37, build linked to a 21-character folder) and
``/var/cache/hailar/rebuild_clone_c_release_102_path`` (50, build linked to
a 43-character folder), ran the flow from the RTL side by side from 07:35
UTC on 4 threads a stage (8 and 12 for detailed routing). Both synthesis
netlists were equal in all three (tile sha256 698a1542..., top
eaa07376...). The tile's hand-off files were equal but one: the final
database of the first clone differs from the other two in 64 bytes, the
stored order of the pin access points of ``OAI21x1_ASAP7_75t_L``'s pins
(15 lines of a dump of every access point), while the DEF, GDS, SPEF,
netlists, Liberty views and abstract are equal. Clearing every access
point before writing still left 32 bytes apart; the cause is not found.
The tile's sign-off in the first clone gave ``SIGNOFF FAIL smd_tile: 26
passed; failed: rebuilt`` (its files differ from run tile-11's manifest,
as a new run must). The top routed alike in all three clones (setup
+14.2 ps at SS, hold +7.3 ps at FF, 0 DRC, ``core_clk`` on ``CTS_NDR_0``)
and stopped in the first ECO pass, whose guard refused hold at SS falling
from +30.6 to +23.0 ps while hold at FF rose to +15.2 ps.

The release layouts
-------------------

The guard's rule was changed (a fall beyond the tolerance is refused only
below the input's worst margin), the synchronizers' second stages were
kept out of the chains, and the tile's ECO was given a session of its own
for each round's extraction. Both levels were then built from the RTL in
this checkout's build folder (``/var/cache/hailar/main-build``) from 21:29
UTC on 2026-12-22, the tile at commit d58cd01 (whose tile flow is that of
commit 3e7101e) and its ECO again at commit bdc17a0 in a scratch clone whose final database was copied in with its
stamps (run tile-12, *Tile: the path-independent netlist, and an ECO that
repairs in rounds*), the top at commit 68fe960 on the tile's views (run
top-19, *Top: the guard's rule, plain synchronizer stages, and closure by
a threshold swap*). The tile's netlist was the three clones' (sha256
698a1542...), and so was the top's (eaa07376...). Each level's whole
sign-off with ``--record`` passed on that build::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: frozen, antenna, faults, record

``make checks`` passed every group on it, and ``make handoff-views``
committed the hand-off files in commit 1a48758 (79 MB, the tile's
database 11.6 MB and the top's 26.9 MB compressed).

The release sign-off
--------------------

A fresh clone of commit 1a48758 at ``/var/cache/hailar/release-1.0.2-run``
(35 characters, a length not used by an earlier clone of this project),
with an empty build folder inside it, ran ``make signoff
SIGNOFF_ARGS=--release`` from 00:46 to 01:21 UTC on 2026-12-23 (35
minutes), beside run top-17's sign-off and a router retry (load average
17 to 30). The stages' thread counts are the pinned ones, and the
sign-offs ran with ``-j 8`` (tile) and ``-j 11`` (top). It printed::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 14 files and their committed copies match views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match views/hailar_smd/manifest.tsv

and exited 0. Every group of ``make checks`` passed on the unpacked
layouts (floorplans, SLVT share, scan chains and shift, four-state and
reset fold at both levels, clock gates, flat timing and skew, and the
view comparisons). ``lock`` had nothing to compare in that clone, whose
parent folder holds no copy of the locked limits; the build of the same
views in this checkout passed it at both levels.

The database of run tile-12 that the release judges is the one written
after the ECO's extraction moved to a session of its own. Its DEF, GDS,
netlists and views are those of the database that the tile's own
``--record`` run judged, and the release run's tile sign-off gave the
same figures (``record`` passed).

A second build of the top
-------------------------

A clean clone of commit 6220601 at
``/var/cache/hailar/top-repeat-clone-at-45-characters-path`` (56
characters, build folder linked to ``/var/cache/hailar/b2``) took run
tile-12's build folder, copied in with its stamps, and ran ``make
handoff`` from 01:36 UTC on 2026-12-23 at the pinned thread counts. The
top's flow for this commit is that of run top-19 (commit 68fe960). Every
database and file compared with run top-19's build was the same bytes:
the synthesis netlist, the floorplan, power grid, placed, scan, clock,
balanced, routed, both ECO and both swap databases, the final database,
DEF and netlist, the routed SPEF (its date aside), the three Liberty views
and the abstract. The run was stopped at 03:00 UTC, before the GDS and
the hand-off collection, for lack of time, so ``make handoff-compare`` was
not run on it.
