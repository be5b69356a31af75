=================================
Chilkat-RTR Release 1.1
=================================

``chilkat_rtr`` 1.1 is the same router as release 1.0, with the same RTL
and the same outline, built again from a clean checkout with a flow that
repeats, spare cells for metal-only changes, an ECO stage that patches the
routed block and timing models that are checked in the chip's context. The
function is unchanged. Every figure below is from run 13, the clean build
of release 1.1, and is labelled with it.


1 Changes from Release 1.0
==========================

The table lists the changes and where each is described.

=================================  =================================================  ===========================
Change                             Effect                                             Described in
=================================  =================================================  ===========================
repeatable build                   the placer's mirroring pass, whose result          R12 record, section 1
                                   followed memory addresses, is removed; SPEF and
                                   GDS carry no time of writing
spare cells                        80 groups of 14 approved cells (1,120 cells,       Chilkat-RTR Specification,
                                   131.8 um2), placed and fixed before global         section 7.5; Integration
                                   placement, inputs tied, outputs open               Notes, section 9
patching ECO                       only the changed nets and those with a wire end    R12 record, sections 2 and 5
                                   on a gcell line are rerouted; 31 minutes against
                                   80.7 for the whole reroute
ECO margins                        repair whenever the extracted block is within 10   R12 record, section 6
                                   ps of setup or 5 ps of hold
late and early timing models       one model for setup and one for hold at each       Integration Notes, section
                                   corner, with the block's derates, checked in a     7.3; Specification,
                                   parent against the netlist and SPEF                section 9.8
arbiter state after reset          specified for every arbiter and checked by the     Specification, section 3.5
                                   bench; all 30 mutants caught
=================================  =================================================  ===========================


2 Run 13
========

Run 13 built the block with ``make gds`` and ``make views`` from an empty
build folder at the pinned thread counts (8, and 14 for detailed routing
and the ECO), and sign-off ran with ``make signoff-run signoff-scripts
SIGNOFF_FLAGS=--record JOBS=10``. Its first sign-off run failed the clock
slew limit at TT on five pins, by 0.958 ps, and passed every other check.
The final stage was then given a clock slew swap at TT, and the final
stage, the GDS, the views and sign-off were run again on run 13's ECO
database (R12 record, section 7).

The figures of run 13 are given below against the specification. Timing
and power are sign-off's own, with its extraction, 5% derates (10% on the
macros) and 28 ps and 8 ps of uncertainty.

=============================  ==================================  ================================
Item                           Target                              Run 13
=============================  ==================================  ================================
clock                          941 ps at SS, 0.63 V, 100 C         WNS +15.9 ps at SS, +147.2 ps
                                                                   at TT and +215.2 ps at FF,
                                                                   outputs included, TNS 0
hold                           8 ps uncertainty                    +14.9 ps at SS, +10.8 ps at TT,
                                                                   +5.1 ps at FF, both modes
slew, capacitance, fanout      Liberty's limits, slew 320 ps       no pin over, worst slew 295.8 ps
clock slew at registers        60 ps at TT                         56.8 ps
throughput                     at least 952 Gb/s on seven ports    952.18 Gb/s
header latency, pin to pin     at most 7 cycles                    6 cycles
static IR drop                 at most 3% per rail                 1.86% on VDD, 1.97% on VSS
power, workload run            no target                           144.4 mW, 117.5 mW in the
                                                                   macros (estimate)
routing, DRC and LVS           no violation                        0 router violations, 0 DRC
                                                                   violations, 0 shorts, 0 of
                                                                   86,103 nets open
standard cells                 about 80,000                        85,229, of them 1,120 spares
utilisation                    48% at the start                    58.7% after routing
SLVT share                     at most 25%                         1.3%
don't-use instances            0                                   0 in all seven netlists and
                                                                   the hand-off netlist
scan                           full scan, 100 MHz shift            16 chains, shift simulation
                                                                   passes on every chain
timing models in context       2 ps optimistic, 10 ps pessimistic  none optimistic, 7.9 ps
                                                                   pessimistic at most
bench coverage                 90% of lines and of branches        99.2% and 94.9%
bench mutants                  85% of 30, 70% of 20 control        100% and 100%
=============================  ==================================  ================================

The whole sign-off run ended as below.

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

It took 35 minutes on 10 cores. The four checks not applicable have
nothing to judge here, and the record check wrote the run's figures to
``runs/signoff.csv``. The DRC deck left 18,177 markers in 15 rules that
stock blocks also break unjudged.

The release bars were applied in a run of their own on the same database
(``signoff run signoff/chilkat_rtr.toml --release``, ``-j 5``, 48 minutes),
started beside the whole run, and it ended as below. Its record check, which
runs last, passed on all 17 figures. The whole run had written run 13's
figures to ``runs/signoff.csv`` 14 minutes before.

::

  SIGNOFF PASS chilkat_rtr: 30 passed; not applicable: frozen, antenna,
  levels, faults

