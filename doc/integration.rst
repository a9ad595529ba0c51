Hailar-SMD integration
======================

The engine ``hailar_smd`` is delivered as one hard block in ASAP7. It holds
eight placed instances of the tile ``smd_tile``, the top's own logic and two
SRAM macros, and it needs from the SoC only its pins, two clocks, two resets
and power at its bump landings on M9. The function behind the pins is given
in *Hailar-SMD specification* and what is seen at them in *Hailar-SMD
interface*. This document gives what is needed to place, connect, time and
test the block.

Figures come from the runs named beside them, on the RTL of commit 3735969,
and their sign-offs were repeated on the RTL of commit 7cd79ca, whose
top netlist is the same. Release 1.0.4 (*Hailar-SMD release notes*) carries
runs tile-13 and top-20,
the layouts of runs tile-12 and top-19 with the final databases written
without the router's pin-access data; their sign-offs gave the same
figures. The top was built on the tile views of run tile-12, which are
those of run tile-13 byte for byte. The tile keeps the outline
of release 1.0.1 (67.338 x 94.230 um), and the die, the pins, the tile
array, the SRAMs, the bump landings and the budgets did not change. A
figure named by an earlier run could not be read from the builds of runs
tile-12 and top-19 and was not measured again.

Outline and orientation
-----------------------

The block is an L. Its bounding box and notch are those of the final layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Bounding box
     - 506.736 x 202.770 um (2.499:1)
     - top-19
   * - Notch at the northeast corner
     - 202.608 x 101.520 um from (304.128, 101.250) um to the corner, 40.0%
       of the width and 50.1% of the height
     - top-19
   * - Area of the L
     - 82,182 um2 (102,751 um2 for the bounding box)
     - top-19
   * - Tiles
     - eight of 67.338 x 94.230 um in four columns of two, with a spine
       channel of 9.99 um between the rows and column channels of 8.262 um
     - tile-12, top-19
   * - SRAMs
     - two of 16.72 x 84 um in the region under the notch
     - top-19

The notch belongs to the servo demodulator. Its two edges carry no pins, and
the final database of run top-19 has no cell, wire or supply shape of the
engine inside it. The abstract of run top-19 obstructs the L only, on every
layer, so the notch is free for the demodulator's own cells and routing, and
it states the allowed mirror images (``SYMMETRY X Y``).

Each engine may be placed in R0, MY, MX or R180. Rotations by 90 degrees are
not allowed, because the pins and the supply mesh of the block follow the
kit's preferred directions (M4 and M8 horizontal, M5 and M9 vertical).

.. list-table::
   :header-rows: 1

   * - Orientation
     - Notch
     - Samples, ``core_clk``, ``core_rst_n``
     - Delayed samples, seeds, ``sync_found``
     - APB and scan
   * - R0
     - northeast
     - west
     - east
     - south
   * - MY
     - northwest
     - east
     - west
     - south
   * - MX
     - southeast
     - west
     - east
     - north
   * - R180
     - southwest
     - east
     - west
     - north

The SoC's two engines, one for each actuator, may take different
orientations. A copy mirrored about its vertical axis (MY) keeps every pin
at its height, so the order of the pins along the input and output edges and
the position of ``core_clk`` at the mouth of the spine channel do not
change. Its inputs, however, now enter on the east edge and its outputs
leave on the west edge, so that engine's ADC capture block must sit east of
it and its equalizer and formatter west of it. The order of the south-edge
pins is reversed, and every bump landing moves from x to 506.736 um - x, so
that engine needs a mirrored bump map. Placed side by side, an R0 engine on
the west and an MY engine on the east face each other with their output
edges, and their notches meet in the middle of the north side.

Pins
----

The 304 signal pins lie on three edges. The abstract ``hailar_smd.lef``
gives the rectangle of each, and ``flow/top/floorplan.tcl`` places them,
each group spread evenly over its stretch of edge in the order below. Pins
are 0.192 x 0.024 um on M4 and 0.024 x 0.192 um on M5, and each touches the
die edge. Positions are pin centres in R0, measured from the southwest
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order from the south or the west
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Run
   * - West
     - ``core_rst_n``, ``in_valid``, ``in_rgate``, ``in_sample[0]`` to
       ``[29]``, ``core_clk``, ``in_sample[30]`` to ``[47]``, ``in_agc``,
       ``in_erasure``
     - M4
     - 68
     - y 96.444 to 106.284, at the mouth of the spine channel, with
       ``core_clk`` at 101.292
     - 0.144 to 0.192
     - top-19
   * - East
     - ``dly_sample``, ``dly_agc``, ``dly_erasure``, ``dly_valid``,
       ``seed_dc_a``, ``seed_dc_b``, ``seed_freq``, ``seed_gain_a``,
       ``seed_gain_b``, ``seed_phase``, ``seed_valid``, ``seed_win_lane``,
       ``seed_win_phase``, ``sync_found``
     - M4
     - 144
     - y 2.508 to 98.748, below the notch
     - 0.672 to 0.720
     - top-19
   * - South
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - M5
     - 92
     - x 305.388 to 503.484, under the notch
     - 2.160 to 2.208
     - top-19
   * - M9 landings
     - ``VDD``, ``VSS`` (see Power)
     - M9
     - 22 and 22
     - over the whole L
     -
     - top-19

