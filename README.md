Hailar-SMD
==========

Hailar-SMD is the sync-mark and preamble acquisition engine of a two-reader
TDMR disk channel, hardened in ASAP7 at 1.1 GHz. Each core cycle it takes four
6-bit samples from each reader, interpolates them at eight T/8 phases,
combines the readers, scores a ternary sync template of 40 symbols at every
phase and at four positions, and raises `sync_found` 16 cycles after the word
that completes the winning hypothesis. It then computes gain, DC, phase and
frequency seeds for the equalizer, and gives the equalizer the same samples
32 to 1,000 cycles later through a delay buffer on two SRAMs.

The engine is two hardened levels: the tile `smd_tile`, placed eight times
(one per phase), and the top `hailar_smd` with the feeder, argmax and sync
decision, seed engine, delay buffer and APB registers.

![Routed tile](runs/img/tile_final.png)

![Routed top, run top-10](runs/img/top_final.png)

Status
------

The engine is not signed off. The RTL is frozen at commit 3735969. The tile
is routed to GDS with its hand-off views, and its whole sign-off run gives
SIGNOFF PASS (run tile-08, rebuilt from an empty build folder). The top is
routed to GDS with its hand-off views on the tile's final views (run
top-10). Its whole sign-off run gives SIGNOFF FAIL on one check, clocks:
the core_clk port registers spread up to 49.5 ps from their mean against
45.5 ps, and three clock pins of the winner gate's leaf reach 78.9 ps of
slew at TT against 60 ps. Setup, hold in both modes, slew, IR drop, drc and
lvs pass at the top. The open items are in `signoff/pending`.

Figures come from the runs named in the table (see `runs/`), on the RTL of
commit 3735969 and the scripts that each run record names. The tile's
sign-off figures are those of `runs/signoff.csv` (run tile-08, scripts of
commit 9287fd9). The top's figures are those of run top-10 (scripts of
commit 4c18299), from its whole sign-off run, also in `runs/signoff.csv`,
and from `make checks`. Function figures come from `make test` on that RTL.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates
and 25 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | tile +8.3 ps setup at SS in the sign-off (tile-08); top +27.8 ps at SS in its sign-off (top-10); flat -5.5 ps at SS (TNS -10.1 ps) at `u_tile0/combine_q_reg[0]` by `checks/flat_timing.tcl` | tile and top met; flat open |
| Hold at SS and FF | no violation | tile +23.7 ps at SS and +9.4 ps at FF (tile-08); top +19.3 ps at SS and +4.4 ps at FF, in function and shift mode (top-10); flat +19.3 ps at SS and -2.6 ps at FF (TNS -10.1 ps) at `u_argmax.u_pair1.data_q_reg[18]` | tile and top met; flat FF open |
| Sync latency | within 19 cycles of the mark's last sample | 17 cycles, the largest over the bench's marks | met in simulation |
| Throughput | 8 samples a cycle, all 32 hypotheses every cycle | 8.0 delayed samples a cycle | met in simulation |
| Bit-exact outputs | equal to the reference model | 11 top runs and 8 tile runs pass, and the tile's gate-level runs | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 30/30 and 18/20, top 29/30 and 18/20 (function runs of commit 8ee758c) | met |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 98.5% | met, in CI |
| Template length | 24 to 40, nearest 26,000 placed tile cells | 40, tile 25,479 cells after routing (tile-08) | set |
| Engine size | about 225,000 cells | 8 x 25,479 + 12,715 placed at the top = 216,547 | the top's own logic is 9,665 cells against a plan of 17,000 |
| Outline | L, bounding box about 2.5:1, notch 40% by 50% | 506.7 x 202.8 um (2.499:1), notch 40.0% by 50.1% (top-07, and CI) | met |
| Tile utilization | 58% | 57.1% placed, 59.1% routed (tile-08) | met (58 +/- 2) |
| Channels between tiles | at most 10 um | columns 8.15 um, spine 9.99 um (top-10, final database) | met |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | tile routed on M2 to M6 (tile-08); top on M2 to M7 (top-10) | met |
| SLVT share | at most 32% of cells | tile 10.3% routed; top 8.8% on its final database (top-10) | met |
| Scan | four chains a tile and four in the top | tile 514/515/514/515 flops; top chains of 4,467 and 4,476 flops through the tiles, one lockup latch | met: both levels traced on their final databases and shifted through their final netlists (`make checks`, top-10) |
| Core skew | within 100 ps | flat 89.1 ps at SS and 82.5 ps at FF over 17,811 flops by `checks/flat_timing.tcl` on both levels' final netlists and parasitics (top-10); tile port skew 18.6 ps in its sign-off | met |
| Static IR drop | 0.5% in the tile, 2.5% at the top | tile 0.30% (tile-08); top VDD 1.92%, VSS 2.23% in the sign-off (top-10) | met |
| Port budgets | 320, 365, 455 ps and APB 4.0 ns | tile ports within 630 ps each way in the sign-off; top port registers of core_clk within 49.5 ps of their mean at SS, 46.0 at TT and 46.9 at FF against 45.5 (top-10) | tile met; top open |

What is open
------------

