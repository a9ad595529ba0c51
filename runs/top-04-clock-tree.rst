Top: clock trees balanced against the tiles' insertion delay
============================================================

The top's tree must clock its own registers, the two SRAMs and the eight
tiles so that the tiles' registers, at their pin arrival plus the insertion
delay of their timing view, stand within 100 ps of the top's registers. The
runs below used the tile's views written from its earlier routed trial
(insertion 184 to 217 ps at SS, 111 to 135 ps at FF), one corner a session.

The stock tree builder put the tiles and the thirteen clock gates on one
macro tree, which it balanced against the tiles' insertion delay. The gated
banks then arrived about 130 ps before the other registers, and hold repair
ran out of buffers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 21 sinks.
    [INFO RSZ-0046] Found 433 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The tiles' and the SRAMs' clock pins are now left out while the tree is
built. The SRAMs join the leaf net of the nearest ungated register, and the
tiles get a trunk of their own along the spine channel, a binary tree of
eight BUFx12f buffers with one tap between the two tiles of each column.

With the macros off, the register tree itself spread the top's registers
from 363 to 500 ps at SS (mean of early and late arrival). The input
registers at the mouth and the gated banks hang on long branches of a tree
centred on the top region, while the argmax flops along the spine arrive
early. Each leaf that arrives early now gets delay buffers in front of its
driver. Two attempts that placed several buffers at once overshot by up to
100 ps: the legalizer spread the chains in the full spine rows, and some
nets that hold registers also drive buffers further down. The script now
adds one buffer a round to every leaf still short of the 95th percentile,
legalizes before it measures again, and gives the registers of such mixed
nets a delay buffer of their own. Delay buffers at the mouth then bring the
tiles' mean to the top's mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tiles on the macro tree
     - Own trunk, no leaf balance
     - Own trunk, leaf balance
   * - Top register latency at SS
     - 338 to 567 ps
     - 364 to 498 ps
     - 478 to 509 ps
   * - Flat spread with the tiles, SS / FF
     - 229 / 207 ps
     - 134 / 97 ps
     - 34.5 / 41.1 ps
   * - Delay buffers (leaves, trunk)
     - 0
     - 0
     - 443, 3
   * - Hold endpoints before repair
     - 433
     - 751
     - 595
   * - Setup at SS, hold at SS and FF after repair
     - stopped (RSZ-0060)
     - +3.5, +22.0, +7.1 ps
     - +4.9, +22.8, +7.4 ps

The leaves end within 17 ps of each other. The tiles' pin arrival, with
tiles minus top at +4.0 ps at SS and -3.7 ps at FF, places their registers
inside the top's range. pclk spreads over 20 ps at SS. Hold repair inserted
1,583 buffers, most of them at the SRAMs' write data and address pins, which
need about 50 ps at every corner.

Not yet done: the same figures on the tile's final views, and after
routing with extracted parasitics.
