Hailar-SMD interface
====================

This document gives every port and register of ``hailar_smd`` and of its tile
``smd_tile``, and what is seen at them, fully enough to verify the engine from.
The function behind them is given in *Hailar-SMD specification*, whose cycle
numbering is used here.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, asynchronous, active low
   * - ``in_sample``
     - in
     - 48
     - west
     - four 6-bit samples of each reader; field i in [6i+5:6i], reader A lanes
       0 to 3 in fields 0 to 3, reader B in fields 4 to 7
   * - ``in_valid``
     - in
     - 1
     - west
     - the word is valid
   * - ``in_rgate``
     - in
     - 1
     - west
     - read gate; high for the cycles of a read
   * - ``in_agc``
     - in
     - 8
     - west
     - AGC code, stored with the samples
   * - ``in_erasure``
     - in
     - 8
     - west
     - erasure flag of each sample field
   * - ``dly_sample``
     - out
     - 48
     - east
     - delayed samples
   * - ``dly_agc``
     - out
     - 8
     - east
     - delayed AGC code
   * - ``dly_erasure``
     - out
     - 8
     - east
     - delayed erasure flags, all set for an invalid word
   * - ``dly_valid``
     - out
     - 1
     - east
     - the delayed word is valid
   * - ``seed_gain_a``, ``seed_gain_b``
     - out
     - 12 each
     - east
     - gain seed of each reader, unsigned
   * - ``seed_dc_a``, ``seed_dc_b``
     - out
     - 10 each
     - east
     - DC seed of each reader, signed
   * - ``seed_phase``
     - out
     - 12
     - east
     - phase seed, 2^-12 turn
   * - ``seed_freq``
     - out
     - 16
     - east
     - frequency step seed, signed, 2^-24 turn per cycle
   * - ``seed_win_phase``
     - out
     - 3
     - east
     - phase of the winning hypothesis
   * - ``seed_win_lane``
     - out
     - 2
     - east
     - lane of the winning hypothesis
   * - ``seed_valid``
     - out
     - 1
     - east
     - one-cycle pulse when the seeds change
   * - ``sync_found``
     - out
     - 1
     - east
     - one-cycle pulse, 16 cycles after the winner's word
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, asynchronous, active low
   * - ``paddr``
     - in
     - 12
     - south
     - APB address, byte address of a 32-bit register
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - south
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - south
     - APB write data
   * - ``prdata``
     - out
     - 32
     - south
     - APB read data, valid while ``pready`` ends a read
   * - ``pready``
     - out
     - 1
     - south
     - ends an access
   * - ``pslverr``
     - out
     - 1
     - south
     - the access ended in error and had no effect
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chain outputs

Every output leaves a flop. In a core reset every core-domain output is 0
from the third port cycle after the first ``core_clk`` edge at which
``core_rst_n`` is low. During an APB reset ``prdata``, ``pready`` and
``pslverr`` are 0.

Port timing in ``func``: inputs ``in_*`` arrive 320 ps after the clock, the
outputs ``dly_*`` and ``seed_*`` are needed 365 ps before it and
``sync_found`` 455 ps before it (the formatter is across the die), and the APB
ports have 4.0 ns each way on ``pclk``. The scan ports are used in ``shift``
mode only.

Tile ports
----------

