Top: port leaves of their own, stopped after routing
====================================================

The top was rebuilt from synthesis by ``make top-handoff`` on the views of
run tile-09, with the scripts of commit 34836cc (four threads, detailed
routing on twelve, ``THREADS`` and ``TOP_ROUTE_THREADS`` in
``flow/settings.mk``). It was stopped in the ECO, because the routed
database missed setup by 960 ps. No sign-off and no own check ran on it.

Changes
-------

- Synthesis keeps each synchronous reset as a kit gate in front of D (as in
  run tile-09). The new top netlist passes the reset-fold check (462 of 462
  reset flops known after one edge in reset) and the four-state bench of
  the synthesized netlists, where run top-10 left ``u_seed.count_q_reg[3]``
  unknown.
- The clock stage gives the port registers leaves of their own: 17 groups
  of nearby port registers for the 210 core_clk port registers, each on a
  twin of the leaf buffer of its middle register, placed at the group's
  centre. Registers more than 25 um from their leaf buffer get a twin
  beside them (11 here), since the winner gate's far registers saw 79 ps of
  clock slew at TT in run top-10.
- The port leaves are balanced against the mean arrival of all the top's
  registers, which the sign-off's port check takes as its reference, at
  the clock stage, at global route and in the ECO. The old port balance
  had chased the port registers' own mean from 530 to 569 ps at SS while
  the top's mean stayed near 468 ps (run top-10).
- Both ECOs take the wires off nets that end on a pin at an edge of the
  router's first three passes (DRT-1231, see run tile-09).

What the port leaves did
------------------------

::

    cts:  port leaves: 17 for 210 port registers
          long leaves: 11 twins
          port leaf balance 2: 17 leaves, slow -16.0 to +28.2 ps, fast -9.0 to +43.5 ps, 0 steps
          clock slew: 36.4 ps at u_dlybuf.u_sram1.u_ram/clk
    global route:
          port leaf balance at global route 1: 17 leaves, slow -15.0 to +31.5 ps, fast -9.4 to +46.8 ps, 0 steps
          clock slew at global route: 38.2 ps at u_dlybuf.u_sram1.u_ram/clk
    routed, extracted (ECO's first reading):
          trim: tiles 57.1 ps after the top's mean at SS, 3 trunk delay buffers out, 52.5 ps
          trim: port leaves slow -33.4 to +50.3 ps, fast -15.6 to +62.1 ps, 4 steps

The late leaves are the five groups of the west edge's input registers
(``u_feeder.word_sample_q_reg`` and its neighbours). Their twins hang on a
net that a repeater drives along 135 um of the spine from the top region
back to the west edge, near the clock pin, so their leaves carry the
longest clock wire of the top. No step of the balance can advance them:
their buffers are already the strongest, nothing delays them, and moving a
leaf one level up the tree made it later in the trial on run top-10's
database, because its buffer then drives the upper branch's wire. The ECO
found no delay-buffer net within 40 um of them with an earlier arrival,
and fed one other leaf anew. Routed, those leaves came out about 20 ps
later at SS and 15 ps later at FF than the global route had estimated, as
the tile trunk (57 ps late) did in run top-09.

Why the route missed setup
--------------------------

::

    global route balanced: setup slow -51.4 ps (tns -150.4), hold slow 6.7 ps,
                           setup fast 258.8 ps, hold fast -7.0 ps (tns -45.3)
    [INFO RSZ-0032] Inserted 528 hold buffers.
    global route repaired: setup slow -816.8 ps (tns -9651.5), hold slow 49.4 ps,
                           setup fast -280.2 ps (tns -422.4), hold fast 26.8 ps
    route: setup slow -959.8 ps (tns -10527.0), hold slow 11.9 ps,
           setup fast -380.8 ps (tns -526.2), hold fast 3.6 ps, drc 0

The worst path runs from ``in_sample[43]`` to ``u_feeder.word_sample_q_reg[43]``
through eleven hold buffers in series. The port register's leaf is late at
FF, so its input needed about 90 ps of hold at FF with the route stage's
30 ps margin, and BUFx2 cells give that only in about ten stages. The 66
input ports carry 698 hold buffers (513 in run top-09, at most 11 on one
port). Two nets of the chain, each between cells 11 um apart at the west
edge, came out of global and detailed routing with 67 and 69 fF (an 11 fF
coupling to one neighbour on one of them) and 560 ps of slew, which cost
617 and 374 ps. The west edge holds the input pins, their port buffers,
the port registers, the five BUFx12f twins and now about 700 hold buffers.

Trial after the run
-------------------

The port leaves within 60 um of the clock pin (four groups of the west
edge's input registers) are now fed from the clock pin's net through a
chain of delay buffers that the port leaf balance sizes (commit 417dbc0,
``flow/top/cts.tcl``). Run from top-11's scan database through the
clock stage and global route only::

    cts:  port leaves fed from the clock pin: 4
          port leaf balance 3: 17 leaves, slow -14.6 to +35.0 ps, fast -28.8 to +14.4 ps, 0 steps
          setup slow 14.1 ps, hold slow 13.4 ps, setup fast 268.1 ps, hold fast 2.2 ps
    global route:
          port leaf balance at global route 1: 17 leaves, slow -13.7 to +32.7 ps, fast -34.4 to +13.0 ps, 0 steps

The chain's buffers scale more between the corners than the mean does, the
opposite of the wire, so the chain-fed leaves sit late at SS and early at
FF. The route stage's repair at global route then gave::

    global route balanced: setup slow -11.8 ps (tns -19.9), hold slow 16.0 ps,
                           setup fast 264.5 ps, hold fast -1.4 ps (tns -1.4)
    [INFO RSZ-0032] Inserted 130 hold buffers.
    global route repaired: setup slow -206.8 ps (tns -206.8), hold slow 30.9 ps,
                           setup fast 42.6 ps, hold fast 19.6 ps

Hold now takes 130 buffers instead of 528, and one endpoint misses setup:
``in_valid`` into ``u_feeder.word_valid_q_reg``. That register's leaf is
the one west group left on the spine's return wire (more than 60 um from
the pin), clocked at 470 ps at SS against 555 ps at the SDC's reference
register, and the input's own net carries 53 fF to a hold buffer. Detailed
routing, extraction and the ECO were not run on this trial.

Next steps
----------

- Put every west group on the branch from the clock pin (the reach of
  60 um left ``word_valid_q_reg`` on the spine), then route the top with it
  and judge its port leaves and the inputs' hold after extraction.
- Judge the port leaves and the trunk on routed clock nets: route the clock
  nets first, extract, balance, then route the rest.
- Keep the input registers early rather than late against the reference
  register, so that the inputs need few hold buffers.

Not run: the ECO to its end, the final stage, the views, the sign-off and
the project's checks. The figures of the README for the top remain those of
run top-10.
