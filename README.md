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

![Routed top, run top-13](runs/img/top_final.png)

Status
------

Release 1.0 is commit 5f56eab, with the views of runs tile-09 and top-13
(`views/`, release notes in `doc/release_notes.rst`). Under the sign-off's
release bars (`signoff run --release`) both levels give SIGNOFF PASS on the
builds of those runs at that commit: the tile in the release run, whose clean
rebuild repeated run tile-09 byte for byte, and the top on run top-13's
build. The clean rebuild of the top in the release run did not repeat run
top-13 (`runs/release-1.0.rst`): its clock stage mirrored other cells, and
its sign-off failed only in the comparison of its views with the committed
ones, with figures within the record check's 2% (setup +5.8 ps, hold
+6.6 ps). `make checks` passes on run top-13's final databases (flat
timing, flat skew, four-state and reset-fold at both levels, floorplans,
SLVT share, scan chains and shift, clock gates) and on the release run's
rebuild. The RTL is frozen at commit 3735969.

Figures name their run. Tile figures are from the sign-off of run tile-09,
top figures from the sign-off of run top-13 (`runs/signoff.csv`) and
`make checks` on it, function figures from `make test` on the frozen RTL.
Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
5% derates and 25 ps (setup) and 8 ps (hold) of uncertainty.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | tile +16.3 ps (tile-09); top +11.5 ps (top-13); flat +11.5 ps (top-13) | met |
| Hold | no violation at SS and FF | tile +9.6 ps (tile-09); top +7.8 (shift mode at SS) ps (top-13); flat +9.6 ps at FF (top-13) | met |
| Sync latency | within 19 cycles | 17 cycles | met in simulation |
| Throughput | 8 samples a cycle | 8.0 | met in simulation |
| Bit-exact outputs | equal to the reference model | 11 top and 8 tile runs, and gate-level runs | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 30/30 and 18/20 (tile-09 sign-off), top 29/30 and 18/20 (top-13 sign-off) | met |
| Clock gating | gates closed when idle | 16 gates checked in every bench run by `make gating` (commit 173316c); on the workload 78.6% of the tile's and 83.2% of the top's gate cycles are gated | met in simulation |
| Coverage | 90% of lines and branches | tile 100% and 100% (tile-09 sign-off), top 99.8% and 98.5% (top-13 sign-off) | met |
| Engine size | about 225,000 cells | 8 x 25,603 (tile-09) + 14,668 at the top (top-13) = 219,492 | met |
| Outline | tile at most 6,350 um2, engine box at most 104,000 um2 | tile 6,274 um2 (tile-09), engine 102,751 um2 (top-13) | met |
| Tile utilization | 58% | 57.4% placed, 59.1% routed (tile-09) | met |
| SLVT share | at most 32% of cells | tile 8.9% (tile-09), top 9.6% (top-13) | met |
| Scan | four chains a tile and four in the top | traced and shifted on the final netlists (top-13) | met |
| Core skew | within 100 ps | flat 74.7 ps at SS, 68.1 ps at FF (top-13) | met |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.26% (tile-09); top 2.24% (top-13) | met |
| Port skew | within 45.45 ps of the mean | tile 11.1 ps (tile-09); top 27.1 ps (top-13; by edge and corner in `port_spread_*.txt`: 27.1 ps at SS, 19.8 at TT, 26.3 at FF) | met |
| Clock slew | at most 60 ps at TT | tile 27.8 ps (tile-09); top 23.7 ps (top-13) | met |
| Power on the workload | reported | tile 11.22 mW (tile-09); engine 114.57 mW at TT (top-13) | reported |

What is open
------------

Each item is listed in `signoff/pending` with its figure, cause and the
attempts made, or explained in the run records.

- The router's DRT-1231 on pins entered at a worker edge, a tool item. An
  incremental route of run top-10's routed database with no edit still stops
  on it. Both ECOs take those wires off before routing, and keep a retry.
- The top's Liberty views give every clock-to-output arc earlier than
  OpenSTA does on the same database at SS: 1.0 to 1.8 ps on `dly_*` and
  `seed_*`, 9.5 ps on `sync_found` and up to 37.0 ps on `prdata` (run
  top-13). The tile's views are rewritten with derated tables from the
  session's own timing, but the top's views are still those of
  `write_timing_model`. The integration notes give the amounts to add.
- The tile's SS view reads hold on `res_data` about 19 ps optimistic against
  flat timing, since it keeps only the late clock-to-output (run top-13,
  `make view-compare`); elsewhere the tile's views are within 2.1 ps of flat.
- The tile's pipeline-gate mutant survives the sign-off's mutant check,
  which cannot see inside the design; the project's clock-gate check
  catches it.
- Builds repeat only in part. The release run repeated the tile byte for
  byte, but the top's clock stage mirrored 4,614 cells where run top-13's
  build mirrored 4,609 from the same placed database (4,606 in a third
  run), and the top diverged from there (`runs/release-1.0.rst`). A rebuilt
  top therefore fails the sign-off's comparison of its views with the
  committed ones (`rebuilt`); the release run's did, and passed every other
  group. No row in `signoff/pending` covers it, since such a row fails the
  sign-off of run top-13's build, whose views are committed. The tile's
  netlist moved with the length of `HOME` alone, which the flow now pins
  for Yosys; other differences of the environment that move Yosys's heap
  were not tried.
- The top's flow reaches closure only with its last touches on the
  extracted layout: after detailed routing, run top-13 missed setup by
  24.7 ps and its chain-fed port leaves lay up to 60 ps after the mean at
  SS, which the ECO's trim and one threshold swap recovered
  (`runs/top-13-slvt-branch.rst`). Balancing the clock on routed clock nets
  was not tried.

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

builds both levels to GDS and collects each level's hand-off views in
`build/handoff/LEVEL/` with a manifest of sha256 sums (`make handoff-views`
copies the text views into `views/`, which the sign-off compares with each
build).

    make signoff

builds the hand-off views and runs `signoff` whole at the tile, beside the
top's flow, and at the top, beside the project's own checks (`make checks`,
each seen to fail on a bad input by `make checks-selftest`). From an empty
build folder it took 264 minutes on 15 threads (release run);
`SIGNOFF_ARGS=--release` applies the release bars. Single stages are
`make tile-synth` to `tile-handoff` and `top-synth` to `top-handoff`. Every
stage runs on the thread counts pinned in `flow/settings.mk` and is redone
when the content of its inputs changes. `build/` holds every result and is
never committed.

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
