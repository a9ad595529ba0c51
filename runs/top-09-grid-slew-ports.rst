Top: bump landings, slew limit and port balance
===============================================

Run top-08 left five sign-off misses at the top. This run rebuilt the top
from its power grid (``make top-handoff``, scripts of commit 26de55c, on
the views of run tile-08) with a fix for each of them that a report had
explained:

.. list-table::
   :header-rows: 1

   * - Miss in top-08
     - Cause found
     - Change
   * - VSS drop 4.67% at ``u_dlybuf.u_sram0``
     - The VSS landings lay on the SRAMs' centre line, between two VSS M8
       straps 25 um apart. ``ir/VSS.current.csv`` showed the current of the
       SRAM region leaving M9 at y = 36 and 61 um, so it ran up to 12 um
       along M9 (0.4 ohm a square) from each landing.
     - Each rail's rows start on its own M8 strap nearest the SRAMs' centre
       line (``flow/top/pdn.tcl``), so every landing sits on a crossing of
       its rail's M8 and M9 straps. The sign-off's ``power.sources`` are the
       stage's new ``bumps.toml``.
   * - Hold in shift mode, -56.9 ps at SS
     - All misses start at the APB bridge's crossing registers (request,
       echo, acknowledge, flag and the data they qualify). Shift mode timed
       them as synchronous paths.
     - The shift constraints drop their hold check, as function mode does,
       by ``set_false_path -hold`` from those registers to the other clock.
       Chain 0's crossing through the lockup latch keeps both checks.
   * - 20 pins over 320 ps slew at SS
     - The ECO's full reroute undid its slew repair.
     - See the ECO below. Every top net is also held to 150 ps in the flow.
   * - scan_in without a function-mode budget
     - Entries named ``scan_in?0?`` match no port.
     - One entry for ``scan_in*`` with the west edge's budget.
   * - core_clk port registers spread 50 to 58 ps
     - In the routed top-08, the west edge's input registers sat 47 ps after
       the port registers' mean at SS, at the end of a long clock wire, and
       the delay line's output registers up to 42 ps before it. The clock
       stage's estimate had shown 16 ps.
     - A port balance at global route (``flow/top/balance.tcl``) puts a
       delay buffer in front of each port leaf below the mean, a round at a
       time, until the latest port register is within 25 ps of the mean at
       both corners.

The tiles' input pins have no slew limit in their views, and the routed
top-08 drove them with a median of 308 ps and up to 633 ps at SS. The
flat setup miss of top-08 went through a tile hold cell (HB4xp67) that
took 417 ps behind a 267 ps edge. The flow now holds every top net to
150 ps (``set_max_transition 150 [current_design]`` in the placement,
clock and route stages), which the sign-off constraints do not ask.
Placement then added 981 cells (9,665 own cells without taps against
8,684) and ended with 70.1 ps of setup slack against 21.6.

Clock tree, balance and route
-----------------------------

::

    cts: setup slow 12.6 ps (tns 0.0), hold slow 15.0 ps (tns 0.0),
         setup fast 269.7 ps (tns 0.0), hold fast 8.0 ps (tns 0.0), cells 15261
    trunk balance 3: tiles minus top -1.7 ps slow, -30.5 ps fast
    port balance 0: 290 registers, slow mean 529.8 ps, +36.1/-12.5 ps, fast mean 351.0 ps, +44.1/-19.7 ps
    port balance 3: 290 registers, slow mean 569.1 ps, +6.8/-9.2 ps, fast mean 373.2 ps, +21.9/-19.5 ps
    port balance at global route: 59 delay buffers
    global route repaired: setup slow 3.0 ps (tns 0.0), hold slow 23.4 ps (tns 0.0),
                           setup fast 265.7 ps (tns 0.0), hold fast 2.0 ps (tns 0.0)
    routed: setup slow 9.4 ps (tns 0.0), hold slow 6.4 ps (tns 0.0), setup fast 300.4 ps (tns 0.0),
            hold fast -3.7 ps (tns -7.4), drc 0, cells 16889, without taps 13849, slvt 8.8%
    core_clk slow: top registers 432.7 to 544.5 ps, with tiles 432.7 to 559.9 ps, flat spread 127.2 ps

The route stage's hold repair stopped at its buffer limit again (1,536
hold buffers, RSZ-0060), with every path met at global route.

The routed clock did not follow the global route's estimate. A diagnostic
session on ``routed.odb`` with its extracted parasitics read the tiles'
mean register arrival 62 ps after the top's at SS, where the balance had
left them 1.7 ps apart, and the port registers at +47.1 / -21.6 ps of
their mean: the four leaves that the port balance had delayed three times
now came last (``clock_port_delay_46`` to ``50``, +44 to +47 ps), and the
west edge's leaves, the latest in top-08, came 21 ps early. The flat
spread of the stage's estimate rose to 127.2 ps against the 100 ps limit.

ECO
---

The ECO round found no slew miss and 21 hold endpoints, added 20 hold
buffers, and stopped in detailed routing on DRT-1231 again, now at
``u_regs.g_template[1].word_q_reg[18]/SE``. The new recovery routed the
nets of that flop and of every cell within a micron of it again (78 nets),
and the router then finished with 0 markers::

    after eco: setup slow 9.9 ps (tns 0.0), hold slow 6.4 ps (tns 0.0),
               setup fast 301.2 ps (tns 0.0), hold fast -3.6 ps (tns -3.6)

The same recovery was first tried on top-08's routed database, where the
router had stopped at ``u_feeder.u_sector_ctl.slot_q_reg[12]/SE``: 52
nets around it were routed again and the round finished without the full
reroute. The router's message is read from the log that
``utl::teeStringBegin`` captures, since the log file is not yet written
when the error returns.

Final check and what was not run
--------------------------------

The floorplan check on the final database failed ``scan_flops`` for 58
flops of the west edge. Their SE nets reach ``scan_en`` through 66
buffers, which the 150 ps limit strung along the die, and the check's walk
ended after 64. The walk now ends after 512 buffers, and the check passes.

The whole sign-off of this run was started and stopped after nine checks,
all passed, once the ECO with a clock trim (run top-10) had met timing on
the same routed database. Its own checks were
stopped too. Neither the flat skew nor the drop of this run was measured.
