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

![Top level after placement](runs/img/top_placed.png)

Status
------

The design is not signed off. Both levels are synthesized and placed on the
designed floorplan at 0.909 ns. The tile's clock-tree, routing and GDS stages
exist and had a first trial on RTL that did not land (run tile-04: routed with
no DRC marker, setup -30 ps). The top's clock tree and routing, scan
stitching, hand-off views and the whole sign-off run are open.

Figures below come from `make test` in clean clones of commits df2c3ad and
3f95354, which gave the same figures (the bench, mutant and early sign-off
runs, and the flow runs tile-03 and top-01 recorded in `runs/`), and coverage
from a sign-off coverage run on the same RTL and benches. Timing is setup at
SS (0.63 V, 100 C) with 5% derates and 25 ps of uncertainty, after placement
with ideal clocks.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | tile +33.9 ps, top +55.2 ps worst setup slack after placement | open until routed and signed off |
| Hold at SS and FF | no violation | not measured after repair | open |
| Sync latency | within 19 cycles of the mark's last sample | 17 cycles, the largest over the bench's marks | met in simulation |
| Throughput | 8 samples a cycle, all 32 hypotheses every cycle | 8.0 delayed samples a cycle; every cycle of a read is scored | met in simulation |
| Bit-exact outputs | equal to the reference model | 11 top runs and 8 tile runs pass | met in simulation |
| Mutants | 85% of 30, 70% of 20 in control | tile 30/30 and 18/20, top 28/30 and 19/20 | met |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 98.5% | met, not yet in CI |
| Template length | 24 to 40, nearest 26,000 placed tile cells | 40, tile 25,810 cells placed | set |
| Engine size | about 225,000 cells | 8 x 25,810 + 12,295 = 218,775 placed | the top's own logic is 9,085 cells against a plan of 17,000 |
| Outline | L, bounding box about 2.5:1, notch 40% by 50% | 506.7 x 202.8 um (2.499:1), notch 40.0% by 50.1% | met |
| Tile utilization | 58% | 59.8% | met (58 +/- 2 by the floorplan check) |
| Channels between tiles | at most 10 um | columns 8.26 um, spine 9.99 um | met |
| Routing layers | tiles M1 to M6, top to M7, M8 and M9 power | set in the flow and checked on the placed databases | routing open |
| SLVT share | at most 32% of cells | tile 8.0%, top 12.8% placed | met |
| Scan | four chains a tile and four in the top | scan flops and ports in place, chains not stitched | open |
| Core skew | within 100 ps | no clock tree yet | open |
| Static IR drop | 0.5% in the tile, 2.5% at the top | not run | open |
| Port budgets | 320, 365, 455 ps and APB 4.0 ns | in the SDC, early sign-off passes in both modes | timing after routing open |

What is open
------------

- The top's clock tree and routing, scan stitching, hand-off views and the
  whole `signoff` run at both levels have not been done. The tile's new
  stages (`make tile-cts tile-route tile-final`) are not part of `make test`
  and have not run on the landed RTL.
- Findings of the routed trial (run tile-04) that hold for the landed RTL
  too: the tile's input clock gate takes its enable straight from the ports
  (`rst_n`, `smp_valid`, `ctl_first`), and the coefficient row is decoded in
  front of the pin-edge register. Both leave too little of the 630 ps input
  budget, and the sign-off's setup check missed by 35 ps on four such
  endpoints. `scan_en` needs a buffer tree (2,016 pins over their slew limit),
  and `ctl_first` and `smp_valid` meet logic without a port buffer.
- Coverage is measured but not yet part of CI; it joins at RTL freeze.
- Two tile mutants survive that no port shows: an extra pipeline clock enable
  and an unreset pipeline valid bit, each masked by the slot's own controls.
  Three tile mutants that survive at the top are caught by the tile's bench.
- The winning phase seldom reads 1, 4 or 7 (see the specification's
  interpolation section).
- The locked `cells` limits (52,000 for the tile, 34,000 for the top) are
  twice the planned sizes of the requirements (26,000 and 17,000), so the
  sign-off's size bar is looser than intended. The item is listed in
  `signoff/pending`.
- The top's placer ended at a weighted routing congestion of 1.05, not yet
  located.
- `make test` took 18 minutes from a clean checkout of commit 3f95354 on this
  machine, close to the 20 minutes aimed at, mostly in the top's mutants
  (6 minutes) and the two placements.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | testbenches of the top and the tile, and the project's model of the SRAM macro |
| `model/` | bit-exact reference model |
| `tests/cases/` | test vectors, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make settings |
| `checks/` | the project's own floorplan checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by the sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and the records of runs that decided something |

Tools and use
-------------

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. The sign-off is the machine's `signoff` command, which the
project needs as a tool and does not contain.

The test command, which CI runs, is

    make test

It runs the sign-off's lock, design, bench and mutant checks at both levels,
the tile flow through placement, the early constraint checks of both levels
and the floorplan checks. Single stages are `make tile-synth`,
`tile-floorplan`, `tile-pdn`, `tile-place`, `tile-views`, `top-synth`,
`top-floorplan`, `top-pdn` and `top-place`. Every stage is redone when the
content of its inputs changes. `build/` holds every result and is never
committed.
