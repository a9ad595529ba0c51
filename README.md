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

![Routed top, run top-19](runs/img/top_final.png)

Status
------

Release 1.0.4 is commit 0f8d9df, with the hand-off files of runs tile-13
and top-20 in `views/` (GDS, final database, netlists and parasitics
compressed, 81.7 MB in all; release notes in `doc/release_notes.rst`).
They are the files of release 1.0.3 (commit 7998757, run record
`runs/release-1.0.3.rst`) byte for byte. The RTL is frozen at commit
7cd79ca, which passes the top's `TEMPLATE_LEN` to the tiles; at L = 40
the top's synthesis netlist is the same bytes as before, so the layouts
stand (`runs/top-template-length.rst`). From a fresh clone of commit
0f8d9df at a path of 31 characters with an empty build folder, `make
signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS at both levels with
`equiv`, `rebuilt` and `record`, every group of `make checks` passed,
and the hand-off comparison matched every file, in 45 minutes. Release
1.0.3 is replaced.

Both runs passed a whole sign-off with `--record` on their build: SIGNOFF
PASS smd_tile (28 passed) and SIGNOFF PASS hailar_smd (30 passed), with
every group of `make checks` passing. Three clean clones of commit
73905e2 (the flow of release 1.0.3) built both levels from the RTL, and
every hand-off file of both levels, the databases included, matched the
committed manifests in all three (`runs/release-1.0.3.rst`). The other top netlist (run
top-17) was taken through the flow of release 1.0.2 to a sign-off
that failed only `rebuilt` and `record`, as a proof of the flow
(`runs/top-17-other-netlist.rst`).

Figures name their run. Tile figures are from the sign-off of run tile-13,
top figures from the sign-off of run top-20 (`runs/signoff.csv`) and `make
checks` on its build, function figures from those sign-offs; the sign-offs
repeated with `--record` on the RTL of commit 7cd79ca gave every figure
unchanged. Runs tile-13 and top-20 are the layouts of runs tile-12 and top-19
with the final databases written without the router's pin-access data;
their sign-offs and checks gave those runs' figures to the last digit.
Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
5% derates and 25 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | tile +0.9 ps (tile-13); top +14.5 ps (top-20); flat +4.2 ps (top-20) | met |
| Hold | no violation at SS and FF | tile +10.2 ps at FF (tile-13); top +12.6 ps in shift at SS, +13.4 ps at FF (top-20); flat +10.2 ps at FF (top-20) | met |
| Sync latency | within 19 cycles | 17 cycles | met in simulation |
| Throughput | 8 samples a cycle | 8.0 | met in simulation |
| Bit-exact outputs | equal to the reference model | every bench run on RTL and netlists (tile-13 and top-20 sign-offs) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 90% (tile-13 sign-off), top 96.7% and 90% (top-20 sign-off) | met |
| Clock gating | gates closed when idle | 16 gates checked in every bench run by `make gating` (top-20 build); on the workload 78.6% of the tile's and 83.2% of the top's gate cycles are gated | met in simulation |
| Coverage | 90% of lines and branches | tile 100% and 100% (tile-13 sign-off), top 99.8% and 98.5% (top-20 sign-off) | met |
| Engine size | about 225,000 cells | 8 x 25,965 (tile-13) + 14,527 at the top (top-20), without taps and fill = 222,247 | met |
| Outline | tile at most 6,350 um2, engine box at most 104,000 um2 | tile 6,345 um2 (tile-13), engine 102,751 um2 (top-20) | met |
| Tile utilization | 58% | 58.4% final (tile-13); `make checks` allows 2 points | met |
| SLVT share | at most 32% of cells | tile 10.5% (tile-13), top 9.0% (top-20) | met |
| Scan | four chains a tile and four in the top | traced and shifted on the final netlists, no synchronizer flop in a chain (top-20 build, `make checks`) | met |
| Core skew | within 100 ps | flat 54.6 ps at SS, 45.6 ps at FF (top-20) | met |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.28% (tile-13); top 2.11% (top-20) | met |
| Port skew | within 45.45 ps of the mean | tile 17.1 ps (tile-13); top 24.4 ps (top-20; by edge and corner in `port_spread_*.txt`: 24.4 ps at SS, 17.5 at TT, 19.8 at FF) | met |
| Clock slew | at most 60 ps at TT | tile 28.8 ps (tile-13); top 24.2 ps (top-20) | met |
| Power on the workload | reported | tile 11.29 mW (tile-13); engine 114.96 mW at TT (top-20) | reported |
| Views against OpenSTA | within 2 ps or pessimistic | top ports 0.5 ps optimistic to 3.8 ps pessimistic at SS, TT and FF; tile pins 0.4 ps optimistic to 3.7 ps pessimistic at SS and FF (top-20 build, `make view-compare`) | met |

What is open
------------

Each item is listed in `signoff/pending` with its figure, cause and the
attempts made, or explained in the run records.

- Repeatability on a machine with another CPU was not tried. The machine
  that built release 1.0 routed the tile apart from this machine, for a
  reason not found.
- Tool item `balance_clock_root`: the incremental global route stopped
  with GRT-0183 on `core_clk` while it kept the tree's double-spacing
  rule. Since commit e67aeeb the trunk balance uses no incremental route,
  and `core_clk` keeps `CTS_NDR_0` in the final top (107.5 um, every gap
  at or above the rule). Tried again on run top-19's clock-stage database,
  the incremental balance routed without a stop, and so it did on run
  top-17's and on a flow-from-RTL clone's; the database where the stop
  was seen is gone.
- The router's stop on a pin without an access point (DRT-1231), seen on
  runs top-08 and top-10, was not reproduced: an incremental route of run
  top-19's final database with no edit ran through in 2,250 s with no
  violation. Both ECOs still take such wires off before routing and keep
  a retry, as a precaution whose cause was not found.
- The tile closes with +0.9 ps of setup at SS (run tile-13), because its
  ECO's timing repair makes one threshold swap a round and stops with 5 to
  8 endpoints short of its margin; the cause was not found.
- The top's route stage repairs hold at global route with 30 ps of margin,
  and in run top-19 two of its hold buffers sat on the worst setup path
  after routing (-9.3 ps at SS); the ECO did not close it and a threshold
  swap did (+14.5 ps).
- The tile's views give each output its own net's capacitance (0.04 to
  0.19 fF in run tile-12, well under 1 ps), which the top's layout was
  built with; the top's views have bare outputs.
- The tile's pipeline-gate mutant survives the sign-off's mutant check,
  which cannot see inside the design; the project's clock-gate check
  catches it.
- No tile was built at a template length other than 40. The top's bench
  at L = 32 (`make test-length`) plays the workload and combine cases
  only, not the reset, APB, gap, read-gate and mark-placement runs.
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
scan checks, the clock-gate checks, and the top's testbench built at
`TEMPLATE_LEN` = 32 on the cases made for that length (`make
test-length`).

    make signoff

judges the committed layout. It unpacks each level's final database,
netlists and chain lists from `views/`, writes the GDS, parasitics,
Liberty views, abstracts and constraints from them, and runs `signoff`
whole at both levels beside the project's own checks (`make checks`, each
seen to fail on a bad input by `make checks-selftest`), and then `make
handoff-compare`, which compares every hand-off file and every committed
copy with the committed manifests. It runs no synthesis, placement or
routing, so it gives the recorded figures from any checkout.
`SIGNOFF_ARGS=--release` applies the release bars. It took 45 minutes
for release 1.0.4 in a clean clone, beside three flows from the RTL, and
92 minutes for release 1.0.3 under a heavier load
(`runs/release-1.0.3.rst`).

    make rebuild

builds both levels from the RTL into `build/` and judges that build in
the same way, so that the hand-off comparison fails on any file that the
flow does not give again byte for byte. `make handoff` builds without
judging, and single stages are `make tile-synth` to `tile-handoff` and
`top-synth` to `top-handoff`. `make handoff-views` copies a build's
hand-off files, compressed where large, and its manifests into `views/`.

Every tool runs in a fixed environment, with standard input closed,
through `flow/tool.sh`, every stage on the thread counts pinned in
`flow/settings.mk`, GDS and SPEF are written without dates, and a stage is
redone when the content of its inputs changes. `build/` holds every result
and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels |
| `tb/` | testbenches, the clock-gate checkers, the shift and four-state benches and the SRAM model |
| `model/`, `tests/cases/` | bit-exact reference model and test vectors |
| `tests/fixtures/` | the other top netlist that the flow is proved on |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, hand-off collection, make settings |
| `checks/` | the project's own checks of what the sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | each level's hand-off files: GDS, final database, netlists and parasitics compressed, abstracts, Liberty views, standalone SDC, chain lists and manifests |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, their table and `signoff.csv` |
