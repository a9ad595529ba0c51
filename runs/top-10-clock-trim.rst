Top: clock trim in the ECO
==========================

The routed database of run top-09 met setup, but its tiles' registers
came out 62 ps after the top's at SS and four port leaves 44 to 47 ps after
the port registers' mean, both judged on the extracted layout where the
balance stages had seen them level on the global route. This run changed
only the ECO (``flow/top/eco.tcl``, commit b3401da) and repeated it, the
final stage and the views on that routed database.

Fix
---

Before its repairs, the ECO now reads the clock arrivals with the
extracted parasitics and takes delay buffers of the balance stages out
again:

- from the tile trunk, nearest the trunk first, while the flat spread of
  register arrivals (the tiles' at their pin arrival plus the view's
  insertion delay) exceeds 90 ps and the tiles' mean stays later than the
  top's by more than half a buffer;
- from each port leaf whose port registers lie more than 25 ps after the
  port registers' mean, until it is within half that window.

A removed buffer's loads move to its input net, which is routed again. The
plan on the routed database::

    trim: tiles 62.0 ps after the top's mean at SS, 4 trunk delay buffers out, 67.5 ps
    trim: port leaf clock_port_delay_46_y 43.9 ps after the mean, 39.4 ps out
    trim: port leaf clock_port_delay_48_y 46.9 ps after the mean, 44.0 ps out
    trim: port leaf clock_port_delay_49_y 45.2 ps after the mean, 43.6 ps out
    trim: port leaf clock_port_delay_50_y 44.3 ps after the mean, 42.3 ps out
    eco: 11 clock delay buffers out
    [INFO RSZ-0032] Inserted 66 hold buffers.
    eco: the router stopped at u_regs.g_template\[1\].word_q_reg\[18\], 78 nets around it are routed again
    after eco: setup slow 27.8 ps (tns 0.0), hold slow 19.3 ps (tns 0.0),
               setup fast 301.2 ps (tns 0.0), hold fast 4.4 ps (tns 0.0)

The hold repair may now add 5% of the cells as buffers, against 2%
before. It needed 66.

Sign-off
--------

The whole sign-off (``signoff run signoff/hailar_smd.toml -j 11
--record``, scripts of commit 4c18299) took 50 minutes, with drc running
beside the other checks on 215 sampled windows for all of them::

    PASS  slack        36 of 36 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  sdc          21 of 21 items passed, 495 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  lvs          7 of 7 items passed, 972 s
    PASS  drc          3 of 3 items passed, 3006 s
    FAIL  clocks       11 of 16 items passed, 480 s
            fail port_skew/func/SS/core_clk: 0.049502 ns (at most 0.04545), u_feeder.word_valid_q_reg/CLK
                 at 0.5177, mean 0.4682; 1 of 213 port registers over
            fail slew/func/TT: 78.887 ps (at most 60), u_decide.win_phase_q_reg[0]/CLK; 3 of 1435 pins over
            fail port_skew/func/TT/core_clk: 0.04604 ns (at most 0.04545), u_feeder.word_valid_q_reg/CLK
                 at 0.4076, mean 0.3616; 1 of 213 port registers over
            fail port_skew/func/FF/core_clk: 0.046896 ns (at most 0.04545), u_feeder.word_sample_q_reg[14]/CLK
                 at 0.3496, mean 0.3027; 26 of 213 port registers over
            fail slew/shift/TT: 78.887 ps (at most 60), u_decide.win_phase_q_reg[0]/CLK; 3 of 1435 pins over
    SIGNOFF FAIL hailar_smd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

From the run's reports: setup +27.8 ps at SS, hold +19.3 ps at SS and
+4.4 ps at FF in both modes, VDD drop 1.92% at ``u_tile2`` and VSS 2.23%
at ``u_dlybuf.u_sram0.u_ram``, power 114.99 mW. All other checks (lvs,
equiv, gatesim, crossings, grid, routing, rtl, mutants, bench, coverage,
levels and the rest) passed. The run read ``signoff/pending`` before its
rows for the clocks items were written, so its verdict is FAIL. The
clocks check run alone afterwards (``--only clocks``) marks it OPEN with
those rows, on the same five items.

The VSS drop fell from 4.67% (top-08) to 2.23% with the new landings.

The clock slew miss was already in the routed database (82.5 ps at SS at
``u_decide.win_phase_q_reg[0]/CLK`` before the ECO, 84.0 after): the three
``win_phase_q_reg`` flops hang at the far end of the winner gate's leaf,
whose other registers read 39 ps. ``u_feeder.word_valid_q_reg`` shares its
leaf (``clock_port_delay_33_y``) with ten argmax registers, so the port
balance delayed it with them.

Own checks
----------

``make checks`` on the final databases, netlists and parasitics of both
levels::

    tile_floorplan: pass
    top_floorplan: pass      (channels 8.15 and 9.99 um, 0 of 304 pins off their edge)
    slvt_share       pass  hailar_smd: 1217 SLVT of 13894 cells, 8.8% against at most 32%
    scan_chains: pass
    scan_shift_top: pass     (chains of 4,467 and 4,476 flops through the final netlists)
    four_state_top_synth: FAIL, 369 unknown of 855 cycles checked
    four_state_top_final: FAIL, 369 unknown of 855 cycles checked
    flat_timing      FAIL  setup at SS: worst slack -5.5 ps, total negative slack -10.1 ps
    flat_timing      pass  hold at SS: worst slack 19.3 ps, total negative slack 0.0 ps
    flat_timing      FAIL  hold at FF: worst slack -2.6 ps, total negative slack -10.1 ps
    flat_skew        pass  core_clk at SS: 89.1 ps over 17811 flops, at most 100
    flat_skew        pass  core_clk at FF: 82.5 ps over 17811 flops, at most 100

The flat setup miss lies on the same ``combine`` inputs as in top-08
(``u_tile0/combine_q_reg[0]``), now 5.5 ps against 47.7 ps, since the
top's nets into the tiles are held to 150 ps. The flat hold misses at FF
are four argmax registers fed by ``u_tile1`` and one scan input
(``u_dlybuf.read_q_reg[118]/SI``), up to 2.6 ps, where the sign-off on the
tile's views reads +4.4 ps. The four-state miss is the simulation
pessimism of ``u_seed.count_q_reg[3]`` described in ``signoff/pending``.

``make checks-selftest`` on the same inputs then passed: each of the nine
checks failed on its bad input (for example ``flat_skew FAIL core_clk at
SS: 455.5 ps over 17811 flops``, ``top_floorplan: sram_orient FAIL``).

Not run: a further ECO round for the port skew and the clock slew. A
second trim on this database would have to start from ``eco.odb``, since
the port leaves moved by the first trim shifted the mean under
``u_feeder.word_valid_q_reg``.
