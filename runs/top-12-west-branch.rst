Top: the west branch routed, stopped before the ECO
===================================================

Run top-12 rebuilt the top from its scan database (synthesis, placement
and scan of run top-11, whose scripts had not changed) with the scripts of
commit f9968a9: the clock stage of commit 417dbc0, whose port leaves within
60 um of the core_clk pin (the four groups of the west edge's input
registers) hang on a chain of delay buffers from the clock pin's own net,
and a route stage that reads the SDC again once the global route's
parasitics are in and keeps its repairs off the nets between the data
input pins and their port buffers. Four threads, detailed routing on
twelve. It was stopped at the start of the ECO, because setup missed by
800 ps after routing. No sign-off ran on it.

Figures
-------

From ``cts.log``, ``balance.log``, ``route.log`` and ``route_summary.txt``::

    cts:  port leaves fed from the clock pin: 4
          port leaf balance 3: 17 leaves, slow -14.6 to +35.0 ps, fast -28.8 to +14.4 ps, 0 steps
          [INFO RSZ-0032] Inserted 1361 hold buffers.
          cts: setup slow 14.1 ps, hold slow 13.4 ps, setup fast 268.1 ps, hold fast 2.2 ps
    global route:
          port leaf balance at global route 1: 17 leaves, slow -13.3 to +33.2 ps, fast -34.2 to +19.6 ps, 0 steps
          route: 119 input port nets kept from repair
          global route balanced: setup slow -11.8 ps, hold slow 16.0 ps, setup fast 268.0 ps, hold fast -1.4 ps
          [INFO RSZ-0032] Inserted 130 hold buffers.
          global route repaired: setup slow -728.0 ps (tns -1864.3), hold slow 33.5 ps,
                                 setup fast -377.4 ps, hold fast 19.6 ps
    routed: setup slow -800.0 ps (tns -2432.2), hold slow -11.3 ps, setup fast -435.8 ps,
            hold fast -1.5 ps, drc 0, cells 17525, without taps 14485

The SDC's reference register lay near the mean on both kinds of
parasitics. On the balanced database of the west-branch trial on run
top-11's scan database, ``u_dlybuf.stage_q_reg[11]``, chosen with no
parasitics, lay 0.8 ps (SS) and 1.6 ps (FF) from the mean there, and 0.4
and 3.6 ps from it on the global route's parasitics; read again on those,
the SDC named ``u_regs.g_template[0].word_q_reg[24]``, 0.8 and 0.9 ps from
it. The reference was not the cause of the input path's miss.

Why the route missed setup
--------------------------

The worst path runs from ``in_sample[43]`` to ``u_feeder.word_sample_q_reg[43]``
through three hold buffers, the port buffer and a fourth hold buffer.
The port buffer (BUFx2) and the last hold buffer drive 61.7 and 63.7 fF,
with slews of 505 and 534 ps, although every cell of the path lies within
15 um of the others at the west edge. The next path, a shift path from
``word_sample_q_reg[34]`` to ``word_sample_q_reg[36]/SI``, has the same
form (57.6 and 62.7 fF between hold buffers 8 um apart).

The spine channel at the clock pin is about 10 um high between the tile
rows (picture below: the channel across the middle, the pin corner at its
left end). Counted on the routed database, its first 30 um held 439 hold
buffers (268 on paths from input ports, 150 on paths between registers),
107 clock cells (four chains of about 24 delay buffers, the leaf buffers
and twins), 67 port buffers and the 64 port registers. The router led
the nets of that crowd around it, and the global route had already
estimated them long.

.. image:: img/top12_west_routed.png
   :width: 100%

The hold buffers on the inputs follow from the chain: its LVT delay buffers
slow 1.73 times from FF to SS (kit tables at 10 ps and 6 fF), against
1.56 for the mean arrival of the top's registers (511 ps at SS, 327 ps at
FF on the global route). The balance centres each chain-fed leaf between
the corners, which leaves it about 28 ps late at SS and 28 ps early at FF,
and the input registers late at SS need several hold buffers each.

Change for the next run
-----------------------

- The west branch's chain is built of SLVT buffers (``BUFx4f_ASAP7_75t_SL``),
  which slow 1.64 times; SLVT ``BUFx12f`` would match the mean's 1.56 but
  is three times the area in the crowded channel. A chain keeps its kind
  when a balance step lengthens it.
- The clock stage's repair also keeps off the input port nets.

Other figures of this run
-------------------------

- The incremental router's DRT-1231 stop was tried again on run top-10's
  routed database with no edit and no wire taken off: the first pass
  stopped after 21 s on ``u_regs.g_template[1].word_q_reg[18]/SE``, as
  before (pending row ``eco_router_access``).

Not run: the ECO, the final stage, the views, the sign-off and the
project's checks.
