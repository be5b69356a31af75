==========================================
R12 Repeatable Build and Release 1.1
==========================================

A second clean build of release 1.0 (commit ``b906377``) on another machine
of the same kind failed sign-off's rebuilt check, with setup at SS 8.4 ps
worse than run 12 and 83,724 placed cells against 83,715. This record finds
the stage where builds part, fixes the flow so that a build repeats, and
gives runs 13 and 14, two clean builds of the release 1.1 commit.


1 Where Builds Part
===================

Each stage was run again on this machine from run 12's own input database,
with the flow of run 12, and its output compared by checksum with run 12's.
Synthesis and the stages to detailed placement were also rebuilt from a
clean checkout of release 1.0. The table gives the result.

==============================  ==========================  ==================
Stage                           Input                       Output against
                                                            run 12
==============================  ==========================  ==================
synthesis                       checkout                    equal
floorplan, grid, scan swap      checkout                    equal
global placement                checkout                    equal
detailed placement              run 12's ``3_1_global``     differs
clock tree                      run 12's ``3_place``        equal
filler, extraction, swap        run 12's ``5_3_eco``        equal but for the
                                                            SPEF's date
views                           run 12's ``6_final``        equal
==============================  ==========================  ==================

Detailed placement gave the same netlist (``3_place.v``) but another
database. Its DEF differed in one cell's orientation, and the placer's
mirroring pass reported one more cell:

::

  run 12      [INFO DPL-0020] Mirrored 26507 instances
  rebuild     [INFO DPL-0020] Mirrored 26508 instances

``optimize_mirroring`` keeps its net boxes in a hash map keyed by the nets'
addresses, fills its candidate list from that map and sorts it by wire
length, with many ties. The order of tied candidates then follows the
memory layout of the session, and each mirror changes the boxes that later
candidates are judged by. The rebuild and two more runs on this machine
from the same global placement mirrored 26,508 cells each and gave the same
database, so the layout repeats within one environment and not across
them. Without the pass, two runs gave the same database. The pass saved
1.0% of wire length at placement and 1.2% after the tree, and it was
removed from both stages.

Run 12's tree repair was not rerun, since it ends with the same mirroring
pass. Two runs of the new flow's tree and tree
repair from one placement gave the same ``4_cts.odb``. The final stage also
wrote its time into the SPEF header, and the GDS carries time stamps in its
library and structure records. The SPEF is now written with a fixed date, and
``flow/gds_dates.py`` clears the stream's stamps as KLayout does with its own
stamps turned off.


2 ECO That Patches
==================

Patching only the changed nets into the routed block stopped the ECO router
with DRT-1231 three times, on scan inputs of untouched flops at x = 128.25
um. The first route leaves some wires that end on a pin's metal exactly on a
gcell line (a multiple of 570 nm), away from the pin's access point. Run 12's
routed block has 53 such wire ends, all on M2, and all three pins named in
run 12's DRT-1231 messages are among them:

::

  link_zp_tx_data[93]$_DFFE_PP_/SI  (SDFHx1, x 128.25 um, MX)
  pin shape  M2 128717 157554 128840 157572
  access     x 128745 on M2
  wire       M2 128820 -> 128889, VIA23 at 128889   (128820 = 226 x 570)

The router's workers have their box edges on gcell lines. A later route
whose worker box starts at that line takes the pin in because the wire end
touches its metal, finds the only access point outside the box and stops.
The 53 ends fall on lines whose number modulo 7 is 2 or 5, the worker edges
of the first route's second and third passes, and the ECO's passes with the
same offsets stop on them. Ends off a line (4,408 of them) never stopped a
route. The pin-access figures of the patch run equal the first route's
(17,008 access points, 0 pins without one), so the settings are not the
cause.

The ECO stage now unroutes the changed nets and every net with such a wire
end on its own pin, and keeps every other wire. It records the shapes of the
kept nets before the route and lists those that changed. On run 12's routed
block, at 6 threads beside other runs, it changed 13 cells and 25 nets,
rerouted 80 nets for 135 wire ends on a gcell line, and kept 85,440 routed
nets:

