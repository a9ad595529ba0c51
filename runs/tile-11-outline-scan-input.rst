Tile: the widest outline within 6,350 um2, and a buffer at each scan input
==========================================================================

Run tile-10's core (65.502 x 93.150 um) placed the tile at 58.6% but
ended at 60.3% after routing, and ``make checks`` failed the tile's
utilization (58% with a tolerance of 2 points, on the final tile). The
clock tree and hold repair had added 365 buffers and 138 inverters,
103 um2 (``placed.odb`` 3,574.0 um2 against ``final.odb`` 3,677.0 um2 of
cells and taps, read by a short OpenROAD script on run tile-10's build).

Outline
-------

The specification bounds the tile's outline by 6,350 um2, the outline
that 58% utilization of its placed cells gives. The height stays at 345
rows (the rows of the tile array and the spine channel), and the top's
floorplan needs four tile columns with their channels to end west of the
notch (at most 304.128 um with the die of run top-14). Commit 0bdf5ac makes
the outline the widest in whole sites within 6,350 um2, with two rows of
margin above and below the core and one row beside it::

    outline 67.338 x 94.230 um (6345.3 um2), core 66.798 x 93.150 um

The array then ends at 302.1 um, within the notch's bound.

First attempt: hold behind ``scan_in[0]``
-----------------------------------------

Two clean clones started at commit 0bdf5ac (20:33 UTC on 2026-12-21).
After the clock stage the tile missed hold, which tile-10 had not::

    cts: setup slow 10.0 ps (tns 0.0), hold slow -30.4 ps (tns -30.4), setup fast 134.0 ps,
         hold fast -24.2 ps (tns -24.2), skew 211.8 ps, ... utilization 58.9%
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The one remaining endpoint was ``phase_q_reg[0]/SI``, read by OpenSTA on
that clock-stage database with the stage's corners and estimates::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: phase_q_reg[0] (rising edge-triggered flip-flop clocked by core_clk)
    Corner: fast
         1   11.1   19.8   15.3  137.2 v scan_in[0] (in)
                    36.3    0.0  137.2 v phase_q_reg[0]/SI (SDFHx1_ASAP7_75t_L)
                                 164.4   data required time
                                 -27.2   slack (VIOLATED)
    Corner: slow                 -37.6   slack (VIOLATED)

The chain's first flop hung on the ``scan_in[0]`` port net itself:
``buffer_ports`` passes over ``scan_in``, which the netlist leaves unread,
and the stitching took the port's net as the chain's head. The resizer adds
no hold buffer behind an input port, so nothing could mend it. In run
tile-10 the chains began at other flops (``phase_q_reg[1]`` first), whose
clocks came early enough. Both clones were stopped at the tile's route
stage.

Commit 5559066 gives each ``scan_in[k]`` a buffer at its pin
(``buffer_scan_input`` in ``flow/scan.tcl``), whose output starts the
chain, as the top's scan inputs already had.

Run tile-11
-----------

Two clean clones at commit 5559066 from empty build folders, 20:39 UTC
(the clones of run top-15, *Top: two clones that parted in synthesis, and
hold at FF after the ECO*). The tile's flow took 26 minutes; the two
clones' synthesis netlists and placed, clock-stage, routed and final
databases have the same sha256, and so have all twelve hand-off files.
Later clean clones at commits 47dcee2 and 58be106 (run top-16's) gave the
same twelve files again. From the flow's logs::

    place: wns 9.7 ps, tns 0.0 ps, cells 26607, without taps 25570, slvt 8.2%,
           cell area 3539.4 um2, utilization 57.4%
    scan chains: 514 515 514 515 flops
    cts: setup slow 10.0 ps (tns 0.0), hold slow 7.5 ps (tns 0.0), setup fast 134.0 ps,
         hold fast 3.1 ps (tns 0.0), skew 211.8 ps, cells 27245, without taps 26208,
         slvt 8.2%, utilization 58.9%
    global route repaired: setup slow 8.2 ps (tns 0.0), hold slow 18.6 ps (tns 0.0),
         setup fast 131.4 ps (tns 0.0), hold fast 10.0 ps (tns 0.0)
    routed: setup slow 4.6 ps (tns 0.0), hold slow 18.6 ps (tns 0.0), setup fast 131.7 ps,
         hold fast 8.2 ps (tns 0.0), skew 206.3 ps, drc 0, ... utilization 59.0%
    eco: nothing to repair
    final: without taps and fill 26235, cell area 3638.1 um2, utilization 59.0%

``signoff run signoff/smd_tile.toml`` on clone A's build, all groups, with
its own output folder::

    figures: bench_cycles=19626 synth_cells=25318 die_area_um2=6345.3 core_area_um2=6222.2
      cell_area_um2=3638.1 wire_length_um=1.3542e+05 power_mw=11.352 period_ns=0.909
      setup_slack_ns=0.004588 hold_slack_ns=0.008162 timed_endpoints=8290 exceptions=2
      excepted_endpoints=0
    SIGNOFF FAIL smd_tile (not signed off): 27 passed; failed: rebuilt; not applicable:
      lock, frozen, macros, antenna, levels, faults

``rebuilt`` failed because the committed views were still run tile-10's;
the record was then written in a run of its own (``--record`` with the
groups bench, size, placement, routing, power, slack, exceptions,
constrained and record) and the views committed (commit d2a2abc). Other
figures of that sign-off: IR drop 0.32%, port skew 13.8 ps at SS, clock
skew 21.8 ps, clock slew 27.9 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run tile-10
     - Run tile-11
   * - Outline (um)
     - 66.582 x 94.230 (6,274 um2)
     - 67.338 x 94.230 (6,345 um2)
   * - Utilization, placed / final
     - 58.6% / 60.3%
     - 57.4% / 59.0%
   * - Setup at SS (sign-off)
     - +15.4 ps
     - +4.6 ps
   * - Hold (sign-off)
     - +4.5 ps
     - +8.2 ps
   * - Power on the workload
     - 11.43 mW
     - 11.35 mW
   * - Cells without taps and fill
     - 26,346
     - 26,235

Setup lost 10.8 ps against run tile-10 in a wider tile. The flow's own
figure after routing (+4.6 ps) equals the sign-off's; the worst path was
not examined further, since the margin is positive and the ECO found
nothing to repair.
