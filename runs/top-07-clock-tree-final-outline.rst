Top: clock tree on the tile's final outline with the revised scripts
====================================================================

The top was rebuilt from synthesis to its clock tree with the scripts of
commit 52d6b8a (pclk delayed to core_clk for shift, each SRAM on a leaf
buffer of its own, VSS straps to the south edge, scan_in with a maximum
input delay in function mode), on the views that the tile's final stage
wrote from run tile-06 (copied to ``build/top_tileviews3`` before the tile's
ECO was rerun). It was not routed.

The floorplan check passed on the placed database::

    aspect           pass  506.7 x 202.8 um, 2.499:1 against 2.5:1
    notch            pass  202.6 x 101.5 um, 40.0% of the width and 50.1% of the height
    channels         pass  columns 8.15 um, spine 9.99 um, at most 10
    pin_edges        pass  0 of 304 pins off their edge

The clock stage balanced the register leaves and the tile trunk, and
delayed pclk until it met core_clk::

    leaf balance: 373 delay buffers, leaves from 476.8 to 502.7 ps
    trunk balance 2: tiles minus top -1.7 ps slow, -7.3 ps fast
    pclk balance 25: core_clk minus pclk 9.4 ps

After repair it reported::

    clock: core_clk slow latency 439.7 to 578.4 ps, spread 138.7 ps
    clock: core_clk fast latency 279.4 to 441.5 ps, spread 162.1 ps
    cts: setup slow -56.4 ps (tns -56.4), hold slow 24.3 ps (tns 0.0),
         setup fast 155.9 ps (tns 0.0), hold fast 6.5 ps (tns 0.0),
         cells 14274, without taps 11234, slvt 9.6%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-06 (older scripts)
     - This run
   * - Placed cells, own without taps
     - 11,809
     - 11,823, 8,773
   * - Setup at SS after the tree
     - +7.8 ps
     - -56.4 ps (one endpoint)
   * - Hold at SS / FF after the tree
     - +25.0 / +7.9 ps
     - +24.3 / +6.5 ps
   * - core_clk latency range at SS
     - 459 to 506 ps (registers)
     - 440 to 578 ps (registers and SRAM pins)

Two findings came out of this run. The setup miss ran from
``scan_in[0]`` to ``u_apb_bus.req_addr_q_reg[9]``, a pclk flop at the head
of chain 0. The new maximum input delay on scan_in, counted from core_clk,
made that path a timed crossing into pclk in function mode. The latency
range now reaches 578 ps at the SRAM clock pins (``u_dlybuf.u_sram1.u_ram``),
which hang on the twins of leaf buffers that already carry delay buffers,
and its low end lies at ``u_decide.win_score_q_reg[16]``, below the balanced
leaves. Neither was analysed further, and the stage figures were not
compared with flat timing.

The functional SDC now gives ``scan_in[0]`` the APB edge's budget on
pclk, the clock its chain starts on, and the other three scan inputs the
west edge's on core_clk. The stages from the floorplan were run again (the
power grid was unchanged by content and not redone)::

    clock: core_clk slow latency 427.2 to 577.0 ps, spread 149.8 ps
    clock: core_clk fast latency 270.2 to 441.5 ps, spread 171.3 ps
    cts: setup slow 16.7 ps (tns 0.0), hold slow 20.1 ps (tns 0.0),
         setup fast 233.6 ps (tns 0.0), hold fast 8.3 ps (tns 0.0),
         cells 14160, without taps 11120, slvt 9.6%

Setup is met after the tree. The SRAM clock pins still reach 577 ps, which
the next run must bring back to the registers' range before routing.

Not run: routing, ECO, fill, GDS, views and sign-off on this database.