::

  [INFO DRT-0199]   Number of violations = 1051.   (pass 0, 32.3 min)
  [INFO DRT-0199]   Number of violations = 569.    (pass 1, 28.7 min)
  [INFO DRT-0199]   Number of violations = 566.    (pass 2,  8.8 min)
  [INFO DRT-0199]   Number of violations = 0.      (pass 3,  8.1 min)
  eco: 85127 of 85440 kept nets have their wires unchanged

No pass stopped with DRT-1231. The 313 nets whose wires changed (169 clock
and 144 signal nets) were ripped up by the router's third pass to clear
spacing markers between kept clock wires and the M1 and M2 rails, which
appear when the routed block is read back. Their cause is not found, so a
metal-only change would still move them.


3 Timing Models
===============

Run 12's models were written by ``write_timing_model`` from an SDC without
driving cells, and compared with the block by turning each group's worst
block slack into an arc. Timed in a parent under the chip's constraints,
every one of their port figures was optimistic, by up to 234.5 ps on the
early network outputs at SS, and the new check failed them on 12,007 port
figures (exit 2). The causes, found one port at a time, were the derates
that ``write_timing_model`` sets aside, one clock-to-output delay per
output, the block's own port wire counted into the output pin's capacitance,
the clock port's driving cell and the missing input slews (Chilkat-RTR
Integration Notes, section 7.3). The old comparison also set the worst
block figure of a group against the worst model figure at another port.

``flow/views.tcl`` now times every port against the clock edge at its clock
pin with the block's own derates, and ``scripts/views/model_arcs.py`` moves
each arc of the raw model to that figure. Each corner gets a late model for
setup and an early model for hold. ``make views-context`` times a parent
with the models and with the final netlist and SPEF at SS, TT and FF, and
fails on any port more than 2 ps optimistic or 10 ps pessimistic.

On run 12's database the first new models still left the hold of 60 inputs
with long port wires up to 7.7 ps optimistic at SS. The chip's BUFx4 is
timed into the model pin's lumped capacitance (15.8 fF at
``link_zp_tx_credit[3]``), which is later than into the extracted wire. A
pin capacitance of the gates alone went the other way, up to 15.8 ps
pessimistic at 29 ports. Every input hold arc now carries 8 ps instead, and
all ports lie inside the tolerance.


4 Spare Cells
=============

Run 13 is the first whole run with the spare stage (R11 record). The stage
placed 80 groups of 14 cells, 1,120 cells in all and 131.8 um2 of cell area
(0.48% of the core), before global placement, and every later stage kept
them. The 160 spare flops are leaves of the register tree. Sign-off's
structure, equiv, rtl and gatesim checks were run on run 13's tree database
(``4_cts.odb``) before routing, to see whether the spare registers, with
constant data and open outputs, would fail them. All four passed (structure
7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24).


5 ECO of Run 13
===============

The extracted routed block of run 13 met setup by 7.2 ps at SS and hold by
0.5 ps at FF, both inside the stage's new margins of 10 and 5 ps (section
6), so the ECO repaired it:

::

  eco: worst setup slack 7.2 ps, worst hold slack 0.5 ps, 0 slew and capacitance violations
  eco: 8 cells and 17 nets changed; 82 nets rerouted for 139 wire ends on a gcell line; 86000 routed nets kept
  [INFO DRT-0199]   Number of violations = 1142.
  [INFO DRT-0199]   Number of violations = 620.
  [INFO DRT-0199]   Number of violations = 587.
  [INFO DRT-0199]   Number of violations = 0.
  eco: 85652 of 86000 kept nets have their wires unchanged