All tile ports sit on the edge that faces the spine channel. Every input is
captured by a flop at the pin and every output leaves a flop, so the top owns
the wire in between.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``smp_data``
     - in
     - 48
     - slot samples, zero for an invalid word, fields as ``in_sample``
   * - ``smp_valid``
     - in
     - 1
     - the slot belongs to a read
   * - ``cfg_phase``
     - in
     - 3
     - tie-off, the tile's phase p, which takes effect two cycles after
       it is applied
   * - ``cfg_template``
     - in
     - 2L
     - template symbols
   * - ``cfg_combine``
     - in
     - 2
     - reader gains, the field COMBINE
   * - ``ctl_first``
     - in
     - 1
     - first slot of a read; clears the interpolator's history
   * - ``ctl_win_start``
     - in
     - 1
     - first slot of the window; clears the twelve sums
   * - ``ctl_window``
     - in
     - 2
     - the slot lies in half-window 1 (bit 0) or 2 (bit 1)
   * - ``ctl_arm``
     - in
     - 1
     - first armed slot; loads the peak
   * - ``ctl_search``
     - in
     - 1
     - the slot is armed
   * - ``ctl_res_sel``
     - in
     - 4
     - result select
   * - ``res_data``
     - out
     - 20
     - peak or selected sum
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The controls travel with the slot's samples: the controls of a slot are at the
tile pins in the same cycle as its samples, and the tile delays them to the
stage that uses them. The top drives every ``ctl_*`` strobe low in a cycle
with ``smp_valid`` low, and the tile's response to a strobe without a slot is
not defined.
``cfg_combine`` and ``cfg_template`` change only while no slot is in the tile,
because the top writes them only while STATUS.BUSY is low, which is at least
21 cycles after a read's last slot. A slot is in the tile from the cycle in
which it is at the pins to the eighth cycle after it. The tile's response to
a change with a slot in its pipeline is not defined.

``res_data`` is defined as follows. From the second cycle after ``rst_n`` is
low at the pins it is 0, and the slot at the pins in the first cycle with
``rst_n`` high is taken. In peak mode it shows the held peak, with bit 19 high
only for the update of an armed slot, and 0 until the first armed slot after
a reset. A sum selected in cycle m includes exactly the window slots that
were at the pins up to cycle m - 3, and the top reads sums only long after the
window. The sums are not reset, so after a reset a sum is undefined until it
includes the first window slot after the reset.

Sample path
-----------

A word is taken in every port cycle. During a read each cycle is a slot, and
``in_valid`` low replaces the slot's samples by zeros. There is no
back-pressure and nothing stalls. ``sync_found`` leaves exactly 16 cycles after
the word of the winning slot and never waits for ``in_valid``.

The delayed outputs satisfy, while ``dly_valid`` is high,
``dly_*``\ (n) = word(n - DELAY), with ``dly_erasure`` all ones for a word whose
``in_valid`` was low. While ``dly_valid`` is low, ``dly_sample``, ``dly_agc``
and ``dly_erasure`` are 0. ``dly_valid`` is low from the second port cycle
after the core cycle in which the write to DELAY takes effect, and rises
exactly DELAY cycles after it falls, showing the word of the cycle in which it
fell.

Registers
---------

Registers are 32 bits wide at word addresses. They live in the core domain, so
an APB reset alone changes none of them. Fields not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48534D01
     - identification
   * - 0x004
     - CONFIG
     - RW, idle only
     - 0x00000060
     - [1:0] COMBINE, [7:4] WINDOW_K (4 to 8)
   * - 0x008
     - PRE_START
     - RW, idle only
     - 0
     - [15:0] slots from the start of a read to the window
   * - 0x00C
     - THRESH
     - RW, idle only
     - 0x0000FFFF
     - [16:0] signed score threshold
   * - 0x010
     - DELAY
     - RW
     - 32
     - [9:0] delay in cycles, 32 to 1,000; a write starts the buffer
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] WINDOW, [1] SEARCH, [2] SEED_BUSY, [3] DLY_VALID, [4] BUSY
   * - 0x018
     - SYNC_COUNT
     - RO
     - 0
     - [15:0] ``sync_found`` pulses since reset, wrapping
   * - 0x01C
     - PEAK
     - RO
     - 0
     - last winner: [16:0] score, [18:17] lane, [22:20] phase
   * - 0x020 + 4i
     - TEMPLATE_i
     - RW, idle only
     - 0
     - symbols 16i to 16i+15, symbol 16i+n in bits [2n+1:2n]; i from 0 to
       ceil(2L/32) - 1 (0x020, 0x024 and 0x028 for L = 40, the last holding
       symbols 32 to 39 in bits [15:0], its bits [31:16] reading 0)

