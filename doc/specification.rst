Hailar-SMD specification
========================

Hailar-SMD finds the sync mark and measures the preamble in the read path of a
two-reader TDMR disk channel. Each core cycle it takes four 6-bit samples from
each reader, interpolates them at eight T/8 phases, combines the two readers,
and scores a ternary sync template at every phase and at four sample positions.
When the best score reaches a threshold it raises ``sync_found`` and computes
the seeds for the equalizer and the timing loop. A delay buffer gives the
equalizer the same samples 32 to 1,000 cycles later.

The engine is hardened in ASAP7 as two levels. The tile ``smd_tile`` is
hardened once and placed eight times, one instance for each phase. The top
``hailar_smd`` holds the feeder, the argmax and sync decision, the seed engine,
the delay buffer with its two SRAMs, and the APB registers. The ports and
registers are given in *Hailar-SMD interface*. This document gives the
function, the timing of every output and the physical plan.

The sizing parameter is ``TEMPLATE_LEN`` (L), the number of template symbols.
It may lie between 24 and 40. It is 40 in this release, the value that
brings the placed tile nearest its planned 26,000 cells. Throughput does not
depend on it.

Size against the plan is judged by the placed cell count of each level. The
sign-off's cell ceiling of each level is twice its planned size (52,000 for
the tile and 34,000 for the top's own cells), so that synthesis settings
alone cannot fail the size bar.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Top
     - ``hailar_smd``
     - 1
     - 17,000 of its own
   * - Tile
     - ``smd_tile``
     - 8 (``u_tile0`` to ``u_tile7``, tile p serves phase p)
     - 26,000 each

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``core_clk``
     - 0.909 ns (1.1 GHz, the sample clock divided by four)
     - 10 ns
     - everything but the bus side of the APB bridge
   * - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - bus side of the APB bridge

Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation, and hold at
SS and FF. Uncertainty is 25 ps for setup and 8 ps for hold on ``core_clk``,
and 300 ps for setup on ``pclk``. In ``shift`` mode ``scan_en`` is held at 1
and both clocks run at 10 ns.

Cycle numbering
---------------

Port cycle n is the period of ``core_clk`` that ends with rising edge n. An
input is taken at the edge that ends its cycle, and an output that a register
changes at edge n is seen in port cycle n + 1. A latency of N cycles therefore
means N registers in series between the ports. Every latency below is counted
this way.

Samples and reads
-----------------

``in_sample`` carries eight 6-bit two's-complement samples. Field i, bits
[6i+5:6i], is reader A lane i for i = 0 to 3 and reader B lane i-4 for i = 4 to
7. Lane 0 is the earliest sample of the cycle. ``in_erasure[i]`` marks field i.

A read is a run of port cycles in which ``in_rgate`` is high. Every cycle of a
read is a slot of the acquisition path, whatever ``in_valid`` says, because the
core clock is the sample clock divided by four and an invalid word still stands
for four sample periods. A slot whose ``in_valid`` is low carries zero samples
into the acquisition path. Outside a read the acquisition path takes nothing,
and ``in_valid`` is read only by the delay buffer.

Slot s of a read is its s-th cycle, counting from 0. For each reader the raw
sample at position m = 4s + l is lane l of slot s, and x[m] = 0 for m < 0, so
the first word of a read sees zeros before it.

Interpolation
-------------

Tile p interpolates each reader at the positions j + p/8. Four taps are used,
x[j-1] to x[j+2]:

.. math::

   y_p[j] = \mathrm{sat}_{10}\Big(\big(\textstyle\sum_{t=0}^{3} h_p[t]\,x[j-1+t] + 2\big) \gg 2\Big)

where ``>>`` is an arithmetic shift. The sum of products is held in 16 bits, the
shift by two with the added 2 rounds half up, and the result saturates to the
10-bit range -512 to 511. The coefficients are 8-bit Q1.6 values, the cubic
Lagrange weights at mu = p/8 rounded to the nearest 1/64. Rounding half up
leaves rows 2, 3, 5 and 6 at 65 or 66, which gives those phases more DC gain
than the others, so in those rows the outer taps, whose rounding error is the
largest, are moved down by one until every row sums to 64:

