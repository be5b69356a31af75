==================================================
R14 Release 1.2 Rebuilt and Engineering Change 1
==================================================

Run 19 rebuilt release 1.2 from a clean checkout, in a build folder that
was empty at the start of the session (the earlier sessions' folder was not
on the machine). Run 20 made engineering change 1 on run 19's final
database with spare cells. This record gives the rebuild's comparison with
release 1.2, the trials that shaped the patch, the four tries of the
metal-only stage and the results.


1 Run 19 Against Release 1.2
============================

Run 19 ran ``make views`` and then ``make signoff-run signoff-scripts``
(``-j 6``) on the release 1.2 flow, at the pinned thread counts (8, and 14
for detailed routing and the ECO). Its detailed router ended at 0
violations after its repair passes, and its ECO changed 8 cells and 17 nets
and kept 86,080 of 86,082 other nets, as run 17's did. All 14 hand-off
views equal release 1.2's published SHA-256 checksums:

::

  chilkat_rtr.gds: OK
  chilkat_rtr.lef: OK
  chilkat_rtr.v: OK
  chilkat_rtr.spef: OK
  ...
  chilkat_rtr_fast_early.lib: OK

Release 1.2's notes list checksums of the views only, so the stage
databases of run 19 cannot be compared with run 17's. Run 19's stage
checksums are kept in ``build/chilkat_rtr/reports/stage_hashes.txt``
(``make stage-hashes``) for the next build. Whether the machine is another
one than run 17's is inferred from the missing build folder and not
recorded otherwise.

Sign-off on run 19's database ended as below, its record check holding
every figure to run 17's row in ``runs/signoff.csv``, and the project's own
checks passed (no don't-use cell in the seven netlists, SLVT 1.3%,
floorplan and spare checks, clock report, scan shift on all 16 chains, the
four-state run).

::

  SIGNOFF PASS chilkat_rtr: 30 passed; not applicable: frozen, antenna,
  levels, faults

The stage times of run 19 are in the run table.


2 Shape of the Patch
====================

The first RTL patch gated the input units' ``phy_up`` with the new bit. Its
spare-cell form moved the credit logic's pins of each link state machine
sample onto a NOR2 and an inverter of a spare group beside the logic. A
placement estimate on run 19's clock tree database (``estimate_parasitics
-placement``, SS) showed why it cannot work:

::

  spare_10_flop_0/QN (DFFHQNx1)   220.9   657.4   slew 308.6
  spare_9_buf_0/Y (BUFx2)         165.4   822.8
  spare_77_nor_1/Y (NOR2x1)       329.8  1152.7
  spare_77_inv_0/Y (INVx1)        180.0  1332.7
  ...                                    1853.7   owed[5] of the yn input
  slack (VIOLATED)                       -554.6

The sample reaches the owed counts through about ten levels of logic, so a
gate must arrive early, and the x1 spares driving long wires cannot manage
it. The RTL patch was changed so that each input unit reads a sample of
its own, ``credit_sample <= phy_active & configured``, which starts a fresh
cycle at a spare flop. The estimates of its placements are below.

===========================================  ==============  ==============
Place of the sample flop                     Worst setup     Path
===========================================  ==============  ==============
beside the credit logic                      -7.9 ps         ``phy_yn_active`` to the flop
midway to the link state machine's sample    -2.8 ps         flop QN to owed[11] (yp)
midway, with a BUFx2 for the inverted loads  +43.4 ps        configured bit's D
===========================================  ==============  ==============

Sign-off's ``equiv`` then failed on that netlist with 174 registers whose
next state differed. It pairs registers by name first, and the patched
RTL's synthesis gave the new sample the name ``g_input[i].u_input.phy_up``
that the link state machine's sample carries in the release 1.2 netlist.
The input unit's port was renamed ``credit_up`` in the patch, after which
``equiv`` paired the spare flops by function and passed (6 of 6 items) on
the rewired clock tree database.


3 The Stage's Tries
===================

Each try ran ``make eco1`` on run 19's final database with the plan above.

===  =============================================  ==================================================
Try  Stopped at                                     Change that followed
===  =============================================  ==================================================
1    round 1: ``marker_move: every net at marker    a marker at two nets' pins gets no blockage, and
     {{Corner Spacing} M2 ... {_060661_             both nets are routed again together
     eco1_credit_sample_5}} has pin metal near a
     blockage``