STATUS.WINDOW and STATUS.SEARCH are high while the window is open or the
search armed. STATUS.SEED_BUSY covers the seed computation, from
``sync_found`` to ``seed_valid``. STATUS.BUSY is high while the engine is not
idle for writes. A read taken in core cycle n shows DLY_VALID and SEED_BUSY of
port cycle n, WINDOW and SEARCH for the slot of port cycle n - 2, and BUSY
high when a slot lies in port cycles n - 21 to n - 1 or SEED_BUSY is high.
PEAK and SYNC_COUNT change at the end of the port cycle in which
``sync_found`` is high. The initial value of THRESH is above any score, so no
sync is found until it is written.

An access ends with PSLVERR, reads 0 and has no effect when any of these holds:

- the address is not in the table above,
- it writes a read-only register,
- it writes CONFIG with WINDOW_K outside 4 to 8, or DELAY with bits [9:0]
  outside 32 to 1,000,
- it writes an idle-only register while STATUS.BUSY is high,
- the core is in reset or has not yet had its reset acknowledged by the bus
  side (see below).

Any other access ends with PSLVERR low. A write takes effect in the core cycle
in which the core sees the request, and the core raises its acknowledge in
that cycle. A read returns the value of that cycle.

APB timing
~~~~~~~~~~

The bridge is a four-phase request and acknowledge handshake with two-flop
synchronizers both ways. ``pready`` is low in the wait states, and an access
takes a few ``pclk`` cycles, their number depending on the clocks' phase. The
testbench must not expect a fixed number of wait states. Address, data and
direction are held in the bus side while the request is up.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access while ``core_rst_n`` is low
     - PSLVERR, no effect
   * - APB access that starts after a core reset ends but before the bus side
       has seen and acknowledged the reset
     - PSLVERR, no effect. The core ignores every request while its reset
       flag is up, and lowers the flag only after the bus side has echoed it
       and the request is low, and no earlier than 63 core cycles after its
       reset ends, so that an echo left from an earlier reset has drained.
       Every access that starts at least 66 ``core_clk`` cycles and 4
       ``pclk`` cycles after both resets have ended succeeds
   * - APB access in flight when a core reset starts
     - the order is free. If the core's acknowledge reaches the bus side
       before its reset flag, the access ends without error, otherwise with
       PSLVERR. Either way the reset returns the register to its reset
       value
   * - APB access starting in the first ``pclk`` cycles after ``presetn``
       rises
     - held in wait states until the bus side leaves reset and sees the
       acknowledge low, then done normally
   * - ``presetn`` low while an access is in flight
     - the bus side drops the request; a write that the core has already done
       stands
   * - Sample word in the first two cycles after ``core_rst_n`` rises
     - not taken; the word of the third cycle is the first taken
   * - Write to CONFIG, PRE_START, THRESH or TEMPLATE_i while STATUS.BUSY is
       high
     - PSLVERR, no effect
   * - Write to an idle-only register in the same core cycle as the first slot
       of a read
     - the order is free: the write either takes effect and ends without
       error, or has no effect and ends with PSLVERR, and the response says
       which
   * - Write to DELAY while the buffer runs
     - accepted. The buffer restarts with the new delay, and ``dly_valid``
       falls and rises as given under Sample path
   * - ``in_rgate`` falls during the window or before it opens
     - the window is cancelled and no search arms in that read
   * - ``in_rgate`` falls and rises while the seed engine reads the result bus
     - the new read's window waits until the engine is idle, so the sums
       being read are not disturbed
   * - ``in_rgate`` falls right after the crossing slot
     - the crossing winner stands, because the next slot is not armed
   * - Equal scores at two hypotheses of one slot
     - the earlier position wins, then the lower phase