.. list-table::
   :header-rows: 1

   * - p
     - h[0] (x[j-1])
     - h[1] (x[j])
     - h[2] (x[j+1])
     - h[3] (x[j+2])
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -2
     - 59
     - 8
     - -1
   * - 2
     - -4
     - 53
     - 18
     - -3
   * - 3
     - -4
     - 45
     - 27
     - -4
   * - 4
     - -4
     - 36
     - 36
     - -4
   * - 5
     - -4
     - 27
     - 45
     - -4
   * - 6
     - -3
     - 18
     - 53
     - -4
   * - 7
     - -1
     - 8
     - 59
     - -2

Every tile holds the whole table and selects its row by ``cfg_phase``, so the
eight instances are one layout. The largest sum is 32 x 80 = 2,560, so the
saturation is reached at phases 1 to 7 with full-scale input.

Note that the winning phase favours phases 0, 2 and 6. Row 4 is exactly the
mean of rows 3 and 5, so phase 4 can lead both neighbours only by rounding, and
phases 1 and 7 score slightly below phases 0, 2 and 6 for marks between them.
``seed_win_phase`` therefore seldom reports 1, 4 or 7.

Slot s yields the four positions j = 4s-2, 4s-1, 4s and 4s+1. They need raw
samples up to x[4s+3], the last lane of the slot's own word, so every
hypothesis scored in a slot depends on no later word. The interpolator keeps
lanes 1 to 3 of the previous slot. That history is cleared in the first slot
of every read, and every read after a reset begins with such a slot.

Combining
---------

The two readers are combined as c = gA·yA + gB·yB, with the gains chosen by
the field COMBINE of the register CONFIG:

.. list-table::
   :header-rows: 1

   * - COMBINE
     - gA
     - gB
   * - 0
     - 1
     - 1
   * - 1
     - 2
     - 0
   * - 2
     - 0
     - 2
   * - 3
     - 1
     - 1

So |c| <= 1,024 and c is held in 11 bits.

Correlation
-----------

The template has L ternary symbols. Symbol i sits in bits [2i+1:2i] of the
template (01 is +1, 11 is -1, 00 and 10 are 0), and symbol 0 meets the earliest
sample. The score of phase p at position j is

.. math::

   S_p[j] = \sum_{i=0}^{L-1} t_i \, c_p[j-L+1+i]

It is held in 17 bits. With |c| <= 1,024 and L <= 40 its magnitude is at most
40,960, so it cannot overflow for any allowed L. A delay line of L+3 combined
samples serves the four positions of a slot, and the four trees read it
together. The delay line is not cleared at the start of a read, because the
search arms at least 2^5 slots after the start, and by then every sample that a
scored hypothesis uses belongs to the read.

The index k = j - (4s-2), from 0 to 3, names a position within its slot. Its
lane in the input word is (k + 2) mod 4.

Peak tracking in the tile
-------------------------

For each slot the tile takes the best of its four scores. Equal scores go to
the lower k, which is the earlier position. While the search is armed the tile
holds a peak (score and k). In the first armed slot the peak is loaded with the
slot's best. In each later armed slot it is replaced when the slot's best is
strictly greater, so an equal score keeps the earlier hypothesis. The
compare-and-update takes one cycle.

Reads, window and search
------------------------

The top makes the window and search controls once, from ``in_rgate`` and the
registers, and sends them with the samples to every tile.

The preamble window opens in slot s0 of a read, the first slot with
s >= PRE_START in which the engine is idle. The engine is idle in port cycle n
when no armed slot was taken in port cycles n-20 to n-1, and no seed
computation is under way, that is, n does not lie between a ``sync_found``
pulse and the ``seed_valid`` pulse that follows it (both included). The window
lasts two half-windows of 2^K slots each, where K is the field WINDOW_K of
CONFIG (4 to 8). The search arms in slot s0 + 2^(K+1) and stays armed until
the crossing slot, the slot after it or the end of the read. Only those slots
take part in the decision. The controls may keep later slots of the read armed
for up to 16 cycles while the decision settles, and STATUS.SEARCH shows them,
but no later slot can change the winner. A read has at most one window and one
search.