Buses run from bit 0 upwards.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Relation
   * - ``core_clk``
     - 0.909 ns (1.1 GHz), the sample clock divided by four
     - 10 ns
     - the divided clock itself enters at the pin
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``core_clk`` in function mode, one tester clock with
       it in shift mode

The engine never sees the sample clock. The ADC capture block packs four
samples of each reader into one word per ``core_clk`` cycle, lane 0 being
the earliest (*Hailar-SMD specification*, section Samples and reads), and it
does not matter to the engine which of the four sample periods starts a
word.

Every port budget counts from the mean clock arrival at the top's own
registers, not from the clock pin. The adjacent blocks must therefore be
clocked by the same ``core_clk`` as the engine, with their registers seeing
the edge when the engine's registers see it on average. The SoC's tree must
reach the engine's ``core_clk`` pin earlier than those registers by the mean
arrival in the table below. Skew between an adjacent block's registers and
that mean counts against the adjacent block's side of the budget.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, mean over the top's 1,347 registers (ps)
     - 66 west input registers, from the mean (ps)
     - 144 east output registers, from the mean (ps)
     - Run
   * - SS (0.63 V, 100 C)
     - 461.1
     - +1.9 to +11.9
     - -24.4 to -1.7
     - top-19
   * - TT (0.70 V, 25 C)
     - 353.5
     - -12.8 to +10.7
     - -17.5 to +0.3
     - top-19
   * - FF (0.77 V, 0 C)
     - 294.5
     - -19.8 to +9.5
     - -16.5 to +2.6
     - top-19

These arrivals are those of the sign-off's port check, written by ``make
top-port-spread`` (``port_spread_CORNER.txt``) on the final netlist of run
top-19 with the tiles as their Liberty views of run tile-12 and the SRAMs as
the kit's view, the parasitics of the same corner and the function-mode
constraints, one corner in each session. Each arrival is taken midway
between its early and late value with the 5% derates and counts from the
input of the stand-in driver at the pin (see below). The means leave out
the tiles' and the SRAMs' clock pins. Every port register lies within
24.4 ps of the mean, against 45.45 ps, and the sign-off of run top-19 gives
the same means and spread.