Repair added four buffers for slew and three hold buffers, and resized one
cell. The router took 25.7 minutes on 14 threads and the whole stage 31
minutes, against 80.7 minutes for run 12's whole reroute. No pass stopped
with DRT-1231. As on run 12's block, the router ripped up 348 kept nets
(165 of them clock nets) to clear markers that appear when the routed
block is read back. The router's peak memory was 37.1 GB, against 32.0 GB
in detailed routing.


6 ECO Margins
=============

The ECO ran only on a negative slack until now. The flow's own extraction
read setup better than sign-off by 4.2 ps in run 12 (17.9 against 13.7 ps)
and by 8.0 ps in the second build of release 1.0 (13.3 against 5.3 ps),
and hold better by 2.9 and 1.7 ps. Sign-off's setup differed by 8.4 ps
between those two builds of one commit. The stage now repairs whenever the
extracted block is within 10 ps of setup or 5 ps of hold, and repair aims
at those margins.


7 Sign-Off of Run 13
====================

Run 13 was built from an empty build folder with ``make gds`` and ``make
views``, and the sign-off command ran on it with ``make signoff-run
signoff-scripts SIGNOFF_FLAGS=--record JOBS=10``, the two parts of ``make
signoff`` after the views. It failed on one check:

::

  SIGNOFF FAIL chilkat_rtr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
  fail slew/func/TT: 60.958 ps (at most 60), g_input[2].u_input.g_vc[1].u_queue.entry[21][4]$_DFFE_PP_/CLK; 5 of 15531 pins over

The five pins are the six-flop group behind one RVT clock gate
(``ICGx1_ASAP7_75t_R``), which drives them without a tree buffer. The flow
judged slew at SS and FF only, and sign-off's clock slew limit applies at
TT. The final stage now runs a session at TT that swaps the driver of any
register clock pin over 58 ps to the next threshold on the approved list
(``flow/clock_slew_swap.tcl``). On run 13's ECO database it swapped that one
gate to LVT and left no pin over 58 ps, and the final stage, GDS, views and
sign-off were run again. The rerun of the final stage gave the first final
database bit for bit before the new swap.

The second sign-off run, on the final database with the swap, ended as
below, in 35 minutes on 10 cores beside the release run:

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run (``--release``, ``-j 5``), started beside it on the same
database, ended in ``SIGNOFF PASS chilkat_rtr: 30 passed; not applicable:
frozen, antenna, levels, faults`` after 48 minutes. The project's own
checks passed on the final netlist: no don't-use cell in the seven
netlists, 1.3% SLVT, the floorplan and spare checks, the scan shift
simulation of all 16 chains from three starts with the LVT clock gate's
model, and the four-state run. The worst register clock pin then had 56.8
ps at TT. Every other check of
the first sign-off run had passed, with the figures below, and the second
run gave the same figures but for hold at SS and TT (+14.9 and +10.8 ps),
setup at TT (+147.2 ps) and the output setup through the reset gate
(+18.0 ps at SS).

=============================  =======================================
Figure                         First sign-off run of run 13
=============================  =======================================
setup WNS, ``func``            +15.9 ps SS, +144.4 ps TT, +215.2 ps FF
hold WNS, ``func``             +13.9 ps SS, +13.4 ps TT, +5.1 ps FF
setup WNS, ``shift``           +767.4 ps SS, +826.3 ps TT, +858.0 ps FF
hold WNS, ``shift``            as ``func``
IR drop                        1.97% VSS, 1.86% VDD (clkmacro_61917)
DRC, LVS, router check         0 violations, 0 shorts, 0 of 86,103
                               nets open, 0 router violations
worst slew, SS                 295.8 ps at ``port_scan_out_14``
port skew at SS                28.0 ps (at most 47.05)
placed standard cells          85,229
=============================  =======================================


8 Two Builds of Release 1.1
===========================

Runs 13 and 14 are two clean builds of the same commit on this machine,
each into an empty build folder, started together (run 14 at lower
priority). Run 14 was stopped when it reached detailed routing, because two
detailed routes at 32 GB each do not fit the machine's 47 GB beside each
other. ``make stage-hashes`` lists the checksums of every stage's output.