When ``in_rgate`` falls, the read ends. A window that has not closed is
cancelled, and its search never arms. Slots already in the pipeline are still
decided.

Preamble sums
-------------

Each tile forms, for each reader and for each half-window h = 1, 2, three sums
over the half's 2^K slots, from its own interpolated samples of the slot
(u0 to u3 at positions 4s-2 to 4s+1):

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
     - Width
   * - In-phase I
     - u0 - u2
     - 19 bits
   * - Quadrature Q
     - u1 - u3
     - 19 bits
   * - Mean M
     - u0 + u1 + u2 + u3
     - 20 bits

The widths hold for K = 8: |u0 - u2| <= 1,023 and 2^8 x 1,023 < 2^18, and
4 x 512 x 2^8 = 2^19. That makes twelve sums in a tile. They are cleared in the
first slot of the window and then hold their values until the next window
opens.

Result bus
----------

``res_data[19:0]`` of a tile leaves a flop and shows what ``ctl_res_sel``
selected two cycles earlier (the select is captured at the pin, and the result
is registered).

.. list-table::
   :header-rows: 1

   * - ``ctl_res_sel``
     - ``res_data``
   * - 0
     - peak: score in [16:0], k in [18:17], and in [19] whether the slot whose
       update it shows was armed
   * - 1 to 6
     - reader A: I1, Q1, M1, I2, Q2, M2
   * - 7 to 12
     - reader B: I1, Q1, M1, I2, Q2, M2
   * - 13 to 15
     - 0

Sums are sign-extended to 20 bits. In peak mode the result register is
loaded in the same cycle as the peak, so ``res_data`` shows each slot's updated
peak 9 cycles after the slot's samples were at the tile pins.

Sync decision
-------------

The top compares the eight tile peaks in every armed slot. The global peak is
the greatest score. Equal scores go to the lower k and then to the lower phase,
which is the earlier hypothesis. The first armed slot whose global peak reaches
THRESH (a signed compare, score >= THRESH) is the crossing slot, and its peak
is the winner. The next slot replaces the winner only if it is armed and its
global peak is strictly greater. The tile peaks hold their maxima since arming,
so a greater peak in the next slot belongs to that slot.

``sync_found`` is a one-cycle pulse in port cycle T + 16, where T is the port
cycle of the winner's slot. It therefore leaves 16 cycles after the word that
holds the last raw sample of the winning hypothesis, and at most 17 cycles
after the word that holds the mark's last sample (positions of lanes 2 and 3
belong to the next slot). The requirement allows 19.

Seeds
-----

After ``sync_found`` the seed engine reads the winning tile's twelve sums over
the result bus and computes the seeds with one iterative CORDIC and one
reciprocal unit, shared by both readers. All ``seed_*`` outputs change
together, in the port cycle in which ``seed_valid`` pulses, and hold until the
next pulse. ``seed_valid`` pulses exactly 120 cycles after ``sync_found``
(SEED_LATENCY). The firmware must set DELAY above 120 + 19 if the equalizer is
to start with seeds at the delayed mark.

CORDIC
~~~~~~

Each of the four vectors (I, Q) of a reader and half-window is taken to polar
form. x and y are 22-bit signed, z is a 16-bit angle in units of 2^-16 turn,
and every shift is arithmetic and truncates.

1. If I < 0, then x = -I, y = -Q and z = 32,768. Otherwise x = I, y = Q and
   z = 0.
2. For i = 0 to 13: if y >= 0, then x = x + (y >> i), y = y - (x >> i) and
   z = z + A_i. Otherwise x = x - (y >> i), y = y + (x >> i) and z = z - A_i.
   Both updates use the values before the step, and z wraps modulo 2^16.
3. The magnitude R is x and the angle Z is z.

