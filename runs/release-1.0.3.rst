Release 1.0.3: final databases without router data, and three rebuilds from the RTL
=====================================================================================

Release 1.0.3 is commit 7998757. It holds the hand-off files of runs
tile-13 and top-20, the layouts of release 1.0.2 with the final databases
written without the detailed router's pin-access data (*Final databases
without the router's pin-access data (runs tile-13 and top-20)*).

Flow-from-RTL clones at commit 78d4816
--------------------------------------

Three clean clones of commit 78d4816, whose flow is that of release 1.0.3,
ran ``make handoff TILE_RUN=tile-13 TOP_RUN=top-20`` side by side from
03:17 UTC on 2026-12-23, each with an empty build folder, at the thread
counts pinned in ``flow/settings.mk`` (4 a stage, 8 for the tile's
detailed routing and 12 for the top's), beside the sign-offs of runs
tile-13 and top-20 and the release sign-off below (load average 7 to 47
on 15 cores):

.. list-table::
   :header-rows: 1

   * - Clone
     - Checkout path (characters)
     - Build folder (characters)
   * - A
     - ``/var/cache/hailar/rep3-a`` (24)
     - inside the checkout
   * - B
     - ``/var/cache/hailar/repeat-clone-b-1.0.2`` (38)
     - linked to ``/var/cache/hailar/bb-1`` (22)
   * - C
     - ``/var/cache/hailar/repeat-clone-c-for-the-access-points`` (54)
     - linked to ``/var/cache/hailar/build-for-clone-c-of-the-rebuild`` (50)

The tile
~~~~~~~~

All three synthesis netlists were the same bytes (tile sha256
``698a1542...``, top ``eaa07376...``, those of runs tile-12 and top-19).
The tile's DEF after routing, its DEF after the ECO and its final
database were the same bytes in all three clones and in run tile-13's
build, while the route stage's and the ECO's databases, which keep the
router's pin access, were not::

    file                     clone A      clone B      clone C      run tile-13's build
    tile/routed.def          1df57d07     1df57d07     1df57d07     1df57d07
    tile/routed.odb          8ecc3fde     37fa2caa     dc2b6f2f     8ecc3fde
    tile/eco.odb             f9b7a8af     1d20b4b9     dd19c31e     f9b7a8af
    tile/final.def           94be4630     94be4630     94be4630     94be4630
    tile/final.odb           cfdfeff6     cfdfeff6     cfdfeff6     cfdfeff6   (md5, first 8 digits)

The route stage's and the ECO's databases part in the same way: A from B
and C in the order of 34 access points of ``OAI21x1_ASAP7_75t_L``'s pins
``A1``, ``B`` and ``Y``, and B (12 bytes longer) from C in one more
entry of a list that is read as an access point's preferring instance
pins (*Final databases without the router's pin-access data*). The ECO closed alike in all three (``eco: setup 0.9 ps
(input 12.0), hold 10.1 ps slow, 10.2 ps fast, ... rounds 3, nets routed
again 25``). The comparison of each clone's tile hand-off folder with the
manifest of commit 7998757 (``tclsh flow/handoff/compare.tcl
build/handoff VIEWS smd_tile``, with that commit's ``views/``) printed in
all three::

    smd_tile: pass, 14 files and their committed copies match .../views/smd_tile/manifest.tsv

The top
~~~~~~~

The top's synthesis netlist, its clock-stage database and its balanced
database (after the trunk balance's four rounds on routed clock nets)
were the same bytes in all three clones and in run top-19's build
(``balanced.odb`` md5 ``b71d0dcd...``); the balance's parasitics differ
only in their ``*DATE`` line. The three route stages then read the same
figures at global route (``global route repaired: setup slow 11.5 ps,
hold slow 53.2 ps, setup fast 265.3 ps``).

The three route stages ended at 08:06 UTC with the same routed database
in all three clones and in run top-19's build (md5 ``3b7dc8e4...``), the
same figures::

    route: setup slow -9.3 ps (tns -17.0), hold slow 29.1 ps (tns 0.0), setup fast 249.5 ps (tns 0.0), hold fast 14.5 ps (tns 0.0), drc 0, cells 17526, ...

and parasitics that differ only in their ``*DATE`` line. Those clones
were in the first ECO pass when the session ended, which stopped them.

The whole flow from the RTL was then run again in three new clean clones
of commit 73905e2 (the flow of commit 78d4816; later commits had changed
documents only), on a machine that began the session with an empty
``/var/cache``, with empty build
folders: ``make handoff TILE_RUN=tile-13 TOP_RUN=top-20`` side by side from
16:26 UTC on 2026-12-23, beside a sign-off and the release
sign-off of release 1.0.4:

.. list-table::
   :header-rows: 1

   * - Clone
     - Checkout path (characters)
     - Build folder (characters)
     - Ended (UTC)
   * - D
     - ``/var/cache/hailar/rep3-a`` (24)
     - inside the checkout
     - 20:22:54
   * - E
     - ``/var/cache/hailar/repeat-clone-b-top-20`` (39)
     - linked to ``/var/cache/hailar/bb-1`` (22)
     - 20:22:32
   * - F
     - ``/var/cache/hailar/repeat-clone-c-for-the-top-hand-off-files-of-run-20`` (69)
     - linked to ``/var/cache/hailar/build-for-clone-c-of-the-top-hand-off-files-of-run`` (68)
     - 20:21:57

Each exited 0. The top's routed database was again md5 ``3b7dc8e4...`` in
all three, and the ECO passes and the threshold swap printed the same in
all three::

    eco: setup slow -10.7 ps (tns -20.8), hold slow 24.9 ps (tns 0.0), setup fast 248.9 ps (tns 0.0), hold fast 13.4 ps (tns 0.0), drc 0
    swap: _13259_ OR4x2_ASAP7_75t_R to OR4x2_ASAP7_75t_L, setup u_argmax.u_pair2.data_q_reg[3]/D from -10.7 to 21.0 ps

The final database (md5 ``f88c75cb...``) and the hand-off GDS (md5
``60a5a732...``) were the same bytes in all three. The flow's own
``build/top/final.gds``, which keeps the stream's date in its header,
differs from clone to clone from byte 20; the hand-off copy is written
without it. The comparison of each clone's hand-off folders with
the manifests of commit 7998757 (``tclsh flow/handoff/compare.tcl
build/handoff VIEWS smd_tile hailar_smd``) printed in all three and
exited 0::

    smd_tile: pass, 14 files and their committed copies match .../views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match .../views/hailar_smd/manifest.tsv

So the flow from the RTL gives every hand-off file of release 1.0.3 at
both levels, the databases included, in three clones at three path
lengths with and without a linked build folder.

The release sign-off
--------------------

A fresh clone of commit 7998757 at ``/var/cache/hailar/release-1.0.3``
(31 characters, a length not used by an earlier clone of this project),
with an empty build folder inside it, ran ``make signoff
SIGNOFF_ARGS=--release`` from 05:41 to 07:13 UTC on 2026-12-23 (92
minutes), beside the three clones above (load average 35 to 47 on 15
cores). A first start in the same clone at 04:50 was stopped by hand at
05:13, with 2 GB of memory left while the clones' ECOs ran; its build
folder was removed before the second start. The stages' thread counts are
the pinned ones, and the sign-offs ran with ``-j 8`` (tile) and ``-j 11``
(top). It printed::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smd_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: lock, frozen, antenna, faults
    smd_tile: pass, 14 files and their committed copies match views/smd_tile/manifest.tsv
    hailar_smd: pass, 13 files and their committed copies match views/hailar_smd/manifest.tsv

and exited 0. Every group of ``make checks`` passed on the unpacked
layouts. ``lock`` had nothing to compare in that clone, whose parent
folder holds no copy of the locked limits; the sign-offs of runs tile-13
and top-20 in this checkout's build passed it at both levels.

CI
--

``.ci/run`` in a clean clone of commit 7998757, under ``env -i`` with
only ``PATH`` kept and a copy of the locked limits beside the clone, ran
``make test`` from 07:16 to 07:34 UTC (1,121 s, beside the three clones)
and exited 0. Later commits change documents only.