==============================  ==========================================
Stage output                    Run 14 against run 13
==============================  ==========================================
``1_synth.v``                   equal
``2_1_floorplan.odb`` to        equal (floorplan, grid, scan swap, spares,
``4_cts.odb``                   global and detailed placement, tree and
                                tree repair)
``5_1_grt.guide``               equal
``5_1_grt.odb``                 90 bytes differ; its DEF and every
                                instance pin's access points are equal
``5_2_route.odb``, ``.v``,      equal
``5_2_route.spef``
``5_3_eco.odb``                 equal, with the same change and moved-wire
                                lists
``6_final.odb``, ``.def``,      equal
``.v``, ``.spef``, ``.gds``
==============================  ==========================================

The global-route database differs only in the order of the access points
that ``pin_access`` writes on eight threads: the differing bytes are object
numbers, and a dump of the preferred access point of each of the 299,051
instance pins, by place and layer, is the same in both. Run 14's detailed
routing was run afterwards on its own global-route database, alone on the
machine at 14 threads, and gave run 13's routed database, netlist and
extracted SPEF bit for bit, after the same six passes (19,962, 2,444, 1,274,
37, 5 and 0 violations). Its ECO then gave run 13's ECO database bit for
bit, with the same 8 changed cells, 17 changed nets, 82 rerouted nets and
348 moved wires, and its final stage gave run 13's final database, DEF,
netlist, SPEF and GDS bit for bit. Run 14's views were not built. Views
written twice from one final database were equal (section 1).


9 Core Reset Gate
=================

Run 12's worst setup endpoint at SS was the output ``link_yn_rx_credit[0]``,
reached from the core reset's last synchroniser stage through the gate that
holds credits and valid low while the core is in reset. ``make
reset-gate-report`` traces that stage on the final database. In run 13 it
reaches 34 output ports (counted forward from the stage and backward from
every output's startpoints alike) and one register pin, through the tree
below, in the flow's own extraction at SS.

=====  ========  =====  ================================================
Level  Drivers   Loads  Cells
=====  ========  =====  ================================================
0      1         1      DFFASRHQNx1 (the stage)
1      1         2      INVx1
2      2         3      BUFx2, NOR2x1 (the reset gate)
3      2         4      BUFx2, BUFx6f
4      4         14     NOR2x1, INVx1, two BUFx6f
5      11        22     six NOR2x1, three BUFx2, BUFx3, BUFx6f
6      22        25     14 NOR2x1, six BUFx2, two BUFx6f
7      25        11     14 BUFx2, 10 NOR2x1, BUFx6f
8      11        0      ten BUFx2 and a BUFx3 at the ports
=====  ========  =====  ================================================

The worst path through it ends at ``link_xn_rx_credit[2]`` with 15.0 ps of
slack in the flow's extraction. The path stays timed as a single-cycle path.
A faster speed grade would need the gated outputs to take the reset from a
register near each port group instead of one stage for the whole block, an
RTL change that this release does not make.


10 Not Done
===========

* Run 14's views were not built. Its stages through the final database and
  GDS were compared with run 13's and are equal. The final stage and the views were
  repeated on the same input (sections 1 and 7). A build on a second
  machine was not made.
* The global-route database is not byte-identical between builds, because
  ``pin_access`` writes its access points in thread order. Its content
  compared equal (section 8).
* The ECO keeps every untouched wire but for 313 nets on run 12's block and
  348 on run 13's, which the router rips up to clear markers between kept
  clock wires and the rails that appear when the routed block is read back.
  Their cause was not found, so a metal-only change would still move them.
* The ECO's router passes 0 to 2 work over the whole die, so a patch of a
  few nets costs about 25 minutes on 14 threads and 37 GB of memory.
* The placed cell count, 85,229 with 1,120 spares, is above the plan's
  80,000 and stays in the pending list.