The angle table is atan(2^-i) in units of 2^-16 turn, rounded to the nearest
integer: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
R carries the CORDIC gain of about 1.647 and stays below 2^20.

Seed values
~~~~~~~~~~~

For reader r (A or B) and half h, R_rh and Z_rh come from (I_rh, Q_rh).
sdiff(a, b) is (a - b) mod 2^16 read as a signed 16-bit value.

.. list-table::
   :header-rows: 1

   * - Seed
     - Value
   * - ``seed_gain_r`` (12 bits, unsigned)
     - d = (R_r1 + R_r2) >> K. 4095 if d <= 1024, else floor(2^22 / d)
   * - ``seed_dc_r`` (10 bits, signed)
     - (M_r1 + M_r2) >> (K + 3), the mean sample
   * - ``seed_phase`` (12 bits)
     - P[15:4], where P = Z_A2 + (sdiff(Z_B2, Z_A2) >> 1) mod 2^16 for COMBINE
       0 and 3, Z_A2 for COMBINE 1 and Z_B2 for COMBINE 2
   * - ``seed_freq`` (16 bits, signed)
     - sat16((F x 2^8) >> (K + 1)), where D_r = sdiff(Z_r2, Z_r1) and
       F = D_A + D_B for COMBINE 0 and 3, 2·D_A for 1 and 2·D_B for 2
   * - ``seed_win_phase`` (3 bits)
     - the winner's phase
   * - ``seed_win_lane`` (2 bits)
     - the winner's lane, (k + 2) mod 4

The frequency step is in units of 2^-24 turn per core cycle. K is the value of
WINDOW_K that the sector's window used; CONFIG cannot change while the engine
is busy.

Delay buffer
------------

The delay buffer stores every port cycle, inside a read or not, as a 64-bit
word of samples, AGC code and erasure flags. A cycle with ``in_valid`` low is
stored with all eight erasure flags set and its samples and AGC code as
received. The outputs in port cycle n are the word of port cycle n - DELAY:

.. list-table::
   :header-rows: 1

   * - Output
     - Value while ``dly_valid`` is high
   * - ``dly_sample``
     - ``in_sample`` of cycle n - DELAY
   * - ``dly_agc``
     - ``in_agc`` of cycle n - DELAY
   * - ``dly_erasure``
     - ``in_erasure`` of cycle n - DELAY, or 8'hFF if ``in_valid`` was low

The buffer is started by a write to DELAY. ``dly_valid`` then falls and rises
in the cycles given in *Hailar-SMD interface*, section Sample path, and stays
high until the next write to DELAY or a core reset. While ``dly_valid`` is low the other ``dly_*`` outputs are 0, so
no word from before the start reaches a port. A core reset stops the buffer
until DELAY is written again.

Words of port cycles 2j and 2j+1 form one 128-bit SRAM word, which goes to
SRAM j mod 2 at address (j/2) mod 256. Writes fall on even cycles of a
free-running two-cycle phase and reads on odd ones, so neither single-port
SRAM sees two requests in one cycle. The whole 128-bit read word is registered
in the cycle after the read, because the macro's output is valid for that cycle
only. The buffer holds 1,024 cycles, which covers a DELAY of 1,000 plus the
pipeline.

The SRAM macro is the kit's ``fakeram_256x128`` (16.72 x 84 um, pins on the
left edge on M4, typical-only Liberty) inside the wrapper ``smd_sram``. The
kit's simulation model ORs each write into the old word, so the project's own
model ``tb/fakeram_256x128.v`` with the same pins and an overwriting write
stands in for it in every simulation and in sign-off.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Cycles
   * - Input register
     - top, west edge
     - 1
   * - Feeder spine register, zero for invalid words, controls
     - spine channel
     - 1
   * - Tile input register
     - tile, pin edge
     - 1
   * - Interpolator products
     - tile
     - 1
   * - Interpolator sum, round and saturate
     - tile
     - 1
   * - Combiner into the delay line
     - tile
     - 1
   * - Correlator select and compress, compress, carry-propagate
     - tile
     - 3
   * - Best of four positions
     - tile
     - 1
   * - Peak compare-and-update, tile output register
     - tile
     - 1
   * - Argmax of each column's two tiles
     - spine channel
     - 1
   * - Argmax of four in two levels, threshold compare
     - spine channel, top
     - 2
   * - Confirm against the next slot
     - top
     - 1
   * - ``sync_found`` register at the east edge
     - top
     - 1
   * - Total
     -
     - 16

