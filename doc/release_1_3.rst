=================================
Chilkat-RTR Release 1.3
=================================

``chilkat_rtr`` 1.3 is release 1.2's block with engineering change 1, made
in the metal layers on 42 spare cells. After a core reset the router keeps
every port closed until firmware writes CTRL, so that no packet is routed
before NODE and Z_MASK hold the router's own values. Every figure of the
change is from run 21, made on run 19's clean rebuild of release 1.2, and
is labelled with it. Release 1.3 is signed off: SIGNOFF PASS for the change
and for its release run (section 3).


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
                                   database, no cell added, removed, moved or         R14 and R15 records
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


3 Run 21
========

The change is ``make eco1`` and ``make eco1-gds`` on run 19's final
database, with the plan of ``eco/eco1/patch.tcl``, and ``make eco1-views``.
It used 7 flops, 1 NAND2, 1 AOI22, 7 NOR2, 12 inverters and 14 BUFx2 of
the spare groups, and moved 58 pins. The 90 changed nets were routed in
five rounds around held metal that the router sees exactly (R15 record).
No round left a marker, the new wires were kept out of the clock wires'
doubled spacing, and all 86,051 other routed nets kept their wires call
for call. The stage took 30.2 minutes on 14 threads. Run 20, the first
build of the change, had routed 97 nets, because the router saw held wires
longer than they are and seven held nets gave way (R14 record).

Sign-off's figures are given below, with its extraction, 5% derates (10%
on the macros) and 28 ps and 8 ps of uncertainty.

=============================  ==================================  ================================
Item                           Target                              Run 21
=============================  ==================================  ================================
clock                          941 ps at SS, 0.63 V, 100 C         WNS +15.7 ps at SS, +145.2 ps
                                                                   at TT and +215.0 ps at FF,
                                                                   outputs included, TNS 0
hold                           8 ps uncertainty                    +14.1 ps at SS, +12.4 ps at TT,
                                                                   +4.9 ps at FF, both modes
paths through the used spares  met                                 at least +102.3 ps setup at SS
                                                                   and +40.7 ps hold at FF (flow)
slew, capacitance, fanout      Liberty's limits, slew 320 ps       no pin over
static IR drop                 at most 3% per rail                 1.97% on VSS, 1.86% on VDD
power, workload run            no target                           144.3 mW (estimate)
routing, DRC and LVS           no violation                        pass
frozen cells and layers        ports to clock tree kept            0 changes, 0 cells added,
                                                                   removed, moved or resized
nets rerouted                  the plan's 90                       90
equivalence                    with the patched RTL's synthesis    pass
testbench                      every run, RTL and gates            pass, configure_gate included;
                                                                   mutants 100% and 100%
SLVT share                     at most 25%                         1.3%
=============================  ==================================  ================================

``make signoff`` ran both configurations. Release 1.2's part ended in
``SIGNOFF PASS chilkat_rtr: 29 passed`` with run 19's figures. The
change's part failed only on its stale pending row for the rerouted-net
goal, which the goal now meets. With that row removed, the whole run on the
same database, ``signoff run signoff/chilkat_rtr_eco1.toml --record``,
and the release run (``make eco1-release``) ended as below.

::

  goals nets_rerouted: 90 (at most 90)
  SIGNOFF PASS chilkat_rtr_eco1: 30 passed; not applicable: antenna,
  levels, faults, record
  SIGNOFF PASS chilkat_rtr_eco1: 31 passed; not applicable: antenna,
  levels, faults                                    (release run)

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

The views are built by ``make eco1-views`` from run 21's database, and
``views/eco1/`` holds the abstract and the six Liberty models, which the
change's rebuilt check holds equal to the build's. The abstract, the SDC
files and the don't-use list are the same files as in release 1.2. The in-context check of
the models passes at SS, TT and FF. The checksums below are those of the
files in ``build/chilkat_rtr_eco1/handoff/``, in the form that
``sha256sum -c`` reads.

::

  2712eb424b8e6ea2b17469adf10cedad1cafe71cfb70a0442941d5f7a62afb7e  chilkat_rtr.gds
  1e03a9955ec88a3c17fe55adca0ae5bd2c11e2072d8d3d6e95874b0cd460116b  chilkat_rtr.lef
  55af8b08a28ade616c43fd3dedb3158c0a97fca50ab2cf9c53c88c63f238bbd7  chilkat_rtr.v
  5208509fcde315d708ae66f06a5475cb084670f35ed8608c8413ba5434f80502  chilkat_rtr.spef
  f00a986355457400ccea58ef2176050165d500381e8a8942ac82bd8b0859c762  chilkat_rtr_func.sdc
  9d3251e58f240cd9858eecf6b9a7d518bd1492ac948b7e94d6e111bc207916da  chilkat_rtr_shift.sdc
  2ac44dfd66eb9d87b26f47594c7dee07b648260439794082580f6614f0ab4a6a  chilkat_rtr_dont_use.txt
  dfc91a1cbd2a9e6ffebb83ca0c2e32943facd6058a43a647451f003bb4ea3ec6  chilkat_rtr_spares.txt
  835ddbad53569732ab3380e416c95c2641452a133f857717d27ceb76af210538  chilkat_rtr_fast_late.lib
  7a1ef3a074aced14668a46212c2a5eefe0a0b5cce025e4bd18ffb0a665223063  chilkat_rtr_slow_late.lib
  081c965ebebf1c2f29ed2ba84613f3c048a2fc4ebc2759ec0d0ea918cf61b059  chilkat_rtr_typical_late.lib
  6aba4ca106941047965b1f143900f4ef3fe6d6210a2939c6414eb59773b944f9  chilkat_rtr_fast_early.lib
  3a374f568bccb1a610f2d4eb089410aee137365e9d8bbed48d78555f3c9a2107  chilkat_rtr_slow_early.lib
  a1dfb2ff928d63404c61d122326de62a50528caf6276d79b9dc47152cc663a0a  chilkat_rtr_typical_early.lib


6 Open Items
============

The items below are open in release 1.3.

* Errata of releases 1.2 and 1.3: a link lost for good holds its packets
  until a core reset, and at a link fall up to two packets per output are
  lost without a count (Chilkat-RTR Specification, section 12).
* The block has 85,229 standard cells against about 80,000 planned.
* The macros have typical-corner views only, so figures that depend on
  them are estimates.
* Run 19 repeated release 1.2's views bit for bit in a build folder that
  started empty; whether its machine differs from run 17's is not recorded.
  The change has been built on one machine only.
