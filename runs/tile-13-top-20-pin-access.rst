Final databases without the router's pin-access data (runs tile-13 and top-20)
==============================================================================

Runs tile-13 and top-20 are the layouts of runs tile-12 and top-19, with
each final database written again by the final stage of commit 78d4816.
Placement, wiring, netlists, GDS, parasitics, views and constraints are
the same bytes as those runs'; only the two databases changed.

Why
---

Three clean clones of commit 3e7101e built the tile from the RTL with the
same netlist and the same hand-off files, except the final database of the
first clone, which differed from the other two in 64 bytes: the stored
order of the pin access points of ``OAI21x1_ASAP7_75t_L``'s pins. Clearing
the access points in those databases still left 32 bytes apart (*Release
1.0.2: the hand-off in the repository and rebuilds from any path*,
Flow-from-RTL clones). Those databases are gone.

Cause
-----

The detailed router keeps its pin access in the database: for each master
pin one list of access points for each class of placement (orientation and
offset to the routing tracks), and in each instance the index of its
class. The installed OpenROAD (26Q2) has no source on this machine, so the
cause was read in OpenROAD's public source of the router's incremental
pin access (``FlexPA::updateDirtyInsts`` in ``src/drt/src/pa/FlexPA.cpp``)
of that period: the classes that an edit makes are kept in a
``std::set<UniqueClass*>``, ordered by heap address, and each new class
gets its access points in that order. Where an incremental update (after
the route stage's repair or an ECO round has resized cells) makes two new
classes of one master, the order in which their points are stored follows
the addresses, which differ between runs. Later versions of that file
order the set by the class's key. The installed binary was not traced,
and what the 32 bytes left after clearing held was not read before those
databases were removed.

The three clones of the flow-from-RTL repeat of commit 78d4816 (*Release
1.0.3: final databases without router data, and three rebuilds from the
RTL*) showed it again one stage earlier. Their routed tile databases
(``build/tile/routed.odb``, written by the route stage, whose detailed
route updates the pin access of the cells that the repair at global route
resized) are three different files, while their DEFs are the same bytes
(md5 ``1df57d07...``)::

    clone A (24-character path)  routed.odb  39,731,356 bytes  md5 8ecc3fde...  (as run tile-12's)
    clone B (38)                 routed.odb  39,731,368 bytes  md5 37fa2caa...
    clone C (54)                 routed.odb  39,731,356 bytes  md5 dc2b6f2f...

A dump of every access point (master, pin, point, layer, in id order)
parts A from B and C on the lists of ``OAI21x1_ASAP7_75t_L``'s pins
``A1``, ``B`` and ``Y`` (34 of 19,887 points in another order; every
instance's class index is the same), and B from C on nothing that the
dump shows: B holds 12 bytes more, and its first difference from C is one
more entry (640 against 639) in a sorted list of object ids, read here as
an access point's list of the instance pins that prefer it. Clearing the
pin-access data removes both differences (below).

Fix
---

The access points are a cache of the router: placement, wiring and
netlist do not depend on them, and ``detailed_route`` computes them again
when it finds none. Both final stages (``flow/tile/final.tcl`` and
``flow/top/final.tcl``) now write the database through ``write_final_db``
(``flow/final_db.tcl``), which destroys every access point in the order
of its id, so that the freed table is the same whatever order the points
had, sets every instance's class index back to that of an instance the
router has not seen (-1, as the fillers have), and stops the stage if a
point is left::

    tile  final: 20335 access points cleared
    top   final: 17503 access points cleared

The three clones' routed databases, each cleared and written by
``write_final_db`` alone, are the same bytes (37,364,512 bytes, md5
``eb16c644...``), where the three uncleared ones differ.

The tile's database fell from 60,306,041 to 57,918,053 bytes (11.6 to 11.1
MB compressed), the top's from 163,108,853 to 161,672,909 (26.9 to 26.7
MB).

What the fix does not cover: the freed table keeps one slot for each
point that the router made. A rebuild whose router made another number of
points would still give another database, though then its wiring would
most likely differ too. A full ``pin_access`` on run tile-12's final
database made 20,685 points against the incremental router's 20,335, and
the two cleared databases then differed.

Sign-off
--------

Both levels were signed off whole with ``--record`` on the build of
commit 78d4816 in this checkout's build folder, from 03:24 (tile) and
03:37 UTC (top) on 2026-12-23, beside three flow-from-RTL clones::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS hailar_smd: 30 passed; not applicable: frozen, antenna, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` are those of
runs tile-12 and top-19 to the last digit (setup +0.863 and +14.54 ps,
hold +10.199 and +12.583 ps, 11.2903 and 114.963 mW), so the file did not
change. Every group of ``make checks`` passed on the same build (flat
skew 54.6 ps at SS and 45.6 ps at FF over 17,811 flops). ``make
handoff-views`` then committed the two databases (commit 7998757); the
hand-off comparison matched 14 and 13 files.