2    round 3: ``Short on M2 ... has fewer than two  (the same change, which replaced letting the new
     nets``, a blockage at net17493's own pin       net give way beside its pin)
3    separate clock spacing round: ``5 markers      markers and clock spacing handled in the same
     after the clock spacing round 1``              rounds, the clock wire widened by the rule's
                                                    spacing less the layer's
4    ran through; sign-off then failed electrical   a BUFx2 of the next group drives the true loads of
     on 9 pins of the yn sample's true net (351 ps  every sample with more than four (inputs 0, 1, 3,
     of slew against 320 ps, ``spare_29_inv_1``     4 and 5), and the change's final stage fails on
     driving eight loads) and the goal of 80 nets   any pin over a limit; 42 spares, 90 nets
     (87 rerouted)
5    ran through                                    none
===  =============================================  ==================================================

Try 4 was run 20's first build and try 5 its second, from which every
figure below is taken. Try 5 took the rounds below, each counted after its
route. A marker is a router violation between a new
wire and another net, found by ``drt::check_drc`` over each new wire's box,
and clock spacing counts new wire boxes closer to a clock wire than its
non-default rule's spacing (double the layer's).

=====  ============  =======  =============
Round  Nets routed   Markers  Clock spacing
=====  ============  =======  =============
1      90            28       76
2      38            3        42
3      13            1        13
4      4             0        7
5      4             0        0
=====  ============  =======  =============

The first round found 76 new wire boxes at the default spacing from a
clock wire (18 nm on M3 and 24 nm on M4 against 36 and 48), which release
1.2's ECO never measured. None is left. Seven held nets gave way at
markers (``_000317_``, ``_009033_``, ``_045157_``, ``_053690_``,
``_060661_``, ``net15949``, ``net15580``), and 86,049 of the 86,056 other
routed nets kept their wires call for call in try 5 (86,044 of 86,051, the
same seven held nets as in try 4). The stage took 32.5 minutes, 31.7 of
them in the rounds, on 14 threads beside other runs.


4 Results
=========

The routed and extracted paths through the used spares (flow's extraction,
``reports/eco1_routed_*.txt``) have at least +103.4 ps of setup at SS
(the configured bit's D) and +40.6 ps of hold at FF (the xp sample's D).
The owed paths of the yn input gained 20 ps from the BUFx2 (+179.3 against
+159.1 ps at ``owed[5]``). The flow's worst slacks over the whole block are
+15.7 ps setup at SS and +4.9 ps hold at FF, against +15.8 and +5.2 ps on
run 19, and no pin is over a limit.

The GDS of release 1.2 and 1.3 were compared layer by layer
(``make eco1-masks``). Every base layer and V0 is unchanged, and 13 layers
changed: M1 to M7 and V1 to V6. M1 changed by 0.023 um2 of the router's pin
access patches, so no metal layer is held, and the configuration's frozen
table lists no layers.

Sign-off of run 20 (``make eco1-signoff-run SIGNOFF_FLAGS=--record
JOBS=8``, 45 minutes beside the release run) ended as below. Every check
passed but the goals, where the count of rerouted nets stands in the pending
list. The frozen check found 0 changes of ports, pins, pin order, outline,
placement, base layers and clock tree, and 0 cells added, removed, moved or
resized.

::

  fail nets_rerouted: 97 (at most 90)
  SIGNOFF OPEN chilkat_rtr_eco1 (not signed off): 29 passed; open: goals;
  not applicable: antenna, levels, faults, record

The release run beside it (``make eco1-release JOBS=5``) failed on the same
goal, which a release may not leave open. Its record check passed against
the figures that the whole run had written.

::

  SIGNOFF FAIL chilkat_rtr_eco1 (not signed off): 30 passed; failed: goals;
  not applicable: antenna, levels, faults

The table compares run 20 with run 19 (sign-off's figures).

=============================  ======================  ======================
Item                           Run 19 (release 1.2)    Run 20 (release 1.3)
=============================  ======================  ======================
setup WNS, func, SS            +14.0 ps                +13.1 ps
hold WNS, FF                   +5.2 ps                 +4.9 ps
IR drop, VSS and VDD           1.97% and 1.86%         1.97% and 1.86%
power, workload run            144.4 mW                144.3 mW
port skew, SS                  27.9 ps                 28.1 ps
register clock slew, TT        56.5 ps                 56.5 ps
=============================  ======================  ======================

The project's own checks passed on the change's final netlist: no
don't-use cell in its synthesis and final netlist, 1.3% SLVT, the
floorplan check, the spare check with 42 used spares connected as listed
(and failing on the case that moves one used NOR2 input off its net), the
clock report, the scan shift on all 16 chains from three starts and the
four-state run of the patched RTL.

Not done: the rerouted-net goal, which needs the held-wire route to space
new wires against held pin metal, and a second machine for the change.
Run 21 found the cause and met the goal (R15 record).
