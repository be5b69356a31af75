=================================
Chilkat-RTR Release 1.0
=================================

``chilkat_rtr`` 1.0 is the inter-chip router of the pod accelerator, one per
chip of the 16x16x16 torus. It joins six network ports and one local port,
each moving one 128-bit flit per cycle at 1.0625 GHz with four virtual
channels and credit-based wormhole flow control, and it is delivered as one
flat ASAP7 hard block of 145.098 um by 201.420 um with twelve
``fakeregfile_128x64`` flit buffers and one ``fakeram7_256x32`` down-link
table.

Release 1.0 is made from run 12, whose whole sign-off run ended in SIGNOFF
PASS. Every figure below is taken from run 12 and labelled with it. The one
target that it misses is the planned cell count (section 3).


1 Contents
==========

Release 1.0 contains the RTL that run 12 was built from (``00779a6``, the
frozen RTL with the enable of each idle-timer clock gate taken from flops
only), the flow and configuration at commit ``84bff9b``, the documents and the hand-off views
that ``make views`` builds from run 12's final database. The documents are
listed below.

=========================================  ===========================================
Document                                   Content
=========================================  ===========================================
Chilkat-RTR Specification                  function, pipeline, floorplan and budgets
Chilkat-RTR Ports and Registers            pins, flits, credits, sideband, registers
Chilkat-RTR Integration Notes              pins by edge, supply, clocks, resets, scan,
                                           views and open items for the chip
Chilkat-RTR Design Review                  findings and the tests that cover them
=========================================  ===========================================

The views are the GDS, the LEF abstract, the Liberty timing models at SS,
TT and FF, the final netlist without filler and taps, the SPEF, the SDC of
the ``func`` and ``shift`` modes, and the don't-use list with its check.
Their content and checks are given in Chilkat-RTR Integration Notes,
section 7. The abstract and the three models are committed under
``views/``, and sign-off's rebuilt check holds them equal to the views of
each new build. The sizes of run 12's views are given below.

=============================  ===============  ============
View                           File             Size
=============================  ===============  ============
GDS                            ``.gds``         126.1 MB
LEF abstract                   ``.lef``         348 kB
Liberty, SS, TT and FF         ``_*.lib``       1.73 MB each
netlist                        ``.v``           10.7 MB
SPEF                           ``.spef``        140.1 MB
SDC, ``func`` and ``shift``    ``_*.sdc``       5.5 and 5.3 kB
don't-use list                 ``_dont_use``    6.8 kB, 302
                               ``.txt``         cells
=============================  ===============  ============


2 Run 12
========

Run 12 built the block with ``make`` from an empty build folder. Its grid,
clock tree, port buffers and pin bands are those of run 10, given in the
Chilkat-RTR Specification, section 7. Detailed routing converged to zero
violations in five passes. The extracted block then met setup with only
2.3 ps, under the ECO's 5 ps margin, and had six pins over the slew limit,
so the ECO stage repaired it (13 cells) and routed every signal net again. One port buffer that the ECO left 3.7 ps over the slew limit was
swapped to a faster threshold after the final extraction.

The figures of run 12 are given below against the specification. Timing
and power are sign-off's own, with its extraction, 5% derates (10% on the
macros) and 28 ps and 8 ps of uncertainty. The SLVT share and the
don't-use count are the project's checks of the netlists.

=============================  ==================================  ================================
Item                           Target                              Run 12
=============================  ==================================  ================================
clock                          941 ps at SS, 0.63 V, 100 C         WNS +13.7 ps at SS, +125.2 ps
                                                                   at TT and +189.4 ps at FF,
                                                                   outputs included, TNS 0
hold                           8 ps uncertainty                    +19.9 ps at SS, +14.4 ps at TT,
                                                                   +3.4 ps at FF, both modes
slew, capacitance, fanout      Liberty's limits, slew 320 ps       no pin over, worst slew 279.7 ps
throughput                     at least 952 Gb/s on seven ports    952.18 Gb/s
header latency, pin to pin     at most 7 cycles                    6 cycles
static IR drop                 at most 3% per rail                 1.92% on VDD, 2.02% on VSS
power, workload run            no target                           144.1 mW, 117.5 mW in the
                                                                   macros (estimate)