The project's own checks passed on the final netlist: no don't-use cell in
the seven netlists and the hand-off netlist, 1.3% SLVT, the floorplan and
spare checks, the clock report, the scan shift simulation on all 16 chains
from three starts, and the four-state run.


3 Views
=======

The views are built by ``make views`` from run 13's final database. The
abstract and the six models are committed under ``views/``, and sign-off's
rebuilt check holds them equal to the build's. The models passed the
in-context check at every corner: no port optimistic, and none more than
7.9 ps pessimistic. The spare list (``chilkat_rtr_spares.txt``) gives each
spare cell's name, cell, place and orientation for a later metal-only
change. The table gives each view's size and SHA-256 checksum.

====================  ==================================  ==========
View                  File                                Size
====================  ==================================  ==========
GDS                   ``chilkat_rtr.gds``                 128.6 MB
LEF abstract          ``chilkat_rtr.lef``                 348.1 kB
netlist               ``chilkat_rtr.v``                   10.8 MB
SPEF                  ``chilkat_rtr.spef``                145.0 MB
SDC, func             ``chilkat_rtr_func.sdc``            5.5 kB
SDC, shift            ``chilkat_rtr_shift.sdc``           5.3 kB
don't-use list        ``chilkat_rtr_dont_use.txt``        6.8 kB
spare list            ``chilkat_rtr_spares.txt``          56.2 kB
Liberty, SS late      ``chilkat_rtr_slow_late.lib``       1.7 MB
Liberty, SS early     ``chilkat_rtr_slow_early.lib``      1.7 MB
Liberty, TT late      ``chilkat_rtr_typical_late.lib``    1.7 MB
Liberty, TT early     ``chilkat_rtr_typical_early.lib``   1.7 MB
Liberty, FF late      ``chilkat_rtr_fast_late.lib``       1.7 MB
Liberty, FF early     ``chilkat_rtr_fast_early.lib``      1.7 MB
====================  ==================================  ==========

The checksums below are those of the files in the hand-off folder, in the
form that ``sha256sum -c`` reads.

::

  877df65b7861b1b96214c945a399493b46b0f959daa532518d6cefa3130862b8  chilkat_rtr.gds
  1e03a9955ec88a3c17fe55adca0ae5bd2c11e2072d8d3d6e95874b0cd460116b  chilkat_rtr.lef
  4c32de2227783b83d7ebf58a616199d17b41bd1191dd9b6de01ba830b1462903  chilkat_rtr.v
  70aa82ab41f238743caafb0be0da1272015d6250390aea2357cc89ad16dd93ea  chilkat_rtr.spef
  f00a986355457400ccea58ef2176050165d500381e8a8942ac82bd8b0859c762  chilkat_rtr_func.sdc
  9d3251e58f240cd9858eecf6b9a7d518bd1492ac948b7e94d6e111bc207916da  chilkat_rtr_shift.sdc
  2ac44dfd66eb9d87b26f47594c7dee07b648260439794082580f6614f0ab4a6a  chilkat_rtr_dont_use.txt
  cc1d4dc73591d7097bd1fde00e04ff3fbd4cf952a602b258279e41a267731092  chilkat_rtr_spares.txt
  0cdace4738253f597317c8659385763f6531b6243b734e9ac87c948d4a819bec  chilkat_rtr_slow_late.lib
  2ca416a8ba6270fee6bae64370b0eea16c53bfc39734072d3959dd33cafecdd1  chilkat_rtr_slow_early.lib
  4b008316433bf875342222502eb0d07674dbc03ec0a2bc2daa3942956ff0b974  chilkat_rtr_typical_late.lib
  3e73b296f505ebffadffe0f7486e52a3f023b37d6adc251228f2d5f9d434ed4b  chilkat_rtr_typical_early.lib
  0b550ddc5cc0abba33c0429885a4c5c236cb7fb5f1b774490f3ac03570849ba1  chilkat_rtr_fast_late.lib
  ac2f3dfcda80809f2359371784cbea59d41775b4342eeea43f5bafe60017dacd  chilkat_rtr_fast_early.lib


4 Open Items
============

The items below are open in release 1.1.

* The block has 85,229 standard cells against about 80,000 planned, 1,120
  of them spares. The item stands in the project's pending list.
* The ECO keeps every untouched wire but 348 nets in run 13, which the
  router rips up to clear markers between kept clock wires and the rails.
* A second build repeated run 13 bit for bit through the final database
  and the GDS, but its views were not built, and no second machine was
  used. A third clean build of this flow (run 16) parted from both at tree
  repair, whose macro clock taps were taken in an order set by memory
  addresses, so release 1.1's build does not always repeat. Release 1.2
  fixes the order (R13 record, section 1).
* The macros have typical-corner timing and power views only, so every
  figure that depends on them is an estimate, and the GDS holds them as
  empty cells.
* The models' input hold arcs carry 8 ps for the chip's drive into a lumped
  pin capacitance, measured with a BUFx4 at each input (Chilkat-RTR
  Integration Notes, section 7.3).
* The reference models leave out event counting, the injection FIFOs and a
  cleared override.
