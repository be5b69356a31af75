==============================================
R13 Tree Repair Order and an ECO Around Held Wires
==============================================

Runs 13 and 14, two clean builds of release 1.1, gave the same databases
through the final stage. A third clean build of the same flow (run 16)
parted from them at tree repair, and release 1.1's ECO still let the router
move 348 nets that it had not changed. This record finds the cause of the
first, fixes it, and replaces the ECO's route with one that holds every
other wire.


1 Where the Third Build Parts
=============================

Run 16 was built from an empty folder with the flow of commit ``b67d435``,
whose stages equal release 1.1's. The table compares the checksums of its
stage outputs with runs 13 and 14.

==============================  ==================  ==================
Stage output                    Run 16 against 13   Run 14 against 13
==============================  ==================  ==================
``1_synth.v`` to ``4_1_tree``   equal               equal
``4_cts.odb``, ``4_cts.v``      differ              equal
``5_1_grt.guide``               equal               equal
``5_1_grt.odb``                 differs             differs (access
                                                    point order)
==============================  ==================  ==================

The tree repair logs hold the same lines in another order. Run 16 built the
six round-one macro clock taps in another sequence, so the tap nets were
created, and written to the netlist, in another order:

::

  run 13   clock_tree: round 1 g_input\[5\].u_input.u_buffer_low.u_macro  303.4 ps (line 28)
  run 16   clock_tree: round 1 g_input\[5\].u_input.u_buffer_low.u_macro  303.4 ps (line 21)

Every slack after tree repair and after global routing was the same in the
two runs (setup at SS -4.2 ps after the tree, +8.0 ps after global routing,
hold at FF +9.4 and +9.8 ps), but the object order reaches the detailed
router, whose first pass left 20,033 violations in run 16 against 19,962 in
runs 13 and 14.

``clock_repair.tcl`` took the macros from ``lsort -unique`` on a list of
instance handles. A handle's text holds the object's address, and the
machine randomises the address space of each process
(``randomize_va_space`` is 2), so the order can change from one session to
the next. Runs 13 and 14 happened to agree. The macros are now taken in
name order. Two sessions of the fixed tree repair (runs 17 and 18, started
together from run 16's ``4_1_tree.odb``) gave the same ``4_cts.odb``. No
other script of the flow sorts object handles.

Run 16 was stopped in detailed routing, first by the machine's memory limit
when an ECO trial ran beside it and then by hand, so it gave no routed
database.


2 ECO Around Held Wires
=======================

Release 1.1's ECO unrouted the changed nets and let the detailed router
work on the whole block. On run 13's routed block the router ripped up 348
nets near markers that appeared on reading the block back, 165 of them
clock nets. The router has no setting that leaves a routed net alone.

The ECO now routes the changed nets in a second session built from the DEF
of the repaired block, in which every other net is made special and its
wire replaced by special shapes of the same geometry (specification,
section 9.10). The router then treats them as fixed metal. The new wires
are copied back through the wire encoder and checked to decode to the same
sequence as the routed ones. The old workaround for DRT-1231, which
rerouted nets with wire ends on gcell lines, is no longer needed, since
held nets are never routed.

The first trial on run 13's routed database (run 15) kept all 86,082 other
routed nets unchanged and routed the 17 changed nets without a marker in
2.1 minutes. Its final stage, GDS and LVS were clean and setup and hold
met, but sign-off's router check failed on four corner spacing markers,
each between a new wire and a held one:

::

  FAIL  routing      4 of 7 items passed
        fail rules/Corner_Spacing/M2: 1 ... _001345_ and net23468 at 83.472 152.487 um
        fail rules/Corner_Spacing/M3: 2 ... _018599_ and net23466 at 80.271 63.785 um,
                                            net14856 and net23468 at 108.459 149.946 um
        fail rules/Corner_Spacing/M4: 1 ... _053198_ and g_output[0].u_output.crossbar_data[124] ...

The route in the second session had reported none of them, nor did a
second route in which both nets of each pair were routable. In the first
case the new net's via sits on its own pin and the held net's via 15 nm
away diagonally. The router's own check (``check_drc``) finds all four once
every net is normal again, but it keeps the design that it first read, so
it must run in a session of its own after each round.

The stage therefore routes in rounds. After each round the check runs over
the box of every new wire, and each marker between a new wire and another
net is cleared in the next round: one net of the pair is routed again from
nothing, with a blockage over the marker widened by the layer's spacing.
The new net gives way where its metal at the marker is off its pins, else
the other net. A net with pin metal near any blockage never gives way. On
run 13's database the second round moved two held nets and two new ones
and left one new marker, which the third round cleared:

::

  eco: round 1, 4 markers between new wires and other nets
  eco: round 2, 1 markers between new wires and other nets
  eco: round 3, 0 markers between new wires and other nets
  eco: 86080 of 86082 kept nets have their wires unchanged, 2 of them routed again ...

On the final database of this three-round trial, sign-off's router check
and LVS pass (``signoff run --only routing,lvs``). Its DRC, timing and clock
checks were run on the first trial only, where they passed with setup met
by 14.8 ps at SS and hold by 5.5 ps at FF. The flow's own timing after the
final stage gave +15.9 ps of setup at SS and +5.5 ps of hold at FF in both
trials.

The table compares the ECO of release 1.1 with the new one on the same
repaired block (8 cells and 17 nets changed).

==============================  =====================  =====================
Figure                          Release 1.1 (run 13)   Held wires (run 15)
==============================  =====================  =====================
nets routed                     17 changed, 82 with    17 changed, 2 held
                                wire ends on gcell     nets that gave way
                                lines
kept nets unchanged             85,652 of 86,000       86,080 of 86,082
router time                     25.7 min, 14 threads   3.8 min in 3 rounds,
                                                       7 threads
stage time                      31.0 min               12.2 min
peak memory                     37.1 GB                9.7 GB main session,
                                                       7.3 GB router
==============================  =====================  =====================

Run 15's times were taken on a machine shared with run 17's global
routing.
