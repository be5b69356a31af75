=================================
Chilkat-RTR Release 1.3
=================================

``chilkat_rtr`` 1.3 is release 1.2's block with engineering change 1, made
in the metal layers on 42 spare cells. After a core reset the router keeps
every port closed until firmware writes CTRL, so that no packet is routed
before NODE and Z_MASK hold the router's own values. Every figure of the
change is from run 20, made on run 19's clean rebuild of release 1.2, and
is labelled with it. Its sign-off ended open on one goal, the count of rerouted nets, so release
1.3 is not signed off (section 3).


1 Changes from Release 1.2
==========================

The table lists the changes and where each is described.

=================================  =================================================  ===========================
Change                             Effect                                             Described in
=================================  =================================================  ===========================
configuration gate                 a ``configured`` bit, cleared by the core reset    Chilkat-RTR Specification,
                                   and set by the CTRL write, holds every network     section 11; interface
                                   input's credits and ``local_router_ready``         specification, sections
                                                                                      3.2, 4.4, 5.3, 7.1, 7.3
metal-only change                  42 spares rewired on release 1.2's final           ``eco/eco1/plan.rst``,
                                   database, no cell added, removed, moved or         R14 record
                                   resized, 90 changed nets routed around held wires
clock spacing of new wires         new wires held to the clock nets' doubled          R14 record, section 3
                                   spacing, which release 1.2 left unmeasured
errata                             a link lost for good, and packets lost at a        Chilkat-RTR Specification,
                                   link fall, stated and checked by the testbench     section 12
=================================  =================================================  ===========================


2 What Firmware Sees
====================

The register map is unchanged. After a core reset, every network input
returns no credit and ``local_router_ready`` stays low, while the links wake
and reach ACTIVE as before. Firmware waits for STATUS.core_in_reset to read
0, writes NODE, Z_MASK, the table and the timers as it needs, and writes
CTRL last. At the ``clk_core`` edge E at which that write takes effect,
``local_router_ready`` rises after E+1 and the first credit pulses of
every port follow after E+2, before the APB write completes (36
``clk_core`` cycles before it in the testbench). A CTRL write that ends in
PSLVERR during core_in_reset has not been done and must be repeated. An APB
reset alone leaves the bit as it is. A system whose firmware already
writes CTRL last needs no change, and pod power-up runs as before.


3 Run 20
========

The change is ``make eco1`` and ``make eco1-gds`` on run 19's final
database, with the plan of ``eco/eco1/patch.tcl``, and ``make eco1-views``.
It used 7 flops, 1 NAND2, 1 AOI22, 7 NOR2, 12 inverters and 14 BUFx2 of
the spare groups, and moved 58 pins. The routing rounds ended with no
router marker and no new wire inside a clock wire's doubled spacing, and
86,044 of the 86,051 other routed nets kept their wires call for call. The
stage took 32.5 minutes on 14 threads.

Sign-off's figures are given below, with its extraction, 5% derates (10%
on the macros) and 28 ps and 8 ps of uncertainty.

=============================  ==================================  ================================
Item                           Target                              Run 20
=============================  ==================================  ================================
clock                          941 ps at SS, 0.63 V, 100 C         WNS +13.1 ps at SS, +144.5 ps
                                                                   at TT and +216.4 ps at FF,
                                                                   outputs included, TNS 0
hold                           8 ps uncertainty                    +17.8 ps at SS, +13.1 ps at TT,
                                                                   +4.9 ps at FF, both modes
paths through the used spares  met                                 at least +103.4 ps setup at SS
                                                                   and +40.6 ps hold at FF (flow)
slew, capacitance, fanout      Liberty's limits, slew 320 ps       no pin over
static IR drop                 at most 3% per rail                 1.97% on VSS, 1.86% on VDD
power, workload run            no target                           144.3 mW (estimate)
routing, DRC and LVS           no violation                        pass
frozen cells and layers        ports to clock tree kept            0 changes, 0 cells added,
                                                                   removed, moved or resized
nets rerouted                  the plan's 90                       97, open
equivalence                    with the patched RTL's synthesis    pass
testbench                      every run, RTL and gates            pass, configure_gate included;
                                                                   mutants 100% and 100%
SLVT share                     at most 25%                         1.3%
=============================  ==================================  ================================

The whole run, ``signoff run signoff/chilkat_rtr_eco1.toml --record``,
ended as below.