routing, DRC and LVS           no violation                        0 router violations, 0 DRC
                                                                   violations, 0 shorts, 0 opens
RTL against final netlist      every register equal                proved, 6 of 6 items
standard cells                 about 80,000                        83,715
utilisation                    48% at the start                    58.2% after routing
SLVT share                     at most 25%                         1.4%
don't-use instances            0                                   0 in all seven netlists and
                                                                   the hand-off netlist
scan                           full scan, 100 MHz shift            16 chains, shift simulation
                                                                   passes on every chain
bench coverage                 90% of lines and of branches        99.2% and 94.9%
bench mutants                  85% of 30, 70% of 20 control        96.7% and 100%
=============================  ==================================  ================================

Sign-off's whole run on run 12 took 52 minutes on 10 cores and ended as below.

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

The four checks not applicable have nothing to judge here: nothing is
frozen, ASAP7 has no antenna rules, no macro is a hardened block, and no
project fault is listed. The record check wrote the run's figures to
``runs/signoff.csv`` as the new reference. The DRC deck ran on 63 of the
die's 315 windows, and 17,582 markers in 14 rules that stock blocks also
break were not judged.

The release bars were then applied in a run of their own on the same
database (``signoff run signoff/chilkat_rtr.toml --release``, ``-j 4``,
72 minutes), which also compared its figures with the recorded ones and
ended as below.

::

  SIGNOFF PASS chilkat_rtr: 30 passed; not applicable: frozen, antenna,
  levels, faults


2.1 A second build
------------------

Release 1.0 does not reproduce from its commit. A clean checkout of
``b906377``, built with ``make signoff JOBS=10`` into an empty build folder
on another machine of the same kind (15 cores), took 244 minutes and ended
as below.

::

  SIGNOFF FAIL chilkat_rtr (not signed off): 29 passed; failed: rebuilt;
  not applicable: frozen, antenna, levels, faults

The rebuilt check failed because all three committed Liberty models
differed from the ones just built (cell area 15,942.834 against
15,943.188 um2, pin capacitances and arc values). The LEF abstract matched.
Synthesis gave the same 72,436 cells, and the flow took another course
after it. The table below compares the two builds.

=============================  ================  ================
Figure                         Run 12            Second build
=============================  ================  ================
detailed routing passes        5                 7
ECO start                      +2.3 ps, 6 slew   -1.3 ps, 6 slew
ECO changes                    13 cells          9 cells, 16 nets
setup WNS at SS (sign-off)     +13.7 ps          +5.3 ps
hold WNS at FF (sign-off)      +3.4 ps           +3.0 ps
standard cells                 83,715            83,724
IR drop, VSS                   2.02%             2.03%
=============================  ================  ================

Its record check passed, with all 17 figures within 2% of run 12, and the
project's own checks passed on it. The figures of this release therefore
belong to run 12's database. A rebuild of the same commit lands within the
spread shown above, and the committed models hold only for run 12.



3 Open Items
============

The items below are open in run 12.

* The block has 83,715 standard cells against about 80,000 planned, with
  2,045 port buffers, 4,248 hold buffers and 6,267 repair buffers. The
  item stands in the project's pending list.
* The ECO stage reroutes every signal net, because patching only the
  changed nets stopped the router (DRT-1231), so an ECO costs about 80
  minutes on 14 threads.
* The macros have typical-corner timing and power views only, so every
  figure that depends on them is an estimate, and the GDS holds them as
  empty cells.
* The timing models differ from the block's own timing by up to 40.1 ps
  at SS and 19.3 ps at FF, the largest on the early clock-to-output delay
  of the local port, which the models give later than the block
  (Chilkat-RTR Integration Notes, section 7.3).
* A clean build of the release commit on another machine did not give the
  same databases, so sign-off's rebuilt check failed on the committed
  models there (section 2.1).
* The reference models leave out event counting, the injection FIFOs and a
  cleared override.
