=========================
R11 Spare Cell Placement
=========================

The spare stage (``2_4_spares.odb``) was tried on run 12's scan database,
with run 12's synthesis, floorplan, grid and scan swap copied into a build
folder of its own. The flow then ran global and detailed placement and the
clock tree on 4 threads, with the scripts of the commit that adds the stage.

1 Result
========

The stage placed all 80 groups on legal sites, 65 of them over the control
units, in 47 s, most of it in the coarse placement that finds the units:

::

  spares: 80 groups (65 over control units), 0 lattice points without room
  spares: 1120 cells, 131.8 um2, 0.48% of the core

The placed database passed ``check_placement`` in detailed placement, and
the project's checks on it passed: ``ci_checks.tcl``, ``check_floorplan.tcl``
(55.7% utilization, 16 chains of unchanged length, 160 spare flops off them),
``check_spares.tcl``, the don't-use check of ``1_synth.v`` and ``3_place.v``
and the SLVT share (377 of 78,812, 0.5%). The chain tracer found 15,367 scan
flops, all on chains, and passed over the spare flops, and the shift
simulation of ``3_place.v`` passed from three random starts (``SCAN SHIFT
PASS 16 chains, 2054 bits shifted into each``). The simulation's own model
of ``DFFHQNx1`` matched the kit's over 4,000 cycles, and a copy with QN
not inverted failed that comparison. Sign-off's early run on
``3_1_global.odb`` ended in ``SIGNOFF PARTIAL`` with lock not applicable and
placement, exceptions, constrained and sdc passed. ``check_spares.tcl`` also
passed on the tree database, where the 160 spare flops are sinks of the
register tree.

The figures are compared with run 12's placement in the next table, with
setup against ideal clocks at SS.

=================================  ================  ================
Item                               Run 12            Trial
=================================  ================  ================
standard cells after placement     77,583            78,812
of which spares                    0                 1,120
cell area, placed                  15,300 um2 (55%)  15,442 um2 (56%)
setup WNS before repair            -139.5 ps         -127.1 ps
endpoints repaired                 1,778             1,239
setup WNS after placement          +2.1 ps           -0.2 ps
hold WNS, ideal clocks             +19.2 ps          +19.2 ps
register tree sinks and buffers    3,095 and 161     3,255 and 164
=================================  ================  ================

Setup repair reached +0.06 ps, and the last legalisation and mirroring left
one path 0.2 ps short:

::

  Startpoint: u_link_power.g_link[1].u_fsm.usable$_SDFF_PN0_
  Endpoint:   u_injection.owed[7]$_SDFFE_PN1P_
  slack       -0.2 (VIOLATED)

The picture shows the placed trial, with the spare groups in black.

.. image:: images/spares_place.png

2 Faults Found
==============

The first placement failed ``check_placement`` with 800 padding errors on
the spares, which stood one site apart. The padding check compares padded
boxes, so cells need two free sites between them, and the stage now leaves
two. ``global_connect`` also passes over dont_touch instances, which left
the spares' supply pins open. The stage now joins the supplies before it sets
the flag, and ``check_spares.tcl`` checks them.

3 Not Checked
=============

The trial stopped after the clock tree. Routing, the ECO, filler, LVS,
sign-off's gatesim, equivalence, rtl, structure, timing and electrical checks,
and the scan shift simulation of the final netlist wait for a whole run with
the spares. The equivalence checks in particular see 160 registers that
synthesis did not make, with constant data and open outputs.
