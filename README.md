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

![Routed top, run top-08](runs/img/top_final.png)

Status
------

The engine is not signed off. The RTL is frozen at commit 3735969. The tile
is routed to GDS with its hand-off views, and its whole sign-off run gives
SIGNOFF PASS (run tile-08, rebuilt from an empty build folder). The top is
routed to GDS with its hand-off views on the tile's final views (run
top-08). Its sign-off, run without drc and without the function checks that
`make test` runs, gives SIGNOFF FAIL: setup misses by 15.1 ps at SS on two
tile-to-argmax paths, hold misses in shift mode on the APB synchronizer
inputs, and slew, port skew, VSS drop and one SDC item fail (see
`signoff/pending`). Its drc check did not finish, so no whole sign-off run
exists at the top.

Figures come from the runs named in the table (see `runs/`), on the RTL of
commit 3735969 and the scripts that each run record names. The tile's
sign-off figures are those of `runs/signoff.csv` (run tile-08, scripts of
commit 9287fd9). The top's figures are those of run top-08 (scripts of commit
534d06e), from its sign-off without drc and from `make checks`. Function
figures come from `make test` on that RTL. Timing
is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates and
25 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | tile +8.3 ps setup at SS in the sign-off (tile-08); top -15.1 ps at SS in its sign-off without drc (top-08), two endpoints; flat -47.7 ps at SS (TNS -188.8 ps) at `u_tile0/combine_q_reg[1]` by `checks/flat_timing.tcl` | tile met; top and flat open |
| Hold at SS and FF | no violation | tile +23.7 ps at SS and +9.4 ps at FF in the sign-off (tile-08); top in function mode met at every corner, in shift mode -56.9 ps at SS and -29.7 ps at FF on the APB synchronizer inputs (top-08) | tile met; top open |
| Sync latency | within 19 cycles of the mark's last sample | 17 cycles, the largest over the bench's marks | met in simulation |
| Throughput | 8 samples a cycle, all 32 hypotheses every cycle | 8.0 delayed samples a cycle | met in simulation |
| Bit-exact outputs | equal to the reference model | 11 top runs and 8 tile runs pass, and the tile's gate-level runs | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 30/30 and 18/20, top 29/30 and 18/20 (function runs of commit 8ee758c) | met |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 98.5% | met, in CI |
| Template length | 24 to 40, nearest 26,000 placed tile cells | 40, tile 25,479 cells after routing (tile-08) | set |
| Engine size | about 225,000 cells | 8 x 25,479 + 11,823 placed at the top = 215,655 | the top's own logic is 8,773 cells against a plan of 17,000 |
| Outline | L, bounding box about 2.5:1, notch 40% by 50% | 506.7 x 202.8 um (2.499:1), notch 40.0% by 50.1% (top-07, and CI) | met |
| Tile utilization | 58% | 57.1% placed, 59.1% routed (tile-08) | met (58 +/- 2) |
| Channels between tiles | at most 10 um | columns 8.15 um, spine 9.99 um (top-08, final database) | met |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | tile routed on M2 to M6 (tile-08); top on M2 to M7 (top-08) | met |
| SLVT share | at most 32% of cells | tile 10.3% routed; top on its final database by `make checks` (top-08) | met |
| Scan | four chains a tile and four in the top | tile 514/515/514/515 flops; top 355/356/355/356 flops and 8 tile hops each, one lockup latch | met: both levels traced on their final databases and shifted through their final netlists, top chains of 4,467 and 4,476 flops with the tiles' final netlists (`make checks`, top-08) |
| Core skew | within 100 ps | flat 98.4 ps at SS and 81.8 ps at FF over 17,811 flops by `checks/flat_timing.tcl` on both levels' final netlists and parasitics (top-08); tile port skew 18.6 ps in its sign-off | met |
| Static IR drop | 0.5% in the tile, 2.5% at the top | tile 0.30% in the sign-off (tile-08); top VDD 1.92%, VSS 4.67% at an SRAM (top-08) | tile met; top VSS open |
| Port budgets | 320, 365, 455 ps and APB 4.0 ns | tile ports within 630 ps each way in the sign-off; top port registers of core_clk spread 50.2 ps at SS against 45.5 (top-08) | tile met; top open |

What is open
------------

- The top's sign-off misses (run top-08, listed in `signoff/pending`):
  setup -15.1 ps at SS on two paths from `u_tile5` into the argmax after
  the ECO routed every net again, hold in shift mode on the APB
  synchronizer inputs (-56.9 ps at SS, 35 endpoints), 20 pins over the
  320 ps slew limit, core_clk port skew of 50 to 58 ps against 45.5 ps,
  VSS drop of 4.67% at `u_dlybuf.u_sram0`, and a scan_in budget missing from the
  sign-off configuration. The drc check has not completed at the top.
- The top ECO's detailed routing stopped on a scan flop's SE pin without an
  access point (DRT-1231), and the stage now routes every signal net again
  when that happens, which cost 25 ps of setup. The cause was not found.
- Flat timing at SS across both levels misses setup by 47.7 ps (TNS
  -188.8 ps) on the `combine` inputs of the tiles, from
  `u_regs.combine_q_reg[1]` through a 417 ps hold cell inside the tile,
  where the top's sign-off on the tile's views reads -15.1 ps elsewhere.
  Flat hold is met (+21.7 ps at SS, +7.2 ps at FF).
- The four-state simulation of the top's synthesized and final netlists
  leaves control outputs unknown in 369 of 855 cycles after reset. The
  top's RTL and every tile netlist pass. It has not been analysed.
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
- `make test` took 15 minutes from a clean checkout of commit cb2d40f,
  beside the top's routing on the same machine.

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