- The top's clocks check (run top-10, listed in `signoff/pending`):
  `u_feeder.word_valid_q_reg` sits 49.5 ps after the port registers' mean
  at SS, because it shares a leaf with ten argmax registers that the port
  balance delayed, and 26 port registers exceed 45.5 ps at FF by up to
  1.4 ps. Three flops at the far end of the winner gate's leaf
  (`u_decide.win_phase_q_reg`) see 78.9 ps of clock slew at TT against
  60 ps, already so after routing.
- The routed clock of the top does not follow the global route's estimate
  that the balance stage uses: in run top-09 the tiles came out 62 ps late
  and four port leaves 47 ps late. The ECO's clock trim on the extracted
  layout repairs that, and a further round could take the port leaves and
  the winner leaf the last few picoseconds.
- Flat timing across both levels misses setup by 5.5 ps at SS on the
  tiles' `combine` inputs, through the tile's own HB4 hold cell behind the
  input pin, and hold by 2.6 ps at FF on five endpoints (four argmax
  registers fed by `u_tile1`, and one scan input of the delay buffer),
  where the top's sign-off on the tile's views passes with +27.8 ps and
  +4.4 ps. Before the 150 ps slew limit, the combine miss was 47.7 ps
  (top-08).
- The four-state simulation of the top's synthesized and final netlists
  leaves `seed_valid` and `sync_found` unknown from cycles 553 and 554 (369
  of 855 cycles). The source is `u_seed.count_q_reg[3]`: synthesis folded
  its reset into next-state logic that clears it only as Q AND QN, which is
  0 in silicon and unknown in simulation. Every two-valued state of its
  cone gives 0, and with that one flop known at reset both netlists pass.
  The check stays failing, since no honest change to the bench makes it
  pass. A synthesis that keeps the reset term in front of that flop would
  cure it.
- The top ECO's detailed routing stops on a scan flop's SE pin without an
  access point (DRT-1231) in every round so far. The stage then routes the
  nets of that flop and of its neighbours within a micron again, which has
  routed clean each time. The cause inside the router was not found.
- The tile's clock-tree stage comment counts six clock gates, where the RTL
  has five.
- Mutant survivors of the function runs of commit 8ee758c, each with the
  reason that no test at the ports catches it. In the tile: the pipeline
  clock gate's enable held at 1, and the valid pipeline left unreset. Both
  only let the pipeline clock run in more cycles. The values that the
  pipeline then holds outside a read reach the ports only through strobes
  without a slot, to which the tile's response is not defined, or through the
  scores of hypotheses that reach back before the first slot of a read, which
  the specification leaves open and no armed slot uses. At the top: two
  changes to coefficient rows of a phase that the mutated tile does not use,
  which its tie-off hides, and one tile's peak update condition held at 1.
  The top decides from the tile peaks of the crossing slot and the next slot
  alone, and every peak before the crossing slot is below THRESH, so a tile
  peak that follows each slot's best gives the same decision. The tile's
  bench catches that change in seven of its eight runs, tried on a copy of
  the RTL with the change made by hand. The compressor carry bit and the
  tree term held at 1, survivors at the top before, are now caught by the
  exact PEAK read after every winner (`test=marks_a`) and by the marks with
  a burst of inverted symbols (`test=marks_b`).
- The winning phase seldom reads 1, 4 or 7 (see the specification's
  interpolation section).
- The locked `cells` limits (52,000 for the tile, 34,000 for the top) are
  twice the planned sizes of the requirements (26,000 and 17,000), so the
  sign-off's size bar is looser than intended. The item is listed in
  `signoff/pending`.
- `make test` took 20 minutes from a clean clone of commit 4c18299, beside
  the top's sign-off on the same machine.

RTL freeze
----------

The RTL is frozen at commit 3735969. From there on every change to `rtl/`
names, in its commit message, the report, review finding or failing test
that calls for it. Coverage of lines and branches at both levels is part of
`make test`.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | testbenches of the top and the tile, the shift and four-state benches, and the project's model of the SRAM macro |
| `model/` | bit-exact reference model |
| `tests/cases/` | test vectors, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, scan stitching and the make settings |
| `checks/` | the project's own checks of what the sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by the sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, the records of runs that decided something, and `signoff.csv` |

Tools and use
-------------

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off is the machine's
`signoff` command, which the project needs as a tool and does not contain.

The test command, which CI runs, is

    make test

It runs the sign-off's lock, design, bench, mutant and coverage checks at
both levels, the tile flow through placement, the top's flow through
placement on views of the placed tile (in `build/top_early`), the early
constraint checks of both levels and the floorplan and scan checks.

    make signoff

rebuilds both levels to GDS and hand-off views, runs `signoff` whole at the
tile and then at the top, and then the project's own checks (`make checks`,
each of which is seen to fail on a bad input by `make checks-selftest`). It
takes several hours. Single stages are `make tile-synth`, `tile-floorplan`,
`tile-pdn`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`,
`tile-final`, `tile-handoff`, and the same from `top-synth` to
`top-handoff`. Every stage is redone when the content of its inputs
changes. `build/` holds every result and is never committed.
