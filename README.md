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
decision, seed engine, delay buffer and APB registers. The specification,
interface and integration notes are in `doc/`.

![Routed top, run top-14](runs/img/top_final.png)

Status
------

Release 1.0.1 is commit f34917c, with the hand-off files of runs tile-10 and
top-14 (`views/`, release notes in `doc/release_notes.rst`, run record
`runs/release-1.0.1.rst`). Both runs were built from the RTL twice, in two
clean clones at other paths under other callers, and gave the same
hand-off files byte for byte. In the second clone, at commit f34917c,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS at both levels,
`rebuilt` and `record` included, and the hand-off comparison passed; `make
checks` failed the tile's utilization (60.3% against 58% +/- 2 on the final
tile) and the scan chain check on its own bound, which commit 6b2a46f
mended (it then passed on the same build). Release 1.0's
layouts (runs tile-09 and top-13) are replaced: their build folder is gone
with the machine that made it, and the flow's fixed environment gives the
tile another netlist. The RTL is frozen at commit 3735969.

Figures name their run. Tile figures are from the sign-off of run tile-10,
top figures from the release sign-off of run top-14 (`runs/signoff.csv`)
and `make checks` on it, function figures from `make test` on the frozen
RTL. Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% derates and 25 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | tile +15.4 ps (tile-10); top +6.1 ps (top-14); flat +6.1 ps (top-14) | met |
| Hold | no violation at SS and FF | tile +4.5 ps at FF (tile-10); top +8.7 ps at FF (top-14); flat +8.5 ps at FF (top-14) | met |
| Sync latency | within 19 cycles | 17 cycles | met in simulation |
| Throughput | 8 samples a cycle | 8.0 | met in simulation |
| Bit-exact outputs | equal to the reference model | 11 top and 8 tile runs, and gate-level runs | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 30/30 and 18/20 (tile-10 sign-off), top 29/30 and 18/20 (top-14 sign-off) | met |
| Clock gating | gates closed when idle | 16 gates checked in every bench run by `make gating` (commit 173316c); on the workload 78.6% of the tile's and 83.2% of the top's gate cycles are gated | met in simulation |
| Coverage | 90% of lines and branches | tile 100% and 100% (tile-10 sign-off), top 99.8% and 98.5% (top-14 sign-off) | met |
| Engine size | about 225,000 cells | 8 x 26,346 (tile-10) + 14,564 at the top (top-14) = 225,332 | met |
| Outline | tile at most 6,350 um2, engine box at most 104,000 um2 | tile 6,274 um2 (tile-10), engine 102,751 um2 (top-14) | met |
| Tile utilization | 58% | 58.6% placed, 60.3% routed (tile-10); `make checks` allows 2 points and fails the routed tile | missed after routing |
| SLVT share | at most 32% of cells | tile 8.7% (tile-10), top 9.0% (top-14) | met |
| Scan | four chains a tile and four in the top | traced and shifted on the final netlists (top-14, with the check of commit 6b2a46f) | met |
| Core skew | within 100 ps | flat 84.8 ps at SS, 73.9 ps at FF (top-14) | met |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.29% (tile-10); top 2.23% (top-14) | met |
| Port skew | within 45.45 ps of the mean | tile 18.1 ps (tile-10); top 24.7 ps (top-14; by edge and corner in `port_spread_*.txt`: 24.7 ps at SS, 16.8 at TT, 14.6 at FF) | met |
| Clock slew | at most 60 ps at TT | tile 35.3 ps (tile-10); top 28.1 ps (top-14) | met |
| Power on the workload | reported | tile 11.43 mW (tile-10); engine 116.09 mW at TT (top-14) | reported |
| Views against OpenSTA | within 2 ps or pessimistic | top ports 0.5 ps optimistic to 3.9 ps pessimistic at SS, TT and FF; tile pins 0.4 ps optimistic to 2.5 ps pessimistic at SS and FF (top-14, `make view-compare`) | met |

What is open
------------

Each item is listed in `signoff/pending` with its figure, cause and the
attempts made, or explained in the run records.

- Two tool items. The router's DRT-1231 on pins entered at a worker edge
  stops an incremental route, so both ECOs take such wires off before
  routing and keep a retry; tried again on a routed top with no edit, it
  ran 20 minutes without the stop and was timed out, which decides nothing.
  The incremental global route stopped with GRT-0183 on `core_clk` while
  it kept the tree's double-spacing rule, so the trunk balance routes
  `core_clk` at default width and spacing.