Any added stage must come out of the margin of 2 cycles and be entered here.

Resets
------

``core_rst_n`` and ``presetn`` are asynchronous and active low. Each passes
through a two-flop synchronizer in its own domain, and every flop behind it has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. Datapath registers are not reset. Valid bits, control state and
registers are.

A core reset alone returns every register of the core domain to its reset
value, stops the delay buffer, ends any read, window, search or seed
computation, and drives every output of the core domain to 0 from the third
port cycle after the first ``core_clk`` edge at which ``core_rst_n`` is low. Words at the
ports in the first two cycles after ``core_rst_n`` rises are not taken, and the
word of the third cycle is. While the core is in reset, and until the core has
seen the bus side acknowledge the reset, the APB bridge ends every access with
PSLVERR and no effect.

An APB reset alone returns the bus side of the bridge to idle. The engine keeps
running with its configuration. The bus side starts no request after the reset
until it sees the core's acknowledge low.

Clock gating
------------

Clock gates are the kit cell ``ICGx1_ASAP7_75t_R`` inside ``smd_clock_gate``,
with SE on ``scan_en``. They gate the tile pipeline while no slot is in it, the
preamble sums outside the window, the peak outside the search, the seed engine
while idle and the register banks between writes. The result select and result
flops of a tile stay clocked from the search until the seed engine has read its
last sum, whatever ``in_rgate`` does. Every gate's enable includes the
synchronous reset and the strobe that starts its block (first slot, window
start, arm, seed start), so that a reset or a clear always reaches the
registers behind it.

The tile's pin-edge registers are neither gated nor enabled. Each loads in
every cycle, so that an input reaches only its own flop within the tile's
share of the cycle. Outside a slot they hold nothing that a slot reads,
because the first slot of a read masks the history and the configuration is
held while a slot is in the tile.

Floorplan and clocking
----------------------

Sizes were planned from 0.115 um2 a cell, scan flops included, plus the 8 to
24% of area that scan, the clock tree and repair add in ASAP7: a tile of
26,000 placed cells has about 3,300 um2 of cells, which at 58% utilization
needs about 5,700 um2, about 62 x 92 um. They are fixed from placed area. The
first placement at L = 40 had 3,397 um2 of cells and taps, which at 58% needs
a core of 5,857 um2. In the plan's proportions and in whole sites and rows
that is 62.80 x 93.15 um, and with a margin of two rows the tile was
63.88 x 94.23 um. Scan, port buffers, the tree and hold repair then added
more than the plan's share, so the core was widened to 65.50 x 93.15 um,
with the same rows. With the flow's fixed environment the netlist grew by
2.9%, and that core placed at 58.6% but ended at 60.3% after routing (run
tile-10). The tile's outline must stay within 6,350 um2, the outline that
58% utilization of its placed cells gives, so the tile is now the widest in
whole sites within it: 67.338 x 94.230 um (6,345 um2), a core of
66.798 x 93.15 um with two rows of margin above and below and one beside.
It places at 57.4% and ends at 59.0% after routing (run tile-11).

The eight tiles stand as four columns and two rows in the west 60% of the die.
The 10 um spine channel runs west to east between the rows, and the channels
between columns are 8 um wide and carry routing only. Lower tiles are placed R0
with their pin edge up, and upper tiles are mirrored (MX) so that their pin edge
faces down. Column c, counted from the west, holds tile 2c in the lower row
and tile 2c+1 in the upper row. The array is about 4 x 67.3 + 3 x 8.3 = 294 um
wide and 2 x 94.2 + 10 = 198 um high.