The Liberty views count their arcs from the clock pin with an ideal edge,
without derates or clock uncertainty, so the SoC's analysis must apply its
own. Their insertion delay, from the pin's edge to the registers' clock
pins, is given below as the views' sessions measured it (``make
top-views``, ``hailar_smd_CORNER_latency.txt``): derated, early for the
earliest register and late for the latest, over the top's own registers.
At every corner both ends of every window are registers. For ``core_clk``
the earliest is ``u_dlybuf.dly_q_reg[39]`` at SS and
``u_apb_core.acc_wdata_q_reg[24]`` at TT and FF, and the latest is
``u_dlybuf.stage_q_reg[61]``. For ``pclk`` they are
``u_apb_bus.prdata_q_reg[25]`` and ``u_sync_bus_rst.meta_q_reg``. The SoC's
tree should be balanced to the means of the table above.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` earliest, mean, latest (ps)
     - ``pclk`` earliest, mean, latest (ps)
     - Run
   * - SS
     - 366.9, 421.0, 480.9
     - 440.7, 476.5, 510.7
     - top-19
   * - TT
     - 288.7, 330.1, 378.9
     - 322.6, 348.2, 373.1
     - top-19
   * - FF
     - 241.9, 279.0, 320.8
     - 253.1, 272.8, 291.9
     - top-19

The views also carry the tree's shortest and longest paths on each clock
pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, taken from the
view's session without derates. The model that ``write_timing_model``
writes picks the earliest sink with a tile's internal tree counted, but
gives only the arrival at that tile's clock pin. In run top-19 at FF it
gave 139.2 ps (rise) at ``u_tile4/core_clk``, where that sink lies at
252.9 ps with the tile's tree, and the views give the latter. At TT it gave
174.2 ps for the falling edge, where the earliest sink is a register at
321.0 ps. At SS the shortest rising path ends at a register
(``u_dlybuf.dly_q_reg[39]``, 388.8 ps) and the model agreed within 2.6 ps.
Run top-16's model gave 148.1 ps at FF against 259.6 ps at
``u_tile6/core_clk``. Run top-13's views gave 258.6 ps at FF and the
rebuild of release 1.0 129.1 ps. Those databases are gone, so the pins
behind the two figures could not be examined.

Each view was compared with OpenSTA on the same netlist and parasitics
(``make view-compare``, part of ``make checks``): the setup and hold of
every input and both clock-to-output arcs of every output, at SS, TT and FF,
with the sign-off's driver, loads and derates applied to both. Every figure
of the view must be within 2 ps of the analysis or pessimistic.
On run top-19 every input and output lay between 0.5 ps optimistic and
3.8 ps pessimistic at the three corners, and the views of run tile-12 at
the tile's pins in the top between 0.4 ps optimistic and 3.7 ps pessimistic
at SS and FF, so no amount needs to be added to a view.

``pclk`` has no phase relation to ``core_clk`` in function mode. The APB
bridge passes every request and acknowledge through two-flop synchronizers,
and its crossings are bounded by one ``core_clk`` period. An access
completes only while ``core_clk`` runs. With ``core_clk`` stopped, the bus
side holds the access in wait states, except while the core's reset flag is
up, when it ends the access with PSLVERR.

Scan shift runs at 100 MHz with both clock pins driven from one tester
clock. The shift constraints time the two clocks as one clock at both pins,
so the analysis assumes that both pins see the tester's edge at the same
time.

The sign-off times the block with a ``BUFx4_ASAP7_75t_R`` driving every
input, clocks included, and 4 fF on every output. The Liberty views are
written without the driver, so the SoC's own driver counts in its analysis.
``core_clk`` presents 21.5 fF and ``pclk`` 2.7 fF in the SS view of run
top-19.

Inside the block the clock root ``core_clk`` keeps the tree's spacing rule
``CTS_NDR_0`` through routing. In the final database of run top-19 (``make
top-clock-root``, ``clock_root.txt``) it runs 107.5 um with 38 vias, and
its least side gap to a wire of another net is at or above the rule's
spacing on every layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``core_clk`` length (um)
     - Least side gap (nm)
     - Rule's spacing (nm)
   * - M2
     - 1.0
     - 54
     - 36
   * - M3
     - 2.5
     - 54
     - 36
   * - M4
     - 76.4
     - 69
     - 48
   * - M5
     - 6.3
     - 72
     - 48
   * - M6
     - 21.3
     - 96
     - 64

Two other ruled roots, ``clknet_0_pclk`` (``CTS_NDR_15``) and
``clknet_0_u_regs.pre_start_clk`` (``CTS_NDR_6``), come within 18 nm of
another net on M2 against the rule's 36 nm. They run only 1.1 um and
0.3 um on M2. The extraction, and so the views, include that coupling, but
the sign-off holds ruled nets to the default spacing only and does not
report it.

Resets
------

``core_rst_n`` and ``presetn`` are asynchronous and active low. Each enters
a two-flop synchronizer of its own domain, and every flop behind it has a
synchronous reset or none, so its clock must run while the reset is low. The
pin-to-first-stage wire is bounded by one period of the domain and has no
hold check, so either reset may be driven from any domain. What each reset
does alone is given in *Hailar-SMD specification*, section Resets, and the
cases where requests meet a reset in *Hailar-SMD interface*, section
Requests that meet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Alone, it
     - Ports accept again
   * - ``core_rst_n``
     - ``u_sync_core_rst`` on ``core_clk``
     - returns every register of the core domain, configuration included, to
       its reset value, stops the delay buffer, ends any read, window, search
       or seed computation and drives every core-domain output to 0. The
       tiles follow through two more stages in the feeder, in step with the
       samples.
     - The sample word of the third ``core_clk`` cycle after the pin rises
       is the first taken. APB accesses end with PSLVERR and no effect until
       the core's reset flag clears, no earlier than 63 ``core_clk`` cycles
       after the reset ends and only after the bus side has echoed the flag
       with no request up, so the first access that surely succeeds is the
       one given in *Hailar-SMD interface*, section Requests that meet.
       ``dly_*`` stay 0 until DELAY is written again.
   * - ``presetn``
     - ``u_sync_bus_rst`` on ``pclk``
     - returns the bus side of the bridge to idle and drives ``prdata``,
       ``pready`` and ``pslverr`` to 0. An access in flight is dropped, and
       a write that the core has already done stands. The engine keeps
       running with its configuration.
     - An access, even one started in the first ``pclk`` cycle after the
       pin rises, is held in wait states until the bus side leaves reset and
       sees the core's acknowledge low, and is then done normally.

The shortest core reset that the testbench applies is two ``core_clk``
cycles (``test=core_reset``). The flag's 63-cycle hold must outlast the
drain of an old echo, which ends at most three ``pclk`` and two ``core_clk``
cycles after the flag falls, while a new reset can raise the flag and end
its hold 64 ``core_clk`` cycles after that fall. ``pclk`` must therefore run
faster than ``core_clk``/20 (55 MHz beside 1.1 GHz). ``core_clk`` may run
slower than ``pclk``.

Port budgets
------------

The adjacent blocks get the share of each cycle in the table. Delays count
from the mean arrival of the port's clock at the top's own registers, as the
constraints ``constraints/hailar_smd_func.sdc`` and
``constraints/hailar_smd_shift.sdc`` state and ``signoff/hailar_smd.toml``
checks. A maximum input delay is the latest that data may reach the pin, a
maximum output delay is what the receiver needs before the next edge, and
the minimum of 0 in every row means that data at the pin may change from the
edge on but not before it, so a receiving register's hold time must be
covered by its own wire and clock. The last two columns show the engine's
own side, with 25 ps of setup and 8 ps of hold uncertainty (300 ps of setup
on ``pclk``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Adjacent block
     - Outside, max and min
     - Engine's setup slack at SS
     - Engine's hold slack at FF
     - Run
   * - ``in_sample``, ``in_valid``, ``in_rgate``, ``in_agc``, ``in_erasure``
     - ``core_clk``
     - ADC capture
     - input 320 ps, 0 ps
     - 220.7 ps
     - 13.9 ps
     - top-13
   * - ``dly_*``, ``seed_*``
     - ``core_clk``
     - equalizer, timing loop
     - output 365 ps, 0 ps
     - 279.5 ps
     - 24.8 ps
     - top-13
   * - ``sync_found``
     - ``core_clk``
     - formatter, across the die
     - output 455 ps, 0 ps
     - 175.1 ps
     - 104.5 ps
     - top-13
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - APB
     - input 4.0 ns, 0 ns
     - 5,270.3 ps
     - 21.8 ps
     - top-13
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - APB
     - output 4.0 ns, 0 ns
     - 5,436.5 ps
     - 62.0 ps
     - top-13
   * - ``scan_in``, function mode
     - ``pclk`` for bit 0, ``core_clk`` for the others
     - test
     - input 4.0 ns for bit 0 and 320 ps for the others, 0 ps
     - 269.9 ps
     - 16.9 ps
     - top-13
   * - every port except the clocks and resets
     - its clock
     - tester
     - input and output 4.0 ns, 0 ns (shift mode)
     - 4,606.0 ps (whole design)
     - 13.4 ps (whole design), 12.6 ps at SS
     - top-19
   * - ``core_rst_n``, ``presetn``
     - none
     - reset sources
     - asynchronous, 909 ps and 10 ns from the pin to the first stage
     -
     -
     -

The port slacks in function mode were measured with OpenSTA on the final
netlist and parasitics of run top-13 and the function-mode constraints, with
the reference registers that the sign-off chose at SS and at FF. They were
not measured again by group for run top-19, whose sign-off gives only the
worst output of each check. That is ``sync_found`` with 219.6 ps of setup
at SS and ``dly_sample[40]`` with 30.2 ps of hold at FF. The shift-mode
figures are those of run top-19's sign-off. ``scan_en`` is held low in function
mode and high in shift mode by case analysis, and ``scan_out`` is gated to 0
while ``scan_en`` is low.

Power
-----

The supply pins are the bump landings on M9. ``flow/top/pdn.tcl`` builds a
mesh of 1.6 um M8 and M9 straps with one ``VDD`` and one ``VSS`` strap in
every 25 um, joined through M7 to the tiles' M6 supply pins and the top's
own M5 and M6 straps, and lays each landing on a crossing of its rail's own
M8 and M9 straps. A landing is a 1.6 x 10 um stretch of an M9 strap, the
size of a pad, and is a pin of the block. The stage writes the landings to
``build/top/bumps.toml``, which the sign-off configuration copies. Each
landing is given to the IR-drop analysis as five feed points 2 um apart
along its strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Landings
     - Columns, x (um)
     - Rows, y (um)
     - Run
   * - ``VDD``
     - 22
     - 35.538 to 485.538, every 50
     - 48.48, 98.48 and 148.48 up to x = 285.538, 48.48 beyond it
     - top-19
   * - ``VSS``
     - 22
     - 23.038 to 473.038, every 50
     - 35.98, 85.98 and 135.98 up to x = 273.038, 35.98 beyond it
     - top-19

A ``VDD`` landing sits over the west SRAM and a ``VSS`` landing over the
east one. The 3% static IR-drop limit of each rail is split between the
levels, because their drops add. The analysis takes the supply as ideal at
the landings (and at the tile's pins for the tile), so any drop in the SoC's
bumps and package comes on top of these figures. Both SRAMs are counted at
the assumed 6 mW each, and the sum adds the worst points of the two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - Tile, from its M6 pins
     - 0.5%
     - 0.28% (1.99 mV)
     - 0.28% (1.97 mV)
     - tile-12
   * - Top, from the landings to the tile pins
     - 2.5%
     - 1.99% (13.9 mV, at ``clock_port_delay_89`` by the ``core_clk``
       pin)
     - 2.11% (14.8 mV, at ``u_dlybuf.u_sram0.u_ram``)
     - top-19
   * - Sum
     - 3%
     - 2.27%
     - 2.39%
     - tile-12, top-19

The engine draws 114.96 mW at TT (0.7 V, 25 C) in the sign-off of run
top-19. The activity comes from the top testbench's run ``test=workload`` in
function mode with ``core_clk`` at 0.909 ns and ``pclk`` at 10 ns, over
19.87 us (2,285 nJ). That run reads nine sectors of 1,800 to 2,000 slots
with both readers combined (COMBINE 0), WINDOW_K 6, DELAY 300 and about 1%
of the words in the reads invalid, and the delay buffer runs throughout. The simulation has no
cell delays, so glitch power is left out. The figure is an estimate, because
the SRAMs' share rests on their typical view and the assumed figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Basis
     - Run
   * - Eight tiles
     - 90.32
     - 11.29 mW each, the tile's figure on its own workload run
     - tile-12
   * - Two SRAMs, assumed
     - 12.00
     - 6 mW each
     - top-19
   * - Two SRAMs, Liberty
     - 6.25
     - the typical view's own power on the workload
     - top-19
   * - Top's own cells
     - 6.39
     - of which 2.70 mW in the clock network
     - top-19
   * - Engine
     - 114.96
     -
     - top-19

SRAM macro
----------

The delay buffer holds two instances of the kit's ``fakeram_256x128`` behind
the wrapper ``smd_sram``: ``u_dlybuf.u_sram0.u_ram`` (west, MY) and
``u_dlybuf.u_sram1.u_ram`` (east, R0), with their pins on M4 along the long
edges that face each other. The kit provides an abstract and a Liberty view
but no layout, so the views are used as follows.

.. list-table::
   :header-rows: 1

   * - View
     - Source
     - Use
   * - Abstract
     - the kit's LEF, 16.72 x 84 um
     - floorplan, routing and the top's abstract
   * - Timing
     - the kit's Liberty, typical only (0.7 V, 25 C)
     - read unchanged in the SS, TT and FF sessions, with its own derate
   * - Simulation
     - the project's ``tb/fakeram_256x128.v``, with the same pins and an
       overwriting write
     - every simulation and the sign-off, because the kit's model ORs each
       write into the old word
   * - Layout
     - none
     - the cell is empty in ``final.gds``
   * - Power
     - the Liberty's internal and leakage power, plus 6 mW assumed
     - power and IR drop

Because the timing view is typical only, both modes' constraints put a
derate of 10% early and late on the macro's own cell delays, twice the 5% of
the cells that are timed at their corner. The Liberty's access time is a
flat 218 ps. With the derate, the read path into the buffer's read register
keeps 463.7 ps of setup slack at SS, and the write data keep 23.7 ps of hold
slack at FF (run top-13, OpenSTA on the final netlist and parasitics, not
measured again since). Every
figure that rests on the macro (timing through it, power and IR drop) is an
estimate until a memory with views at each corner and a layout replaces it.
A replacement needs the pins and footprint of the kit's macro and a read
time that fits the slack above, and its layout must be merged into the
stream.

Scan
----

The engine has four scan chains. The top's own scan flops form four runs,
and top chain k then passes through chain k of ``u_tile0`` to ``u_tile7`` in
order before it reaches ``scan_out[k]``. Each tile's ``scan_in`` and each
``scan_out`` port pass through an AND with ``scan_en``, so the chains rest
at 0 in function mode. The lengths come from ``chains.tsv`` of both levels.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Flops in each tile's chain
     - Shift length
     - Clocks
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0
     - 355 (81 on ``pclk``, then the lockup latch, then 274 on ``core_clk``)
     - 514
     - 4,467
     - ``pclk``, then ``core_clk``
     - inverted
     - top-19, tile-12
   * - 1
     - 356
     - 515
     - 4,476
     - ``core_clk``
     - as shifted in
     - top-19, tile-12
   * - 2
     - 355
     - 514
     - 4,467
     - ``core_clk``
     - inverted
     - top-19, tile-12
   * - 3
     - 356
     - 515
     - 4,476
     - ``core_clk``
     - as shifted in
     - top-19, tile-12

The scan flop ``SDFH`` has only a QN output, so every flop inverts the
chain's data, and a chain of odd length delivers it inverted. The engine has
1,422 scan flops in the top and 2,058 in each tile. The twelve flops of the
six two-flop synchronizers in the top are plain flops outside the chains.
One lockup latch, ``scan_lockup0`` (``DLLx3_ASAP7_75t_L`` on ``pclk``, open
while ``pclk`` is low), sits where chain 0 passes from its ``pclk`` flops to
its ``core_clk`` flops, and no chain ends on a synchronizer's first stage.
``make checks`` traced all four chains on the final databases of runs
top-19 and tile-12 and shifted a pattern through their final netlists at
these lengths and polarities.

The shift mode is set by ``scan_en`` held high, which makes every scan flop
take SI and opens every clock gate. Its constraints run both clocks at 10 ns
from their pins and give every port but the clocks and resets 4.0 ns each
way, 40% of the period. The resets stay asynchronous. The bridge's crossings
lose their hold check, as in function mode, while chain 0's crossing through
the lockup latch keeps both checks. The tile's shift constraints give its
ports 40% of the period in the same way. The shift simulation holds both
resets high and every functional input at 0. Run top-19's shift mode has
+4,606.0 ps of setup slack at SS and +12.6 ps and +13.4 ps of hold slack at
SS and FF.

Capture with both clock pins on one tester clock is timed only as function
mode, in which the two clocks are asynchronous and the paths between them
have no hold check. ``scan_en`` is a constant in each mode, so its change
between shift and capture is not timed either.

Hand-off views
--------------

Each level's hand-off files are committed in ``views/smd_tile`` and
``views/hailar_smd``, so the repository is the hand-off. The layout,
database, netlists and parasitics are compressed with ``gzip -n``, which
writes no name or date, and the rest is plain text.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``hailar_smd`` or ``smd_tile``)
   * - Layout
     - ``LEVEL.gds.gz``; the top's has the tile's stream merged and an empty
       SRAM cell
   * - Layout database
     - ``LEVEL.odb.gz``, the final OpenROAD database, which ``read_db``
       reads back as it was written. It holds no pin access points of the
       detailed router, whose order followed heap addresses (*Final
       databases without the router's pin-access data*): a
       ``detailed_route`` on it computes them first
   * - Abstract
     - ``LEVEL.lef``
   * - Timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - Netlists
     - ``LEVEL.v.gz`` without fill and tap cells, ``LEVEL_pg.v.gz`` with
       supply pins, ``LEVEL_synth.v.gz`` from synthesis (the netlist that
       the sign-off's equivalence and gate-level checks read)
   * - Parasitics
     - ``LEVEL_nominal.spef.gz``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Scan
     - ``LEVEL_chains.tsv``, every chain's flops in shift order, and for the
       tile ``smd_tile_slices.tsv``, the slot of every slice register
   * - Sums
     - ``manifest.tsv``, with each file's size and sha256 sum, those of its
       committed copy, its view and corner, and the run and commit that
       made it

The kit has one set of extraction rules (model 0 of the platform's
``rcx_patterns.rules``, its nominal RC), so one parasitics file serves the
SS, TT and FF libraries. The flow extracts each corner's file in the session
that writes that corner's Liberty view, and the hand-off collection stops if
the three differ in anything but their date.

``make signoff`` unpacks each level's database, netlists and chain lists
into the build folder, writes the GDS, the parasitics, the Liberty views,
the abstract and the constraints from them, and compares every file and
every committed copy with the manifests (``make handoff-compare``). It runs
no synthesis, placement or routing, so it gives the committed files again
from any checkout. ``make rebuild`` builds both levels from the RTL instead
(``make handoff`` builds without judging), and the comparison then fails
on any file that the flow does not give byte for byte. Every stage is
redone when the content of its inputs changes, runs on a fixed number of
threads and runs its tool in a fixed environment. ``RUN`` names the run in
the manifests, by default the commit.

The GDS and SPEF files carry no dates: the GDS's library and structure
records hold zero dates, and the SPEF's ``*DATE`` line reads
``00:00:00 Thursday January 01, 1970``, so that their sums repeat. ``make
handoff-compare`` fails on a differing sum or size, a missing or an
unlisted file, or a manifest that can't be read.

Each Liberty view holds, for every output, two clock-to-output arcs on the
same clock pin. The first gives the late arrival, the second, marked
``sdf_cond : "early"``, the early one, and OpenSTA takes the early arc for
hold and the late one for setup. In the SS and TT views the late arc comes
first and in the FF view the early one, so a tool that reads only the
first arc of each pair gets the late arrival at SS and TT and the early one
at FF. Every setup and hold table is the writing session's own derated
analysis over the slews at the pin and at the clock pin, and the
clock-to-output tables are indexed by the load beyond the pin. The top's
outputs therefore carry no pin capacitance, since their own nets are
inside the tables. The tile's outputs still carry their nets' capacitance
(0.04 to 0.19 fF in run tile-12), which the top's layout was built with.

Each SDC stands alone. It is the level's constraints as read on its final
database at SS and written back as plain commands, so every port delay names
the register whose clock arrival is nearest the mean as its reference. The
driving cells and loads are stand-ins for the neighbouring blocks, listed
last under a comment, and are replaced at integration. The reasons for the
timing exceptions are given only in the source constraints in
``constraints/``.

The SoC times the engine through the top's Liberty views. A flat analysis
needs both levels' netlists and parasitics. The SRAM's abstract and
Liberty view come from the kit.

Changes since release 1.0.1
---------------------------

The die, the pins, the tile's outline, the bump landings, the budgets and
the function are unchanged. For the SoC the following changed in release
1.0.2 (runs tile-12 and top-19).

- The layouts are new. Synthesis no longer follows the path of the
  checkout, which gave the tile 25,265 cells (25,318 in run tile-11), and
  every view, netlist, GDS and SPEF changed with it.
- The mean ``core_clk`` arrival at the top's registers fell from 490.8 to
  461.1 ps at SS, from 376.0 to 353.5 ps at TT and from 313.4 to 294.5 ps
  at FF, so the SoC's tree must be balanced to the new means. The port
  registers lie within 24.4 ps of the mean (35.0 ps in run top-16), and
  the worst clock slew at TT is 24.2 ps (against 60 ps).
- ``core_clk`` keeps its spacing rule through routing (see Clocks). In run
  top-16 it was routed without the rule, with gaps down to 24 nm. Its pin
  presents 21.5 fF in the SS view (24.8 fF in run top-16), and ``pclk``
  2.7 fF (2.8 fF).
- The tile's ECO repairs in up to three rounds, each on the extracted
  layout of the round before, and stops the flow where a miss is left.
  Each round's extraction runs in a session of its own, so the final
  database no longer carries extracted parasitics (60.3 MB, against 81 MB
  in the first build of run tile-12). The tile closes with +0.9 ps of setup
  at SS (+4.6 ps in run tile-11).
- The top's route stage repairs setup a second time, after the hold
  buffers of its repair at global route are legalized, where setup at SS is
  short of the stage's 10 ps margin. In run top-19 setup was +11.5 ps at
  that point, so the second repair did not run.
- A closing stage's guard refuses a corner's fall beyond the 5 ps tolerance
  only where that corner ends below the input's worst margin of the same
  check. Under the old rule run top-18 stopped in its first ECO pass,
  because hold at SS fell from +30.6 to +23.0 ps while the worst hold, at
  FF, rose from +7.3 to +15.2 ps.
- The synchronizers' second stages (``sync_q_reg``) stay plain flops at the
  scan swap. The path-independent synthesis had renamed them, and run
  top-18 had put them into the chains. The top again has 1,422 scan flops
  and 12 plain synchronizer flops.
- Run top-19 was closed by a threshold swap. Setup at SS was -9.3 ps after
  routing, and the ECO's two passes left it at -9.9 and then -10.7 ps. One
  swap (``_13259_``, ``OR4x2_ASAP7_75t_R`` to ``OR4x2_ASAP7_75t_L``) on the
  path from ``u_tile4``'s ``res_data[18]`` into the argmax took it to
  +14.5 ps. In shift mode one hold swap (``wire5955``, ``BUFx6f`` from LVT
  to RVT) took hold at SS from +2.4 to +12.2 ps. The sign-off of run top-19
  passed with +14.5 ps of setup at SS and +25.2 ps and +13.4 ps of hold at
  SS and FF in function mode.
- A flat analysis with both levels' netlists and parasitics (``make
  checks`` on runs top-19 and tile-12) meets setup by 4.2 ps at SS, on a
  path that ends in a tile's interpolator, and hold by 27.6 ps at SS and
  10.2 ps at FF. ``core_clk`` reaches the engine's 17,811 flops within
  54.6 ps at SS and 45.6 ps at FF, against 100 ps. A four-state simulation
  of the final netlist still leaves no control output unknown after reset.

Changes since release 1.0
-------------------------

The die, the west and east pins, the budgets and the function are
unchanged. For the SoC the following changed in release 1.0.1 (runs tile-11
and top-16).

- The layouts are new. The flow now runs every tool in a fixed
  environment, which gave the tile 25,318 cells after synthesis (24,605 in
  run tile-09), and every view, netlist, GDS and SPEF changed with it.
- The tile is 67.338 um wide (66.582 before), so that its routed
  utilization stays within 2 points of the specification's 58%. The tile
  array, the SRAMs, the south edge's pins (now from x = 305.388 um) and the
  bump landings (1.5 um further east) moved with it.
- The mean ``core_clk`` arrival at the top's registers rose from 456.8 to
  490.8 ps at SS, from 351.8 to 376.0 ps at TT and from 294.1 to 313.4 ps at
  FF, so the SoC's tree must be balanced to the new means.
- The views' clock-to-output arcs now agree with OpenSTA on the same
  netlist and parasitics, early and late, and no amounts need to be added
  to them. Hold through a view is timed with its early arc.
- The GDS and SPEF files carry no dates, and the manifests' sums identify
  them. ``make handoff-compare`` judges a build against them.

Changes since run top-10
------------------------

The pins, the outline, the budgets and the function are those of run top-10.
The following changed for the SoC in run top-13.

- The west edge's input registers of ``in_sample``, ``in_agc`` and
  ``in_erasure`` (64 of the 66) take their clock from a branch at the
  ``core_clk`` pin: four chains of SLVT delay buffers
  (``BUFx4f_ASAP7_75t_SL``, 113 in all and 26 in series to each register)
  that the clock stage sizes against the top's mean. In run top-10 the west
  input registers took their clock back along the spine, and the latest lay
  49.5 ps after the mean at SS. The insertion delay of the 64 is now set by
  that branch alone. Its buffers
  slow from FF to SS nearly as the mean does (1.64 against 1.56 times, run
  top-12), so the branch follows the mean over the corners. The registers of
  ``in_valid`` and ``in_rgate`` stay on leaves of the tree. All 66 lie within
  -5.9 to +27.1 ps of the mean at every corner. The input budgets still count
  from the mean, so the ADC capture block keeps its budget and only the
  figures in the tables change.
- The mean ``core_clk`` arrival fell from 468.2 to 456.8 ps at SS, from
  361.6 to 351.8 ps at TT and from 302.7 to 294.1 ps at FF, so the SoC's
  tree must be balanced to the new means.
- The sign-off's port skew and clock slew misses of run top-10 are gone. The
  port registers lie within 27.1 ps of the mean (49.5 ps in run top-10), and
  the worst clock slew at TT is 23.7 ps (78.9 ps), against limits of
  45.45 ps and 60 ps.
- The abstract obstructs the L only and allows the mirror images.
- A flat analysis with both levels' netlists and parasitics (``make
  checks`` on run top-13) meets setup by 11.5 ps at SS and hold by 25.2 ps
  at SS and 9.6 ps at FF, because the tile's views of run tile-09 carry
  derated tables and the tile has no delay cell behind its inputs.
- A four-state simulation of the final netlist leaves no control output
  unknown after reset (``make checks`` on run top-13), so no flop needs a
  value forced at reset in a gate-level simulation.

Open items
----------

The open items of the sign-off are listed in ``signoff/pending``, and the
README lists the rest. Those that touch integration follow.

.. list-table::
   :header-rows: 1

   * - Item
     - Effect on integration
     - Run
   * - Rebuilds from the RTL: three clean clones of commit 73905e2 gave
       every hand-off file of both levels byte for byte, the databases
       included. A machine of another CPU was not tried, and the machine
       that built release 1.0 routed the tile differently from this
       one.
     - Take the committed files in ``views/``; ``make signoff`` judges
       them as they are.
     - release-1.0.3
   * - The tile's views give each output its own net's capacitance
       (0.04 to 0.19 fF), which their tables already hold.
     - Setup and hold through ``res_data`` lie within 0.6 ps of a flat
       analysis inside the engine. The top's views have bare outputs.
     - tile-12, top-19
   * - Two ruled clock roots, ``clknet_0_pclk`` and
       ``clknet_0_u_regs.pre_start_clk``, come within 18 nm of another net
       on M2 (1.1 um and 0.3 um of wire), against their rule's 36 nm.
     - The extraction and the views include the coupling. The sign-off
       does not check a rule's spacing.
     - top-19
   * - The SRAM has no layout and a typical view only.
     - The memory's layout must be merged, and timing, power and IR drop
       through it are estimates.
     - top-19
   * - Capture across the two clock domains with one tester clock, and the
       change of ``scan_en``, are not timed.
     - Test patterns must treat captures across the bridge as unknown.
     - top-13
   * - The router stopped an incremental routing on a pin that a wire
       entered exactly at a worker edge (DRT-1231). It was not seen again
       on the databases of runs top-14, top-16, top-18 and top-19 (on run top-19's final
       database an incremental route with no edit ran through with no
       violation). Both ECOs still take such wires off before routing and
       keep a retry.
     - A rebuild may log the error before it completes.
     - top-10, tile-09, top-12, top-19
