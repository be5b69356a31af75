=================================
Chilkat-RTR Release 1.2
=================================

``chilkat_rtr`` 1.2 is release 1.1's router with the same RTL, outline,
spare cells and views, built by a flow that repeats at tree repair and an
ECO stage that keeps every wire it does not need. The function is
unchanged. Every figure below is from run 17, the build of release 1.2, and
is labelled with it.


1 Changes from Release 1.1
==========================

The table lists the changes and where each is described.

=================================  =================================================  ===========================
Change                             Effect                                             Described in
=================================  =================================================  ===========================
macro clock taps in name order     tree repair no longer depends on memory            R13 record, section 1
                                   addresses; a third build of release 1.1 had
                                   parted from the first two there
ECO around held wires              the changed nets are routed with every other       R13 record, sections 2
                                   net held as fixed metal, in rounds that clear      and 3; Chilkat-RTR
                                   the router's markers at the new wires; 86,080      Specification, section
                                   of 86,082 kept nets unchanged against 85,652 of    9.10
                                   86,000, and the stage in 11.8 minutes against 31
timing models                      rebuilt from run 17's final database; the          Integration Notes,
                                   in-context check passes at every corner            section 7.3
=================================  =================================================  ===========================


2 Run 17
========

Run 17 built the block from tree repair on with the release 1.2 flow, in a
build folder whose stages up to the clock tree came from run 16, a build of
the same stages from an empty folder whose inputs the flow change does not
touch. The thread counts were the pinned ones (8, and 14 for detailed
routing and the ECO). ``make views`` built the views, ``views/`` took the
new models, and sign-off ran with ``make signoff SIGNOFF_FLAGS=--record
JOBS=10`` (R13 record, section 3).

The figures of run 17 are given below against the specification. Timing
and power are sign-off's own, with its extraction, 5% derates (10% on the
macros) and 28 ps and 8 ps of uncertainty.

=============================  ==================================  ================================
Item                           Target                              Run 17
=============================  ==================================  ================================
clock                          941 ps at SS, 0.63 V, 100 C         WNS +14.0 ps at SS, +145.0 ps
                                                                   at TT and +215.2 ps at FF,
                                                                   outputs included, TNS 0
hold                           8 ps uncertainty                    +17.9 ps at SS, +12.7 ps at TT,
                                                                   +5.2 ps at FF, both modes
slew, capacitance, fanout      Liberty's limits, slew 320 ps       no pin over, worst slew 295.8 ps
clock slew at registers        60 ps at TT                         56.5 ps
throughput                     at least 952 Gb/s on seven ports    952.18 Gb/s
header latency, pin to pin     at most 7 cycles                    6 cycles
static IR drop                 at most 3% per rail                 1.86% on VDD, 1.97% on VSS
power, workload run            no target                           144.4 mW (estimate)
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
ECO                            changed nets only                   17 changed nets routed, 86,080
                                                                   of 86,082 other nets kept
=============================  ==================================  ================================

The whole sign-off run ended as below after 38 minutes on 10 cores.

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

The four checks not applicable have nothing to judge here, and the record
check wrote the run's figures to ``runs/signoff.csv``. The DRC deck left
18,031 markers in 15 rules that stock blocks also break unjudged.

The release bars were applied in a run of their own on the same database
(``signoff run signoff/chilkat_rtr.toml --release``, ``-j 5``, 47 minutes),
started beside the whole run, and it ended as below. Its record check, which
runs last, passed on all 17 figures against those that the whole run had
written ten minutes before.

::

  SIGNOFF PASS chilkat_rtr: 30 passed; not applicable: frozen, antenna,
  levels, faults

The project's own checks passed on the final netlist: no don't-use cell in
the seven netlists and the hand-off netlist, 1.3% SLVT, the floorplan and
spare checks, the clock report, the scan shift simulation on all 16 chains
from three starts, and the four-state run.


3 Views
=======

The views are built by ``make views`` from run 17's final database, and a
second ``make views`` in the sign-off run wrote the same files. The
abstract, the don't-use list, the spare list and both SDC files are the
same files as in release 1.1. The six models are new and are committed
under ``views/``, which sign-off's rebuilt check holds equal to the build's.
The table gives each view's size, and the checksums below are those of the
files in the hand-off folder, in the form that ``sha256sum -c`` reads.

====================  ==================================  ==========
View                  File                                Size
====================  ==================================  ==========
GDS                   ``chilkat_rtr.gds``                 128.5 MB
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

::

  a0b7b420c40f116a8ee0948b8e07046346249f9dceb56c051803da958625aeac  chilkat_rtr.gds
  1e03a9955ec88a3c17fe55adca0ae5bd2c11e2072d8d3d6e95874b0cd460116b  chilkat_rtr.lef
  c2a15107ce57073fefdadbfde82e079d8e58ca4a10efc17ef8bf91dab3c6880d  chilkat_rtr.v
  64d6987b8d9f3a591909406df1bbd1186c10749c1c419703ccc66d9d1f4e466d  chilkat_rtr.spef
  f00a986355457400ccea58ef2176050165d500381e8a8942ac82bd8b0859c762  chilkat_rtr_func.sdc
  9d3251e58f240cd9858eecf6b9a7d518bd1492ac948b7e94d6e111bc207916da  chilkat_rtr_shift.sdc
  2ac44dfd66eb9d87b26f47594c7dee07b648260439794082580f6614f0ab4a6a  chilkat_rtr_dont_use.txt
  cc1d4dc73591d7097bd1fde00e04ff3fbd4cf952a602b258279e41a267731092  chilkat_rtr_spares.txt
  b8fe289a7949068a19f4e45c252eaf3a95c72791293a7a447c327650f4b05802  chilkat_rtr_slow_late.lib
  37a1e18f72211463fe865052c50f192153d5aec1be459707912f52c8e2203349  chilkat_rtr_slow_early.lib
  71d018f01532d479d87d9bd47c2b2143d2c67754128669cd209c7f2355b380a1  chilkat_rtr_typical_late.lib
  ed929d75b70b1a97670fd27f77822183035298b866658ae8dd95e33e6f3ba099  chilkat_rtr_typical_early.lib
  3c72b30fb39c2fa079598427a8ce388fc475cf62bd965c3f1cf0ebb42a168649  chilkat_rtr_fast_late.lib
  6150159d2d4110d61774c9045ed35ca67b925836a3929fe84ea142f075833ebb  chilkat_rtr_fast_early.lib


4 Open Items
============

The items below are open in release 1.2.

* The block has 85,229 standard cells against about 80,000 planned, 1,120
  of them spares. The item stands in the project's pending list.
* Run 18, a second build from tree repair on, gave run 17's databases, GDS
  and views bit for bit, but no second machine was used.
* The ECO's new wires are not held to the non-default spacing of held clock
  wires, and two held nets gave way to clear markers in run 17.
* The macros have typical-corner timing and power views only, so every
  figure that depends on them is an estimate, and the GDS holds them as
  empty cells.
* The models' input hold arcs carry 8 ps for the chip's drive into a lumped
  pin capacitance (Chilkat-RTR Integration Notes, section 7.3).
* The reference models leave out event counting, the injection FIFOs and a
  cleared override.