The die is an L in a bounding box of 506.7 x 202.8 um (2.5:1), set by the tile
array and its margins. The bounding box must stay within 104,000 um2, which is
what eight tiles at 58% utilization, the channels, the spine and the top
region under the notch need at 2.5:1. Its northeast notch of 202.6 x 101.5 um (40% of the
width and half the height) holds the servo
demodulator, and its edges carry no pins. The top region is the rectangle
under the notch, about 205 x 99 um. The spine channel opens into its northwest
corner, where the argmax, the sync decision and the seed engine sit. The two
SRAMs stand upright in the middle of the region, mirrored so that their pin
edges face a shared column of delay-buffer logic. The output registers stand
along the east edge, and the APB bridge and registers along the south edge.

Input pins gather on the west edge around the mouth of the spine channel. The
top routes on M1 to M7, but over the tiles only M7 is free, and M7 runs
north-south, so all east-west wiring of the top runs in the spine channel and
the top region. The channel carries about 240 wires: the feeder's 66 bits, the
template and combiner configuration (82 at L = 40), four 20-bit results after
the first argmax level, and the strobes.

``core_clk`` enters at the mouth of the spine channel. Its trunk runs along the
channel and taps each column between its two tiles, and a branch serves the top
region. Each tile's tree sets its own insertion delay, which the top's tree
balances through the tile's timing view. Skew across the tiles and the top must
stay within 100 ps. ``pclk`` has a small tree in the top region.

The top's port registers hang on clock leaves of their own, one for each group
of nearby port registers, which are balanced against the mean clock arrival of
all the top's registers, the reference of the port budgets. The west edge's
input registers sit beside the ``core_clk`` pin, so their leaves take the clock
from the pin's own net through chains of about 25 SLVT delay buffers instead of
the spine's return wire, which had left them 50 to 62 ps late (runs top-10 and
top-11). SLVT buffers slow between FF and SS nearly as the mean arrival does,
and LVT chains did not (run top-12). The leaves are trimmed once more on the
extracted layout. As built (run top-13), the port registers lie within -19.8
to +27.1 ps of the mean at SS, -15.5 to +19.8 ps at TT and -12.6 to +26.3 ps at
FF, against the window of 45.45 ps. The tile's
functional inputs have a minimum budget of 60 ps after the tile's mean
arrival in both modes, because each comes from a top register across the
spine channel (the earliest changed 129 ps after the tile's mean at FF in
run top-10). The tile's outputs and ``scan_in`` keep a minimum of zero, and
the top closes hold on them.

Tiles use M1 and M2 rails with M5 and M6 straps, and their supply pins are on
M6. The top region and the channel have their own rails and M5 and M6 straps,
and the SRAMs get M5 and M6 straps down to their M4 supply pins. Above
everything a mesh on M8 and M9 joins the tiles' M6 pins and the top's M6 straps
through M7. It is fed at pad-sized bump landings on the M9 straps, each where
an M8 strap of its own rail crosses, 50 um apart or closer for each rail, with
a pair over the SRAMs. The static IR-drop limit
of 3% is split into 0.5% inside a tile and 2.5% from the bumps to the tile
pins, because a tile's drop from its own pins is small and the SRAMs (6 mW
each, 4.3 W/mm2) load the top.

Test
----

The flops of each tile form four scan chains. The top's own flops form four
chains, and top chain k then runs through chain k of tiles 0 to 7 in order, so
the engine has four scan inputs and four outputs. A lockup latch sits wherever
a chain passes between ``pclk`` and ``core_clk`` flops, and no chain ends on a
synchronizer's first stage.

RTL freeze
----------

The RTL is frozen at commit 7cd79ca. Commit 3735969 froze it after the
tile's routed runs showed that its pin-edge registers must load in every
cycle, and commit 7cd79ca passes the top's ``TEMPLATE_LEN`` to the tiles,
called for by the top's testbench at L = 32 (``make test-length``), which
failed before it. The top's netlist at L = 40 did not change. A later
change to the RTL must name, in its commit, the report, review finding or
failing test that calls for it.
