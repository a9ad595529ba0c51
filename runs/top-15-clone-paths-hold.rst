Top: two clones that parted in synthesis, and hold at FF after the ECO
======================================================================

Run top-15 is the top of commit 5559066 on run tile-11's views, built
from empty build folders in two clean clones on 2026-12-21 from 20:39 UTC,
on this machine (AMD EPYC, ``nproc`` 15) at the pinned thread counts:

.. list-table::
   :header-rows: 1

   * - Clone
     - Path (length)
     - Caller
   * - A
     - ``/var/cache/hailar/r102a`` (23 characters)
     - ``env -i`` with ``PATH``, ``HOME=/tmp/ahome``, ``make handoff``
   * - B
     - ``/tmp/hailar-release-1.0.1-second-clone-at-a-longer-path`` (55)
     - the session's environment with ``HOME=/tmp/bhome``,
       ``LANG=C.UTF-8`` and one extra variable, ``make handoff``

Both finished the flow; clone B at 21:44 UTC (65 minutes). The tile was the
same in both (every database and hand-off file the same sha256). The top
was not.

The top's synthesis follows the working folder's path
-----------------------------------------------------

The two top netlists differ (``synth_cells.txt``)::

    A: cells 8277 flops 1434 slvt 1504 (18.2%)
    B: cells 8352 flops 1434 slvt 1625 (19.5%)

The first log line where the two syntheses part is in the OPT_MERGE pass
after the adder mapping (``synth.log`` line 2293)::

    A: Computing hashes of 10081 cells of `\hailar_smd'.
    B: Computing hashes of 10101 cells of `\hailar_smd'.

Every tool already ran in the same fixed environment (``flow/tool.sh``), so
the inputs differed only in the working folder. The stage's own command was
then run by hand with an output folder of another length
(``/var/cache/hailar/synth_probe/a1`` in place of ``build/top``), three
times in clone A and once in clone B: the three in A gave clone B's
netlist, and the one in B gave clone A's. Run once more from two folders
of equal length (``/tmp/hprobe-fixedA`` and ``/tmp/hprobe-fixedB``) whose
entries link to the two clones, both gave clone A's netlist. Yosys's
result therefore follows the lengths of the strings it holds, here the
working folder's path, as it had followed the home's length before (see
*Rebuild repeatability and the trunk balance's routing stop*). The earlier
finding that the path's length does not matter held for the tile's
synthesis only.

Commit 6e56112 runs every tool in a fresh folder of fixed length under
``/tmp`` (``hailar-tool.`` and eight random characters) whose entries link
to the checkout's. With it, the top's synthesis run by hand gave the same
netlist in both clones (one run in each); the whole flow in two new clones
then parted again (run top-16, *Rebuild repeatability and the trunk
balance's routing stop*, The working folder).

Hold at FF after the ECO
------------------------

From clone A's logs::

    global route repaired: setup slow 10.6 ps, hold slow 32.8 ps, setup fast 258.7 ps, hold fast 23.5 ps
    route: setup slow -14.8 ps (tns -113.8), hold slow -12.7 ps (tns -131.1), setup fast 238.3 ps,
           hold fast -17.4 ps (tns -759.5), drc 0
    trim: tiles 87.1 ps after the top's mean at SS, 3 trunk delay buffers out, 54.6 ps
    eco: 3 trunk delay buffers out, 10 port leaf steps, 5 port leaves fed anew
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: setup slow -1.5 ps (tns -1.5), hold slow 26.0 ps (tns 0.0), setup fast 273.6 ps,
         hold fast -6.4 ps (tns -118.6), drc 0
    after swap: setup slow 12.2 ps (tns 0.0), ... hold fast -6.4 ps (tns -118.6)

and from clone B's::

    after swap: setup slow 8.3 ps (tns 0.0), hold slow 20.1 ps (tns 0.0), setup fast 287.9 ps,
                hold fast -4.1 ps (tns -10.7)

OpenSTA on clone A's ECO database with the stage's constraints and the
extracted parasitics at both corners gave the worst hold paths into the
feeder's input registers, for example::

    Startpoint: in_sample[28] (input port clocked by core_clk)
    Endpoint: u_feeder.word_sample_q_reg[28]
     272.5  272.5   clock network delay (propagated)
       0.0  272.5 v input external delay
      12.9  288.3 v input101/Y (BUFx2_ASAP7_75t_R)
      ... four hold buffers ...
             337.3   data arrival time
     341.5  341.5   clock network delay (propagated)
             349.5   data required time
             -12.2   slack (VIOLATED)

The ECO's repair runs after its clock edits, with the edited clock nets
only estimated, and found 5 endpoints within its 10 ps hold margin; after
routing and extraction these registers missed hold. The whole sign-off of
clone B's top (``signoff run signoff/hailar_smd.toml``, its own output
folder) agreed::

    FAIL  slack  34 of 36 items passed
        fail hold/func/FF: -0.00474 ns (at least 0), in_erasure[1] to
             u_feeder.word_erasure_q_reg[1]/D; 6 of 4275 endpoints miss, by 0.0137 ns in all
    ERROR ir     0 of 2 items passed
        error drop/VDD: power.sources: ['M9', 34.026, 44.48] lies on no wire of VDD

It also failed ``rebuilt`` (the committed views were run top-14's),
``levels`` (no sign-off of the tile had run in that build folder) and
``record`` (power 24.89 mW without the tiles, which ``levels`` supplies,
cell area and wire length). Size, structure, design, placement,
electrical, parasitics, corners, crossings, grid, equiv, bench, coverage,
gatesim, clocks, constrained, exceptions, sdc, macros, power, routing, rtl,
lvs, mutants, drc and goals passed.

Fixes
-----

- Commit f7e35db runs the top's ECO in two passes: the first as before,
  the second on the first's extracted layout, repairing only, without clock
  edits (``flow/top/eco.tcl``, ``CLOCK_TRIM``).
- The bump landings in ``signoff/hailar_smd.toml`` follow the power grid
  stage, which centres them on the SRAMs; with the wider tile array the
  SRAMs lie 3.5 um further east, so commit 47dcee2 copies the new
  ``build/top/bumps.toml`` into the configuration.
- Commit 6e56112 as above, which did not suffice.