- The top's route stage needs its fallback: the incremental global route
  after the repair at global route ended with overflow (GRT-0116), and the
  full reroute that follows left setup at -41.7 ps at global route and
  -26.8 ps after detailed routing (run top-14). The ECO's clock trim and six
  threshold swaps on the extracted layout closed it. Repairing again after
  the full reroute was not tried.
- Repeatability was shown on one machine. Two clean clones agreed byte for
  byte, and the other machine of this kind that rebuilt commit 5aa7101 gave
  this machine's tile; but the machine that built release 1.0 routed the
  same tile differently, and why is not known. Glibc's CPU-specific code
  paths did not change the synthesis, placement and clock stages; the
  route stage was not tried that way. The GDS, netlists and SPEF are not
  committed, so a machine that routes differently gives files that `make
  handoff-compare` and the sign-off's `rebuilt` reject.
- The tools' standard input moved the tile's netlist too (25,008 cells
  with a pipe, 25,318 with `/dev/null`), found after the release build in
  CI's `make test`. Commit 904db7f closes it for every tool; a tile
  synthesis there under a piped standard input gave run tile-10's netlist
  byte for byte, but a whole rebuild at that commit was not run, and the
  wrapper's change makes every stage of an older build folder run again.
- The tile's views give each output its own net's capacitance (0.07 to
  0.14 fF, about 0.3 ps), which the top's layout was built with; the top's
  views have bare outputs.
- The tile's pipeline-gate mutant survives the sign-off's mutant check,
  which cannot see inside the design; the project's clock-gate check
  catches it.
- The tile's utilization: 60.3% on the final tile against 58% (`make
  checks` allows 2 points; 58.6% after placement). The fixed environment's
  netlist has 2.9% more cells than run tile-09's in the same outline. A
  tile run with a larger outline or a smaller netlist was not made.
- The SRAM has no layout and a typical view only; capture across the two
  clock domains with one tester clock, and the change of `scan_en`, are
  not timed (*Hailar-SMD integration*, Open items).

Tools and use
-------------

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, Tcl, GNU make and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off is the
machine's `signoff` command, which the project needs as a tool and does not
contain. Only its SIGNOFF PASS signs a level off.

    make test

is the test command that CI runs: the sign-off's lock, design, bench,
mutant and coverage checks at both levels, the tile flow and the top's flow
through placement with their early constraint checks, the floorplan and
scan checks, and the clock-gate checks.

    make handoff

is the flow from RTL. It builds both levels to GDS and collects each
level's hand-off files in `build/handoff/LEVEL/` with a manifest of sha256
sums (`make handoff-views` copies the text views and the manifest into
`views/`, which are committed).

    make signoff

runs the flow from RTL and judges what it built: `signoff` whole at the
tile, beside the top's flow, and at the top, beside the project's own checks
(`make checks`, each seen to fail on a bad input by `make checks-selftest`),
and then `make handoff-compare`, which compares every hand-off file with
the committed manifests and fails on any difference. `SIGNOFF_ARGS=--release`
applies the release bars. On a folder whose flow is built it took 33
minutes on 15 threads; the flow from an empty folder took 170 minutes
beside a second one (`runs/release-1.0.1.rst`). Single stages are `make tile-synth` to
`tile-handoff` and `top-synth` to `top-handoff`.

Layouts, netlists and parasitics are not kept in the repository. The flow
gives them again: every tool runs in a fixed environment, with standard
input closed, through `flow/tool.sh`, every stage on the thread counts
pinned in `flow/settings.mk`, GDS and SPEF are written without dates, and
a stage is redone when the content of its inputs changes. Two clean clones at other
paths, under other callers, gave the same hand-off files byte for byte
(`runs/release-1.0.1.rst`). `build/` holds every result and is never
committed.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels |
| `tb/` | testbenches, the clock-gate checkers, the shift and four-state benches and the SRAM model |
| `model/`, `tests/cases/` | bit-exact reference model and test vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, hand-off collection, make settings |
| `checks/` | the project's own checks of what the sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | committed abstracts, Liberty views, standalone SDC and manifests |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, their table and `signoff.csv` |