::

  fail nets_rerouted: 97 (at most 90)
  SIGNOFF OPEN chilkat_rtr_eco1 (not signed off): 29 passed; open: goals;
  not applicable: antenna, levels, faults, record

The release run on the same database (``make eco1-release``) failed on
that goal, since a release leaves nothing open, with every other check
passed:

::

  SIGNOFF FAIL chilkat_rtr_eco1 (not signed off): 30 passed; failed: goals;
  not applicable: antenna, levels, faults

Seven held nets gave way at router markers beside pins, where the route
around held wires cannot space a new wire against held pin metal, and were
routed again with the new net (R14 record, section 3).

The project's own checks on the change's final netlist: no don't-use cell in its synthesis or final
netlist, 1.3% SLVT, the floorplan check, the spare check with the 42 used
spares connected as listed, the clock report, the scan shift on all 16
chains and the four-state run of the patched RTL all pass.


4 Masks
=======

The GDS of releases 1.2 and 1.3 were compared layer by layer
(``make eco1-masks``). Every base layer and V0 is unchanged. These 13
layers changed: M1 to M7 and V1 to V6. M1 changed only by the router's pin
access patches, 0.023 um2, so no
metal mask could be held.


5 Views
=======

The views are built by ``make eco1-views`` from run 20's database, and
``views/eco1/`` holds the abstract and the six Liberty models, which the
change's rebuilt check holds equal to the build's. The abstract, the SDC
files and the don't-use list are the same files as in release 1.2. The in-context check of
the models passes at SS, TT and FF. The checksums below are those of the
files in ``build/chilkat_rtr_eco1/handoff/``, in the form that
``sha256sum -c`` reads.

::

  6bf8b8ce25f935b0d0c20a69ab4be4096e7e12e2b953fc380401ee766538896f  chilkat_rtr.gds
  1e03a9955ec88a3c17fe55adca0ae5bd2c11e2072d8d3d6e95874b0cd460116b  chilkat_rtr.lef
  55af8b08a28ade616c43fd3dedb3158c0a97fca50ab2cf9c53c88c63f238bbd7  chilkat_rtr.v
  1c0a4f8e22e19d09ee4bedf05f5b22298455f6bd3b15a4d6225584f2fae59e83  chilkat_rtr.spef
  f00a986355457400ccea58ef2176050165d500381e8a8942ac82bd8b0859c762  chilkat_rtr_func.sdc
  9d3251e58f240cd9858eecf6b9a7d518bd1492ac948b7e94d6e111bc207916da  chilkat_rtr_shift.sdc
  2ac44dfd66eb9d87b26f47594c7dee07b648260439794082580f6614f0ab4a6a  chilkat_rtr_dont_use.txt
  dfc91a1cbd2a9e6ffebb83ca0c2e32943facd6058a43a647451f003bb4ea3ec6  chilkat_rtr_spares.txt
  c5cc115d415f011ff011ac94e0a2bc5e4867ce6556ee8b7dfbab60040b739868  chilkat_rtr_fast_late.lib
  66300d8d52462b43e33df2dcea2af61e01d1e4d17a89a79879044c9fe20067eb  chilkat_rtr_slow_late.lib
  d55a6540a61f98c12aab0a509628b0a9f07ce233a54147c54c5968f5d1650a95  chilkat_rtr_typical_late.lib
  e3edb9d6e41406dd2b88e31cfd6549c7a17bb33a57f27fdc53eb500d2375da53  chilkat_rtr_fast_early.lib
  3d852c9651b0f64b1a56b87074bbd03b339da944857f4241e2c6010737fb914b  chilkat_rtr_slow_early.lib
  86be5114bc86884194c171ed8a1e027c07d264009fde797185d4be44ccf3725f  chilkat_rtr_typical_early.lib


6 Open Items
============

The items below are open in release 1.3.

* The change routed 97 nets against the plan's 90, because 7 held nets gave
  way at router markers beside pins. The goal stands in the pending list.
* Errata of releases 1.2 and 1.3: a link lost for good holds its packets
  until a core reset, and at a link fall up to two packets per output are
  lost without a count (Chilkat-RTR Specification, section 12).
* The block has 85,229 standard cells against about 80,000 planned.
* The macros have typical-corner views only, so figures that depend on
  them are estimates.
* Run 19 repeated release 1.2's views bit for bit in a build folder that
  started empty; whether its machine differs from run 17's is not recorded.
