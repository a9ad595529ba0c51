Tiles at the top's template length
==================================

The top instantiated ``u_tile0`` to ``u_tile7`` without a parameter, so in
RTL every tile took ``smd_tile``'s default ``TEMPLATE_LEN`` of 40 whatever
the top's length. The flow builds both levels from one ``TEMPLATE_LEN``,
and the top's synthesis stops unless the tile view has 2L template bits, so
the hardened design was always consistent. An RTL simulation of a top built
at L = 32, however, fed 64 template bits into tiles of 80: the tiles' upper
eight symbols read 0, each 40-symbol window scored at position j what the
32-symbol template scores at j - 8, and every hypothesis was two slots
late.

Fix
---

Commit 7cd79ca passes ``TEMPLATE_LEN`` to the eight tile instances. The
top's synthesis reads the tile's black box from ``rtl/smd_tile.v``
(``read_verilog -lib``), which takes the parameter, in place of the tile's
Liberty view, and removes the parameter from the hardened block's instances
after elaboration (``setparam -unset``, ``HARD_BLOCK`` in
``flow/synth.tcl``); the width check of the tile view stays. Commit 0f8d9df
makes the reset-fold check read its tile stub the same way.

The testbench takes ``SMD_TEMPLATE_LEN``, which builds the bench and the
design at another length and reads the cases that ``gen_cases.py
--template-len 32`` writes into ``tests/cases/length_32``. ``make
test-length`` (part of ``make test``) builds it at L = 32 with Verilator
and plays ``+test=workload`` (nine sectors) and ``+test=combine`` (combine
modes 1 to 3, k4 and k8). The sign-off's bench builds the design with its
default parameters, so it keeps the eleven runs at L = 40.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit 73905e2's ``rtl/hailar_smd.v``)
     - After (commit 7cd79ca)
   * - ``test=workload`` at L = 32
     - BENCH FAIL: ``sync_found`` expected at index 396, seen at 398;
       seeds then 0 where expected
     - BENCH PASS, 9 PEAK reads against the model's winners
   * - ``test=combine`` at L = 32
     - BENCH FAIL: combine_1 ``sync_found`` expected at index 375, seen at
       377
     - BENCH PASS
   * - top synthesis at L = 40 (``make top-synth``, tile view of release
       1.0.3)
     - md5 ``66304fc6...`` (``views/hailar_smd/hailar_smd_synth.v.gz``)
     - md5 ``66304fc6...``, the same bytes
   * - top synthesis at L = 32, tile view of release 1.0.3
     - not tried
     - stops: "the tile view does not match TEMPLATE_LEN 32"
   * - top synthesis at L = 32, a copy of that view with a 64-bit
       ``cfg_template``
     - not tried
     - 8,472 cells, ``smd_tile u_tile0`` to ``u_tile7`` without a
       parameter and with 64 template bits each

The cases at L = 40 written again by the changed generator are the
committed ones byte for byte. Since the top's netlist at L = 40 did not
change, the layouts of release 1.0.3 (runs tile-13 and top-20) stand.
``make signoff SIGNOFF_ARGS=--record`` on them at commit cc067b2 (the RTL
of 7cd79ca) gave SIGNOFF PASS smd_tile (28 passed) and SIGNOFF PASS
hailar_smd (30 passed, ``equiv`` 6 of 6), with every figure of
``runs/signoff.csv`` unchanged, and the hand-off comparison matched 14 +
13 files. The reset-fold group of ``make checks`` could not run on the top
("no ports found for smd_tile"); after commit 0f8d9df it passed (462 reset
flops known after one edge in reset) and failed on a copy of the top's
netlist whose ``dly_valid_reg`` was fed from its own output. Every other
group of ``make checks`` passed. The release sign-off of commit 0f8d9df
is in *Release 1.0.4*.

``.ci/run`` in a clean clone of commit 0f8d9df, under ``env -i`` with only
``PATH`` kept and a copy of the locked limits beside the clone, ran ``make
test``, ``make test-length`` included, from 18:35 to 18:47 UTC (748 s) and
exited 0.

Not checked
-----------

No tile was built at L = 32, so no layout at that length exists, and the
run at L = 32 covers the workload and combine cases only, not the reset,
APB, gap, read-gate and mark-placement runs of the bench.
