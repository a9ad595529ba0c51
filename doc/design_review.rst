Design review
=============

The plan of Hailar-SMD was reviewed against the requirements before design
work began, by working concrete cases through it. The table keeps each fault
that was shown with a failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Rows 1 to 9 come
from the first review of the plan and rows 10 to 13 from a second one. Rows 14
to 37 are causes found in the implementation runs and releases that a
review should have caught. Bench
runs are named by their plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The kit's ``fakeram_256x128`` model ORs a write into the old word
       (000101 over 110000 reads 110101), starts at X, and drives X on
       ``rd_out`` except in the cycle after a read. Delayed samples would not
       be bit-exact, and reading half of a word a cycle late gives X.
     - serious
     - The project's own overwriting model of the macro, named in its
       sign-off entry. The whole 128-bit word is registered in the cycle after
       each read. ``dly_*`` are 0 while ``dly_valid`` is low.
     - ``test=delay``: DELAY 32, 333 and 1,000, each over more than 1,024
       cycles so that every address is rewritten; gate-level simulation at
       sign-off.
   * - 2
     - The confirm cycle hid the mark's position. Phase 7 lane 3 crossing and
       phase 0 lane 0 of the next word scoring higher gave the same output as
       a mark one word later, and an equal score in the later word won by the
       phase rule.
     - serious
     - The crossing winner is held and replaced only by a strictly greater
       score in the next armed slot, and ``sync_found`` then leaves one cycle
       later. The latency is a fixed 16 cycles from the winner's word. Ties go
       to the earlier position, then the lower phase.
     - ``test=marks_a`` and ``test=marks_b``: a winner at every phase and
       lane, the phase 7 to phase 0 boundary both ways, exact ties within a
       slot and across the crossing and next slots; the same latency for
       every mark.
   * - 3
     - Gaps in ``in_valid``. If invalid cycles stall the pipeline, a 5-cycle
       gap delays ``sync_found`` by 5. If they pass as empty slots, the
       confirm compares against an empty cycle.
     - serious
     - Nothing stalls. Every cycle of a read is a slot, and an invalid word
       carries zero samples (row 10). The confirm reads the next slot, which
       always follows in the next cycle of a read.
     - ``test=gaps``: gaps before, inside and right after a mark, and random
       gaps through a sector, against the reference model.
   * - 4
     - Clock gates blocked synchronous resets and clears. A core reset with
       the register banks gated kept old DELAY, THRESH and template. Arming on
       a gated edge kept the last sector's peak of 30,000, so ``sync_found``
       fired at once with the old phase.
     - serious
     - Every gate's enable includes the synchronized reset and the strobe
       that starts its block (first slot, window start, arm, seed start).
     - ``test=core_reset`` with every gate closed; ``test=two_sectors``, in
       which the first sector's peak exceeds the second's threshold; the
       four-state reset simulation.
   * - 5
     - ``in_rgate`` falling and rising just after ``sync_found`` restarted the
       tile sums while the seed engine was still reading them, and a second
       sync could land while the CORDIC was busy.
     - serious
     - No window opens and no search arms while the engine is busy: from an
       armed slot for 20 cycles, and from ``sync_found`` through
       ``seed_valid``.
     - ``test=rgate``: read-gate toggles one and three cycles after
       ``sync_found``, and back-to-back sectors at the shortest window.
   * - 6
     - After reset, lane 0 of the first word was interpolated from an unreset
       previous word, so with PRE_START 0 every seed of the first sector was
       X.
     - moderate
     - The interpolator's history is cleared in the first slot of every
       read, and every read after a reset begins with one.
     - ``test=rgate`` with PRE_START 0; the four-state reset simulation.
   * - 7
     - An IR split of 1% in the tile and 2% at the top. The SRAMs draw
       4.3 W/mm2 at 6 mW each, and the top's share would be 3.5% to 7% with
       point feeds, while a tile's own drop is near 0.2%.
     - serious
     - 0.5% in the tile and 2.5% at the top. Pad-sized bump landings on the
       M9 straps 50 um apart or closer, a pair over the SRAMs, and M5 and M6
       straps down to the SRAM pins.
     - ``signoff`` ir at both levels with the stated sources, and the top's
       drop map.
   * - 8
     - The tile outline was sized from synthesized area. Scan, the clock tree
       and repair add 8 to 24% in ASAP7, which gives 63 to 72% placed against
       the target of 58%.
     - serious
     - Tile and die drawn from placed area, about 62 x 92 um a tile and a die
       of about 495 x 198 um. L set from the placed cell count.
     - First placement of both levels; the floorplan checks of utilization
       and channel widths.
   * - 9
     - An argmax of four in one cycle: 245 um of wire, two compare-select
       levels and the threshold compare take 1.13 to 1.22 ns at SS against
       0.909 ns.
     - minor
     - Two cycles, taken from the latency margin. Total 16.
     - Placed timing of the top at SS with OCV and uncertainty.
   * - 10
     - One invalid cycle inside a mark joined the words on either side, so
       the later symbols met the template four places off. The delay buffer
       kept the gap as erased samples, so the two paths disagreed on time. A
       mark ending on lane 3 followed by three invalid cycles gave
       ``sync_found`` 20 cycles after the mark, against 19.
     - serious
     - Every cycle of a read advances the interpolator, delay line, sums,
       peak and window counters, with zero samples for an invalid word.
       Detection never waits for ``in_valid``.
     - ``test=gaps``, including the mark on lane 3 with three invalid cycles
       after it; ``test=workload`` with random invalid words.
   * - 11
     - A read gate falling 100 cycles into a 512-slot window left the window
       running. Its search armed 412 cycles later, outside any read or in the
       wrong place of the next read, with sums from two sectors.
     - serious
     - A low ``in_rgate`` cancels a window that is pending or open. Only a
       window opened and completed within the current read arms the search.
     - ``test=rgate``: the read gate falling inside the window and before it
       opens; no ``sync_found`` must follow.
   * - 12
     - After a short core reset the core saw the request low at once and took
       a write raised just after, while its flag, still crossing to the bus
       side, ended the access with PSLVERR. The register changed although
       the response said it had not.
     - serious
     - The core ignores every request while its reset flag is up, and lowers
       the flag only when the bus side has echoed it and the request is low.
       The bus side starts no request while it sees the flag, and the flag
       wins over an acknowledge seen in the same cycle.
     - ``test=core_reset``: resets of a few cycles ending at several phases
       of ``pclk``, each followed at once by a write; PSLVERR and the
       register's value must agree.
   * - 13
     - The tile clock stopped when ``in_rgate`` fell after the winner's word,
       before the seed engine had read the sums. The result bus then held one
       stale value, and every seed was computed from it.
     - serious
     - The result select and result flops of a tile stay clocked while a slot
       is in the pipeline or a sum is selected, whatever ``in_rgate`` does.
     - ``test=rgate``: ``in_rgate`` and ``in_valid`` falling three cycles
       after the winner's word, with the seeds checked against the model.
   * - 14
     - The port budgets count from the mean clock arrival of all the top's
       registers, but the top's port balance measured the port registers
       against their own mean, which it then chased from 530 to 569 ps at SS
       while the top's mean stayed near 468 ps (run top-10).
     - serious
     - Every balance stage measures the port leaves against the mean of all
       the top's registers, and each group of nearby port registers has a
       leaf of its own.
     - Run top-11 (balance readings at every stage); the sign-off's port
       check.
   * - 15
     - The tile's minimum input budget of 0 ps at its mean arrival, which the
       top never gives, made hold repair put 149 delay cells behind 140 input
       pins, and flat timing then missed setup into ``combine_q_reg`` by
       5.5 ps (run top-10).
     - minor
     - A minimum of 60 ps on the functional inputs in both modes, derived
       from the top's launch at FF.
     - Run tile-09 (no delay cell behind a functional pin); flat hold in
       ``make checks``.
   * - 16
     - The tile's timing views carried no derates and no slew dependence,
       and only the late clock-to-output, so the top saw its tile paths 33 ps
       too optimistic for setup and 7 ps for hold (run top-10).
     - serious
     - The views' checks and clock-to-output are rebuilt as derated tables
       over the slews at the pin and the clock pin.
     - Run tile-09 (view tables); flat timing in ``make checks``.
   * - 17
     - Synthesis folded a synchronous reset into next-state logic that clears
       ``u_seed.count_q_reg[3]`` only as Q AND QN, which a four-state
       simulation of the netlist cannot resolve.
     - minor
     - Every synchronous reset or set is a kit gate in front of its flop's D.
     - The reset-fold check and the four-state benches in ``make checks``.
   * - 18
     - The engine's abstract obstructed the whole bounding box, the servo
       demodulator's notch included.
     - serious
     - The obstructions are cut back to the L, and both abstracts state
       their allowed mirror images.
     - The abstract of run top-13, compared by the sign-off's rebuilt check
       with the committed views.
   * - 19
     - The west edge's input registers take their clock along the spine back
       from the top region, the top's longest clock wire, so they lie late
       against the mean at every corner and their inputs need about ten hold
       buffers each (run top-11).
     - serious
     - Their leaves hang on chains of SLVT delay buffers from the clock pin,
       which lies beside them, trimmed on the extracted layout.
     - Run top-13: the west port registers within -5.2 to +27.1 ps of the
       mean at SS and -5.9 to +26.3 ps at FF (``port_spread_*.txt``).
   * - 20
     - A chain of LVT delay buffers slows 1.73 times from FF to SS and the
       top's mean clock arrival 1.56 times, so a leaf fed through such a
       chain cannot sit near the mean at both corners. Centred, the west
       leaves lay 28 ps late at SS, and their inputs' hold buffers crowded
       the 10 um spine channel at the clock pin until the router detoured
       their nets to 64 fF (run top-12).
     - serious
     - The chain is built of SLVT buffers, which slow 1.64 times.
     - Run top-13 (setup after routing -24.7 ps against -800 ps).
   * - 21
     - Leaves balanced on the global route's parasitics came out of detailed
       routing up to 45 ps apart from their estimate at SS (the chain-fed
       leaves 51 to 60 ps after the mean, run top-13), in the other
       direction than the spine-fed leaves of run top-11.
     - serious
     - The ECO judges the leaves on the extracted layout and feeds a late
       leaf from an earlier delay buffer's net.
     - Run top-13 and its port spread report.
   * - 22
     - The flow repaired and judged hold in functional mode only, where
       ``scan_in[0]`` counts from ``pclk``. In shift mode it counts from
       ``core_clk``, and the sign-off found its path to
       ``u_apb_bus.req_addr_q_reg[9]/SI`` at -1.5 ps at SS.
     - minor
     - The swap stage reads the shift mode's constraints after the
       functional step and slows a single-load cell on each hold miss.
     - Run top-13's second sign-off.
   * - 23
     - The flow's repeatability was tried only by rebuilding in the same
       checkout, by the same caller, on the same machine. Yosys's netlist
       followed the caller's environment (24,605 cells with the home at
       ``/root``, 24,546 with a longer home, 24,408 to 25,318 as the locale
       and make's variables changed), and the detailed placer's mirroring
       followed heap addresses after the threaded timer (4,606 to 4,614
       cells turned on one input), so the release's rebuild gave another
       top and a clean checkout on another machine a tile routed apart.
     - serious
     - Every tool runs in a fixed environment through ``flow/tool.sh``, the
       mirroring runs in a session of its own, and GDS and SPEF are written
       without dates, so that rebuilds can be compared by their sums.
     - The run record *Rebuild repeatability and the trunk balance's
       routing stop*, and the two clean clones of release 1.0.1.
   * - 24
     - The signed-off layout of release 1.0 was kept only in the build
       folder of the machine that made it. Its GDS, netlists and SPEF could
       not be given again from the repository, and a clean rebuild could not
       be judged against them beyond the text views.
     - serious
     - The manifests carry the sums of every hand-off file, and ``make
       handoff-compare`` judges a build's hand-off folders against them, in
       ``make signoff`` too. With the flow repeatable, a rebuild from the
       repository gives the released files again.
     - Release 1.0.1, whose two clean clones gave the same hand-off files.
   * - 25
     - The views were compared with flat timing only at the tile's pins in
       the top. The top's own views gave every clock-to-output up to 37 ps
       earlier than OpenSTA on the same database (``prdata``), and the
       tile's SS view kept only the late clock-to-output, 19 ps optimistic
       for hold through ``res_data``.
     - serious
     - Both levels' views take their checks and clock-to-outputs from the
       writing session's own timing, with the early clock-to-output as a
       second arc, and ``make view-compare`` also judges the top's ports at
       SS, TT and FF (part of ``make checks``).
     - ``make view-compare`` on run top-14 and tile-10.
   * - 26
     - The flow's repeatability was tried from clones at paths of 23 and 32
       characters, which happened to give one top. At 23 and 55 characters
       the top's Yosys netlist came out with 8,352 and 8,277 cells from one
       RTL, in a fixed environment, since Yosys breaks ties by heap layout
       and the paths' lengths shift it.
     - serious
     - Every tool runs in a fresh folder of fixed length whose entries link
       to the checkout. That did not suffice; the top's netlist stays open
       to the lengths of the checkout's and build folder's paths, and
       releases are rebuilt at paths of the same lengths.
     - Runs top-15 and top-16, and the release record of release 1.0.1.
   * - 27
     - The tile's scan chains began on the ``scan_in`` port nets
       themselves, since ``buffer_ports`` passes over unread inputs. The
       resizer adds no hold buffer behind an input port, so when a chain's
       first flop was clocked late (a wider tile) it missed hold by 37.6 ps
       at SS with nothing to mend it.
     - serious
     - Each ``scan_in`` enters through a buffer at its pin, as the top's
       already did.
     - Run tile-11 (the first attempt at commit 0bdf5ac and the build at
       5559066).
   * - 28
     - The tile's outline was drawn from its placed area, and the
       utilization check judges the final tile. The clock tree and hold
       repair added 103 um2, and the routed tile of run tile-10 stood at
       60.3% against 58% with a tolerance of 2.
     - moderate
     - The outline is the widest within the specification's 6,350 um2, so
       that the placed and the routed tile both lie within the tolerance.
     - ``make checks`` (tile_floorplan) on run tile-11: 57.4% placed, 59.0%
       routed.
   * - 29
     - The top's ECO edits the clock tree and repairs hold in one pass,
       while the edited clock nets are only estimated. After routing and
       extraction the feeder's port registers missed hold by up to 6.4 ps
       at FF (run top-15).
     - serious
     - A second ECO pass repairs on the first pass's extracted layout
       without clock edits.
     - Run top-16.
   * - 30
     - The GDS, the netlists, the parasitics and the final database were
       left out of the repository, which held only their sums, although
       the specification's completion list asks for them. Release 1.0.1
       could be handed over only by rebuilding it, and only from a clone
       whose paths had the lengths of the release build's.
     - serious
     - Every hand-off file is committed under ``views/``, compressed where
       large, with its content and committed sums in the manifest.
       ``make signoff`` judges the committed layout, and ``make rebuild``
       the flow from the RTL.
     - The release record of release 1.0.2 (``make signoff`` from clean
       clones), and the hand-off comparison's self-test, which fails on one
       changed byte of a committed copy.
   * - 31
     - The top's netlist followed the lengths of the checkout's and build
       folder's paths, and this was found only when a release was rebuilt
       (8,352 or 8,277 cells from one RTL). ``splitnets`` made its new wires
       in heap order, which strings of path-dependent length shifted.
     - serious
     - Synthesis splits one wire at a time in name order and sorts the
       design after each split.
     - Run record *Synthesis independent of the checkout's path*, and the
       three flow-from-RTL clones of release 1.0.2.
   * - 32
     - Closure was tried on one netlist only, and the closing stages
       accepted a worse result. On the other top netlist the second ECO
       pass left setup at -2,054 ps, and the flow went on to the threshold
       swap, GDS and views.
     - serious
     - The route stage's repair, both ECO passes and the threshold swap
       compare their result with their input and stop the flow when setup
       or hold at a corner is worse by more than their stated tolerance,
       or a slew or capacitance bound is newly broken.
     - Run top-17 on the other netlist: at commit 3e7101e the route
       stage's repair lowered setup at SS from +1.9 to -17.0 ps and its
       guard stopped the flow. With setup repaired again after the hold
       buffers are legalized it closed (setup +31.0 ps, hold +14.1 ps at
       FF), and its sign-off failed only ``rebuilt`` and ``record``.
   * - 33
     - The trunk balance gave up the clock root's double-spacing rule to a
       stop of the incremental global route (GRT-0183). The root is the
       longest clock wire of the block, and the sign-off models no
       crosstalk.
     - moderate
     - The balance keeps every clock rule. Each round routes the clock
       nets in detail and judges their extracted delays.
     - The route stage of run top-18 in three clones, and the final
       database of run top-19 (``make top-clock-root``): ``core_clk`` on
       ``CTS_NDR_0``, 107.5 um, every least side gap at or above the
       rule's spacing.
   * - 34
     - The closing guard refused a result for a fall at one corner that
       stayed above the input's worst margin. Run top-18's first ECO pass
       raised the worst hold from +7.3 to +15.2 ps (FF) and lowered hold
       at SS from +30.6 to +23.0 ps, and the flow stopped.
     - moderate
     - A corner's fall beyond the tolerance is refused only where it ends
       below the input's worst margin of the same check.
     - ``make guard-selftest`` (cases ``above_worst`` and
       ``below_worst``), and run top-19, whose guards kept every stage.
   * - 35
     - The scan swap kept synchronizer stages plain by name, and the
       path-independent synthesis renamed the second stages
       (``sync_q_reg``), so six second stages were swapped to scan flops
       and put in the chains.
     - serious
     - The plain pattern names ``sync_q_reg`` as well.
     - ``make checks`` (scan_chains: no synchronizer flop in a chain) on
       run top-19, whose placement kept 12 flops plain.
   * - 36
     - The tile's ECO extracted each round in its own session, so the
       database it wrote carried the previous round's parasitics, 20 MB
       that made the committed hand-off larger than planned.
     - minor
     - Each round's extraction runs in a session of its own.
     - Run tile-12's ECO run again: the same layout and views, and a
       60.3 MB database (11.6 MB compressed).
   * - 37
     - The final databases carried the detailed router's pin-access data,
       whose order OpenROAD 26Q2 takes from heap addresses where an
       incremental route makes new access classes: three clones of one
       commit wrote three different routed tile databases with one DEF,
       and one of three earlier clones a different final database.
     - minor
     - The final stages write the database without access points and with
       every instance's access class reset (``write_final_db``).
     - The three clones' routed databases, cleared, are the same bytes;
       runs tile-13 and top-20 (*Final databases without the router's
       pin-access data*).

The budgets that were recomputed and found sound are the widths of the
interpolator sums, combined samples, scores (40,960 at L = 40 fits 17 bits) and
preamble sums, the SRAM schedule and its capacity of 1,024 cycles, the pin
counts of every edge, the spine channel's wiring (about 240 wires against 364
tracks on M4 and M6), the SRAM read path, the port budgets, and the APB
bridge's resets of one domain alone.
