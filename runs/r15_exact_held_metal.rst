============================================
R15 Engineering Change 1 on Exact Held Metal
============================================

Run 21 made engineering change 1 again on run 19's final database, with the
plan of run 20 and one change to the routing rounds: the held metal that
the router sees is now the metal that the database holds. Run 20 had routed
97 nets against the plan's 90 (R14 record, section 3). This record gives
the cause, the probes that found it, the fix and run 21's results.


1 Cause
=======

Each round routes the changed nets in a session of its own, in which every
other net is turned into special wiring so that the router cannot rip it
up. The special wires were made from each wire's path shapes with shape
type NONE. The router reads such a wire as a path between the two ends of
the shape and extends it at each end by half its width, as it does for a
regular wire's centre line, so every held wire reached 9 nm (M2, M3) to 12
nm (M4) past its real end. The patches of held nets, which are not among
the path shapes, were not held at all.

The router therefore saw a run beside a new wire where a held wire in fact
ended, and a corner between them was out of its sight. The check of the
whole design after each round, in which every net is regular, found those
corners. Run 20's first round left 28 markers, 24 of them corner spacing,
and the seven held nets that gave way were at seven of those, all on M2
beside pins.

The probes below ran the router's own check (``drt::check_drc``) over the
seven markers' boxes, on the database rewired by the plan with run 20's
first-round wires, and on a repeat of that first route from the same
inputs, which left the same patch at the first marker.

======================================================  =======================
Session                                                 Markers at the 7 boxes
======================================================  =======================
run 20's round 1 wires copied, every net regular        7 (8 markers)
the same, with the held nets made special in the        7 (8 markers)
session
the repeated route's own session, after routing         0
that route's DEF read again in a new session            0
======================================================  =======================

At the first marker, held net ``_060661_`` ends on M2 at x = 108.707 um
(its VIA23 pad), and the new net ``eco1_credit_sample_5`` has an M2 patch
from x = 108.710 um on the next track, 18 nm lower: a corner 3 nm apart in
x, inside M2's corner spacing of 20 nm. In the route's DEF the held wire is
the special path from 108.666 to 108.702 um with width 18 nm, which the
router extends to 108.711 um, past the patch's edge, so that it sees a
parallel run at the layer's spacing instead of a corner.

A trial that held the other nets as regular nets with FIXED wiring instead,
which the router also leaves in place, took 9.8 minutes and 34 GB for its
first pass alone (492 violations after it) against 2 minutes and 14 GB
with special wiring, and was stopped in its second pass.


2 Fix
=====

The change's rounds now route in ``flow/eco1_route.tcl``, a copy of the
release flow's ``eco_route.tcl`` that release 1.2's build keeps unchanged.
Each held wire is a special wire of shape type COREWIRE, which the router
reads with its ends where they are, and each held patch is a special
rectangle of its own: 140,468 patches beside 1,551,961 path shapes and vias.
The rest of the rounds is as in run 20, including the clock spacing rounds.

Routed alone from the same first-round inputs, the fixed session left no
marker at its end, and the check of the whole design over all 90 new wires'
boxes found none either, against 28 in run 20.


3 Run 21
========

``make eco1-gds`` on run 19's final database (the stage's inputs changed
only in its route script), then ``make eco1-views`` and ``make signoff
JOBS=8 SIGNOFF_FLAGS=--record``, whose release 1.2 part ran on run 19's
unchanged stages. The rounds went as below, each counted after its route.

=====  ============  =======  =============
Round  Nets routed   Markers  Clock spacing
=====  ============  =======  =============
1      90            0        69
2      18            0        16
3      8             0        6
4      4             0        1
5      1             0        0
=====  ============  =======  =============

Every marker count is 0: no held net gave way, and all 86,051 other routed
nets kept their wires call for call. Only new wires inside a clock wire's
doubled spacing were routed again, with that wire widened as a blockage.
The stage took 30.2 minutes, 29.4 of them in the rounds, on 14 threads
with no other run beside it.

The routed and extracted paths through the used spares (flow's extraction)
have at least +102.3 ps of setup at SS (the configured bit's D) and +40.7
ps of hold at FF (the xp sample's D). The flow's worst slacks over the
block are +15.7 ps setup at SS and +4.9 ps hold at FF, as in run 20, and
no pin is over a limit.

``make signoff`` ran once on both configurations. Its release 1.2 part
gave the figures of run 19 to the last digit (its rows in
``runs/signoff.csv`` are unchanged) and the project's own checks all
passed:

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

Its change part failed on one item only, the pending row of the rerouted
net goal, which sign-off reports once nothing fails under it:

::

  fail pending/nets_rerouted: nothing fails under the pending row
  chilkat_rtr_eco1:goals:nets_rerouted: remove the row
  SIGNOFF FAIL chilkat_rtr_eco1 (not signed off): 29 passed; failed:
  goals; not applicable: antenna, levels, faults, record

The project's own checks of the change's netlist passed in the same run:
no don't-use cell in its synthesis (72,494 cells) or final netlist, 1.3%
SLVT (1,124 of 85,229), the floorplan check, the spare check with the 42
used spares connected as listed (and failing, as it must, on the case that
moves one used NOR2 input), the clock report, the scan shift on all 16
chains from three starts and the four-state run of the patched RTL. The
GDS comparison with release 1.2 gives the same 13 changed layers as run 20
(M1 to M7 and V1 to V6), M1 again only by 0.023 um2.

With the row removed, the change's sign-off was run again on the same
database (``make eco1-signoff-run SIGNOFF_FLAGS=--record JOBS=8``), beside
the release run (``make eco1-release JOBS=6``):

::

  goals nets_rerouted: 90 (at most 90)
  SIGNOFF PASS chilkat_rtr_eco1: 30 passed; not applicable: antenna,
  levels, faults, record
  SIGNOFF PASS chilkat_rtr_eco1: 31 passed; not applicable: antenna,
  levels, faults                                    (release run)

The table gives sign-off's WNS of run 21 by mode and corner, outputs
included, with TNS 0 everywhere.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +15.7       +14.1
func   TT      +145.2      +12.4
func   FF      +215.0      +4.9
shift  SS      +771.1      +14.1
shift  TT      +828.5      +12.4
shift  FF      +859.4      +4.9
=====  ======  ==========  =========

Against run 20, setup at SS rose from +13.1 to +15.7 ps, and hold at SS
and TT fell from +17.8 and +13.1 ps to +14.1 and +12.4 ps, both now on a
path from ``scan_in[13]`` to a scan input; hold at FF stayed at +4.9 ps. IR drop is 1.97% (13.8
mV) on VSS and 1.86% (13.0 mV) on VDD, the workload run's power 144.3 mW,
port skew 28.1 ps at SS and the worst register clock slew 56.5 ps at TT.
The frozen check found 0 changes to ports, pins, pin order, outline,
placement, base layers and clock tree, and the goals 0 cells added,
removed, moved or resized. Equivalence, the gate-level runs (with
``configure_gate``), mutants (100% and 100%) and coverage (99.2% of lines,
94.9% of branches) passed as in run 20.


4 Open
======

The clock spacing is still measured after each route and mended by
blockages, since the router sees no non-default rule on special wiring;
run 21 took five rounds for it. The change has not been built on a second
machine.
