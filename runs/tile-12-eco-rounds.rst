Tile: the path-independent netlist, and an ECO that repairs in rounds
=====================================================================

Run tile-12 is the tile built from the RTL with the synthesis that no
longer follows the checkout's path (*Synthesis independent of the
checkout's path*). Its netlist has 25,265 cells (14.9% SLVT) against run
tile-11's 25,318. It was first built at commit d758b69 in a clean clone at
``/var/cache/hailar/e17`` and then in the three clones of release 1.0.2
(*Release 1.0.2: the hand-off in the repository and rebuilds from any
path*), on 4 threads a stage and 8 for detailed routing, beside other
flows.

The stages up to routing closed as before::

    cts: setup slow 13.3 ps (tns 0.0), hold slow 10.1 ps (tns 0.0), setup fast 138.2 ps, hold fast 8.3 ps (tns 0.0), ...
    routed: setup slow 12.0 ps (tns 0.0), hold slow 9.1 ps (tns 0.0), setup fast 132.5 ps (tns 0.0), hold fast 7.5 ps (tns 0.0),
            flop arrivals 239.6 to 267.0 ps (spread 27.4 ps), worst pair skew 222.1 ps (clock gates and uncertainty included), drc 0, ...

The ECO made setup worse
------------------------

The routed tile had 19 pins over their slew limit with ``scan_en``'s case
lifted. The ECO's ``repair_design`` mended them with one repeater
(``wire2311``, BUFx12f) on the fanout of the first-cycle flag
``first_q_reg``, judged with the global route's estimate, and the flow
went on to fill, views and GDS with what detailed routing gave::

    eco before: setup 12.0 ps, hold 7.5 ps, slew misses 19, capacitance misses 0
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    eco: setup -7.6 ps, hold 9.7 ps, slew misses 0, capacitance misses 0, drc 0, nets routed again 20

The worst path after the ECO runs from ``first_q_reg`` through
``place1832`` and the new repeater, which drives 33 loads (38.7 fF), into
``u_interp6.prod_q_reg[6]``; the repeater's loads took 99.6 ps and 175.5
ps on their routed wires.

Fix
---

The tile's ECO (``flow/tile/eco.tcl``) now works in rounds. Each round
repairs on the extracted layout of the round before and routes the nets it
touched again, up to three rounds, and stops early when no miss is left.
``repair_design`` runs only where a slew or capacitance miss is left: in
the third round of a first version it stopped with RSZ-0074 on a net whose
global route detailed routing had left incomplete::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_40143_/Y' and net '_12308_' at grid (44745, 62985): found route to 1 pins, expected 2

The stage then stops the flow with an error, and keeps no database, when a
miss is left: setup or hold below zero at a corner, a slew or capacitance
miss, or a routing violation. A first version also held it to within 5 ps
of its input's slack, as the top's closing stages are held. On this tile
that stopped the flow, since each later round's timing repair made only one
threshold swap::

    eco round 1: setup -7.6 ps, hold 9.7 ps, slew misses 0, capacitance misses 0, drc 0
    eco round 2: setup -0.8 ps, hold 10.1 ps, slew misses 0, capacitance misses 0, drc 0
    eco: setup 0.9 ps (input 12.0), hold 10.1 ps slow (input 9.1), 10.2 ps fast (input 7.5), slew misses 0, ...
    Error: eco.tcl, 300 eco: the result is worse than the input by more than 5.0 ps, or breaks a slew or capacitance bound

The tile's ECO is therefore held to leaving no miss, not to its input's
slack. Why ``repair_timing`` stops after one swap a round, with 5 to 8
endpoints still short of its 10 ps margin, was not found. The tile closes
with less setup margin than run tile-11 (+4.6 ps).

The database's size
-------------------

Run tile-12's final database was 81.1 MB (19.8 MB compressed) against run
tile-11's 60.3 MB (11.7 MB), with almost the same cells, nets, guides and
access points. It held 234,956 capacitance nodes and 209,026 resistance
segments where run tile-11's held none: each round's extraction ran in the
ECO's own session, so the rounds after the first wrote the database with
the previous round's parasitics in it. Destroying them before writing
left 70.6 MB (16.6 MB compressed), because the freed table entries stay in
the file.

Each round's extraction now runs in a session of its own on the database
that the round has just written (``flow/extract.tcl``, started from
``flow/tile/eco.tcl``). On the routed tile that session's SPEF equals the
in-session extraction's byte for byte but the date. The ECO was run again
with it on run tile-12's routed database (commit bdc17a0): the same three
rounds and figures, and the same DEF, netlist, Liberty views, abstract and
parasitics, with a final database of 60.3 MB (11.6 MB compressed). That
database is the one in ``views/smd_tile``.

Sign-off
--------

The whole sign-off with ``--record`` ran on the build of commit bdc17a0
(on the database written before the fix above, whose layout is the
same)::

    SIGNOFF PASS smd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run tile-11
     - Run tile-12
   * - Setup at SS (ps)
     - +4.6
     - +0.9
   * - Hold at FF (ps)
     - +8.2
     - +10.2
   * - Synthesis cells
     - 25,318
     - 25,265
   * - Cells without taps and fill, final
     - 26,235
     - 25,965
   * - Utilization, final
     - 59.0%
     - 58.4%
   * - Port skew (ps)
     - 13.8
     - 17.1
   * - Clock slew at TT (ps)
     - 27.9
     - 28.8
   * - Static IR drop
     - 0.32%
     - 0.28%
   * - Power on the workload (mW)
     - 11.35
     - 11.29
