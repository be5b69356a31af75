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

In run 17 the first round also ended with a short that the router could
not clear in 64 passes: a held wire ran over the new buffer's pin on M2.
The route's own markers now join the check's, and at a short the held net
gives way first.


3 Run 17
========

Run 17 is the build of the fixed flow (tree repair in name order, ECO in
rounds around held wires). Its stages up to the clock tree are run 16's,
built from an empty folder in the same hour, whose inputs the fix does not
change, so make kept them. Tree repair and routing ran at commit
``86b7e86`` and the ECO and later stages at ``f71d09e``, whose scripts for
the earlier stages are the same. The first ECO attempt, at ``4784b70``,
stopped on a short that the route could not clear (section 2). Its global routing gave the same slack as runs 13 and 16
(setup +8.0 ps at SS, hold +9.8 ps at FF), and the same DEF as run 18, which
repeated tree repair beside it and global routing afterwards. The two
global-route databases differ while their DEF and guides are the same, as
with runs 13 and 14, whose databases differed in the order of their access
points. The detailed router took
seven passes (20,136, 2,384, 1,404, 33, 1, 1, 0) against run 13's six.

The extracted routed block met setup at SS by 4.6 ps and hold at FF by
1.1 ps, against 7.2 and 0.5 ps in run 13, so builds of one flow differ by a
few picoseconds once the router's object order differs, well inside the
ECO's margins of 10 and 5 ps (specification, section 9.9). The ECO changed
the same 8 cells and 17 nets as in run 13:

::

  eco: round 1, wires of 17 nets copied from the ECO route, 1 markers left by the route
  eco: round 1, 4 markers between new wires and other nets
  eco: round 2, wires of 4 nets copied from the ECO route, 0 markers left by the route
  eco: round 2, 1 markers between new wires and other nets
  eco: round 3, wires of 1 nets copied from the ECO route, 0 markers left by the route
  eco: round 3, 0 markers between new wires and other nets
  eco: 86080 of 86082 kept nets have their wires unchanged; 2 gave way at markers and were routed again

The stage took 11.8 minutes, of which 5.3 in the router (4.7, 0.5 and 0.1
minutes in its three rounds, 14 threads, 9.7 GB at most). The final stage
gave setup +15.8 ps at SS and hold +5.2 ps at FF in the flow's timing, and
swapped one clock gate's threshold for the clock slew limit, as in run 13.
``make views`` passed the in-context check at every corner, with no port
optimistic and none more than 7.9 ps pessimistic. The six models differ
from run 13's, so ``views/`` now holds run 17's. The abstract is the same
file.

Sign-off ran as ``make signoff SIGNOFF_FLAGS=--record JOBS=10`` on the
tree of commit ``2c08757``, which adds run 17's models to ``views/``, and
ended as below after 38 minutes:

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The table gives its figures beside run 13's.

============================  ======================  ======================
Figure                        Run 13                  Run 17
============================  ======================  ======================
setup WNS, func, SS/TT/FF     +15.9/+147.2/+215.2 ps  +14.0/+145.0/+215.2 ps
setup WNS, shift, SS/TT/FF    +767.4/+826.3/+858.0    +771.1/+828.5/+859.4
hold WNS, SS/TT/FF            +14.9/+10.8/+5.1 ps     +17.9/+12.7/+5.2 ps
IR drop, VSS/VDD              1.97%/1.86%             1.97%/1.86%
worst slew, SS                295.8 ps                295.8 ps
clock pin slew, TT            56.8 ps                 56.5 ps
port skew, SS                 28.0 ps                 27.9 ps
router, DRC, LVS              0, 0, 0                 0, 0, 0
DRC stock markers             18,177 in 15 rules      18,031 in 15 rules
standard cells, SLVT          85,229, 1.3%            85,229, 1.3%
utilisation after routing     58.7%                   58.7%
power, workload run           144.4 mW                144.4 mW
============================  ======================  ======================

The worst setup path at SS is again the core reset gate, from
``u_core_reset.stage[1]`` to ``link_xn_rx_credit[2]`` (+14.0 ps).


4 Not Done
==========

* Run 18 then built detailed routing, the ECO, the final stage and the
  views from its own global routing. Its ``5_2_route.odb``, netlist and
  SPEF, ``5_3_eco.odb``, ``6_final.odb``, DEF, netlist, SPEF and GDS, its
  list of moved wires and every hand-off view equal run 17's bit for bit.
  No second machine was used.
* Run 16 gave no routed database, so the spread between builds is measured
  at the routed block between runs 13 and 17 only: 2.6 ps of setup and
  0.6 ps of hold before the ECO.
* The non-default spacing of held clock wires is not kept against new
  wires in the second session, and this was not measured.
* The DRC, timing and clock checks of sign-off were not run on the
  three-round trial of run 15. Run 17 passed all of them.
