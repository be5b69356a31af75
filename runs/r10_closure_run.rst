=====================================
R10 Closure Run from a Clean Checkout
=====================================

Runs 11 and 12 built the block with ``make`` from a clean clone of the
repository into an empty build folder. They took the frozen RTL of run 10
unchanged and the fixes below, which run 10's reports asked for. Run 11
was stopped in detailed routing when its machine was replaced, with its
build folder (section 3). Run 12 repeated it from an empty folder. The flow
ran on 8 threads up to global routing and 14 in the detailed router and the
ECO.

1 Causes and Fixes
==================

Run 10's slew misses came from global routing. Its setup repair took a
buffer out of a BUFx6f's tree (``UnbufferMove``) and left the BUFx6f with
121 loads, and no electrical repair followed. Run 10's global-routing
database, timed with its own routed parasitics, already gave 395 ps of slew
at SS on that net:

::

  Pin                                    Limit    Slew   Slack
  _101974_/A                            320.00  394.78  -74.78 (VIOLATED)

Global routing now repairs slew and capacitance again after setup repair,
ahead of hold repair, with 10% margins on both. Setup was repaired to 0 ps
in run 10 and ended at -3.4 ps after hold repair and legalisation, and at
-7.3 ps after extraction, so setup is now repaired to a 10 ps margin.

===================================  ==============================================================
Change                               Reason
===================================  ==============================================================
repair_design after setup repair     run 10's 121-load net at 395 ps, made by setup repair's
at global routing, 10% margins       buffer removal
setup repaired to 10 ps at global    run 10 lost 3.9 ps to hold repair and legalisation and
routing                              another 3.9 ps to extraction
ECO reroutes every signal net        run 10's ECO stopped with DRT-1231 on a pin of an
along its guides                     untouched cell, and run 12's patched reroute twice
                                     (section 6)
ECO only where sign-off would fail   an ECO costs a full reroute of about an hour
timing models without the ports'     write_timing_model adds the clock port's driving cell to every
driving cells                        arc
scan shift sources named by          Verilator compiled run 9's netlist in place of the one named
absolute paths                       (section 5)
threshold swap of slew violators'    run 12's final block left one port buffer 3.7 ps over the slew
drivers after the final extraction   limit (section 6)
===================================  ==============================================================

2 ECO Trial
===========

The ECO stage was tried on run 10's routed database before run 11 reached
it. Repair changed 15 cells and 28 nets (12 slew buffers, one VT swap on the
failing path, one hold buffer), and the stage unrouted 108 more nets of 58
cells that abut the changed ones. The router stopped again near the end of
its first pass with the same message as in run 10:

::

  [ERROR DRT-1231] Pin g_output\[1\].u_output.grant_source\[1\]$_DFF_P_/SI
                   does not have access point

That cell was neither changed nor beside a changed cell. The message can't
be caught with the pin's name inside the session, so the stage was made to
run again, up to three times, with the named pins' cells unrouted as well. On the second run the router's first pass completed with 1,222
violations and no DRT-1231. The trial was stopped in the second pass, at
1,094 violations, to leave the machine to run 11, so its convergence was
not seen. Each pass of the ECO's router covers the whole die, at about 20
minutes for the first, so an ECO costs about an hour. The stage now counts
negative slack and slew and capacitance violations on the extracted block
first, and keeps the routed database when there are none (on run 10's
block it counted -7.3 ps and 76 slew violations, as sign-off did).

3 Run 11
========

Run 11 ran at commit ``19e90a2``, which it took in a restart at the end of
the tree repair, for the ECO stage's rerun; the stages before it have no
input that changed. It reached detailed routing after 2 h 31 min, longer than
run 10 since trials of the ECO and of hold repair ran beside it on the same
cores. Its global routing confirmed the slew fix: after setup repair to
+10.0 ps, slew repair, hold repair and legalisation, the flow's timing on
global-route parasitics gave the following, in ps, with no pin over the
slew or capacitance limit (the electrical report of the stage was empty):

=========  =====  ======
Check      SS     FF
=========  =====  ======
setup WNS  +7.4   +195.1
hold WNS   +20.1  +9.8
=========  =====  ======

Global routing added 154 hold buffers, and the design area was 16,139 um2
(58% of the core). The detailed router's passes left 19,596, 2,024 and 1,055
violations, and the run was stopped in its fourth pass by the machine's
replacement, which also took the build folder and its logs; the figures
above were read from the logs before that.

4 Stages of Run 12
==================

Run 12 started at commit ``6274276`` from an empty build folder on a new
machine, with nothing else on its 15 cores but two short checks. Its ECO
stage stopped twice and was changed (section 6), so the ECO ran again at
commit ``7fa6162``, and a threshold swap was added after the final
extraction, so the final stages ran again at ``ae2ca3d``. Every stage
before them kept its inputs, so ``make`` reran none of them.
The wall time of each stage, from the dates of its outputs, is given below
with its thread count.

==============================  ===================  ===================
Stage                           Run 12               Threads
==============================  ===================  ===================
synthesis                       1.5 min              1
floorplan, grid and scan swap   0.8 min              8
global placement                6.8 min              8
detailed placement              2.5 min              8
clock tree                      0.7 min              8
tree repair                     15.1 min             8
global routing and repair       32.7 min             8
detailed routing                45.9 min, 5 passes   14
extraction                      0.9 min              8
ECO, patched reroute            2 x 27 min, stopped  14
ECO, whole reroute              80.7 min, 5 passes   14
filler, extraction, swap, GDS   4.9 min              8
views                           5.4 min              8
==============================  ===================  ===================

The detailed router left 19,575, 2,057, 1,080, 9 and 0 violations after its
passes, with 657.4 mm of wire and 862,187 vias. Global routing gave the
same figures as in run 11 (section 3), with 154 hold buffers.

5 Scan Shift Simulation
=======================

Run 10's scan shift failure came from the simulation's build, not from the
netlist. The simulation's Makefile named its sources by relative paths and
gave Verilator the build folder as an include folder. Verilator looks for a
relative source name in each include folder before the working folder, and
through the ``build`` link that search reached the copy of run 9's netlist
left in the cache folder of an earlier build. Run 10's chains were therefore
traced on run 10's netlist and shifted through run 9's, and about half of the
bits came out wrong. The earlier trials with one reset held, or without the
port buffer on ``rst_apb_n``, only changed which copy was read.

Every source is now named by its absolute path. With that, run 10's placed
and final netlists pass on all 16 chains from three random starts, as does
run 9's final netlist, and Icarus on the kit's own flop models passes run
10's placed netlist. CI's fault case, which moves one scan input, still
fails as it must, and a copy of run 10's placed netlist with one scan enable
cut failed on chain 15, with 747 of 2,986 bits wrong.

6 ECO of Run 12
===============

The flow's extraction of the routed block gave setup +2.3 ps at SS and hold
+3.9 ps at FF, and six pins over the 320 ps slew limit at SS, the worst
341.5 ps:

::

  eco: worst slack 2.3 ps, 6 slew and capacitance violations
  _077042_/A                            320.00  341.52  -21.52 (VIOLATED)
  port_scan_out_12_18743/Y              320.00  321.83   -1.83 (VIOLATED)

Repair inserted 10 buffers on 7 nets for slew, swapped one cell to SLVT for
the 5 ps setup margin and added 2 hold buffers, so 13 cells and 25 nets
changed (setup +11.5 ps and hold +6.2 ps on wire-load estimates for the new
nets). The stage then patched those nets and the 121 nets of 56 abutting
cells into the routed block. Its router stopped in the third pass with
DRT-1231 on the scan input of an untouched flop, and again in the third
pass of the rerun, which had the first flop's nets unrouted as well, on the
scan input of another flop in the same column:

::

  [ERROR DRT-1231] Pin link_zp_tx_data\[93\]$_DFFE_PP_/SI does not have access point
  [ERROR DRT-1231] Pin link_zp_tx_data\[86\]$_DFFE_PP_/SI does not have access point

All three flops are SDFHx1 LVT cells at x = 128.25 um, 7 um or more from
any changed cell, so unrouting the named cells' nets only moved the stop to
the next pin. The stage now destroys the wires of every signal net and
routes them again, the changed ones along new guides, which is how the
first detailed route ran; clock nets keep their wires. That route took
80.7 minutes and five passes (21,057, 2,447, 1,425, 20 and 0 violations),
against 45.9 for the first route, and ended with 656.5 mm of wire and
848,790 vias.

The final block, extracted by the flow, then met setup and hold, and one pin
remained over the slew limit:

::

  worst setup slack slow  17.9
  worst hold  slack fast  6.3
  port_scan_out_12_18743/Y              320.00  323.69   -3.69 (VIOLATED)

That pin is the output of the port buffer on ``scan_out[12]``, which the
ECO's repair had not changed. A threshold swap keeps a cell's outline and
pins, so it needs no reroute and leaves the extraction valid. A step after
the final extraction now swaps the driver of each pin over the limit to the
next faster threshold that the approved list allows. It changed that buffer
from BUFx2 RVT to LVT and left no pin over any electrical limit, with setup
and hold unchanged.

7 Sign-Off
==========

The whole run (``signoff run signoff/chilkat_rtr.toml --record``, ``-j 10``)
read run 12's final database, GDS and synthesised netlist, and took 52
minutes. Its timing by mode and corner, from the sign-off sessions with their
own extraction, is given below in ps. No endpoint has negative slack, so
every TNS is 0.

======  ======  =========  ========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  ========
func    SS      +13.7      +19.9
func    TT      +125.2     +14.4
func    FF      +189.4     +3.4
shift   SS      +773.5     +19.9
shift   TT      +829.8     +14.4
shift   FF      +860.4     +3.4
======  ======  =========  ========

The worst paths, as sign-off named them, are these:

* setup, ``func`` at SS: the output ``link_yn_rx_credit[0]`` from
  ``u_core_reset.stage[1]`` (+13.7 ps), and between registers from a VC
  queue's ``grant`` to ``credit_one[24]`` (+17.9 ps);
* setup, ``shift`` at SS: ``u_regs.access_data[12]`` to
  ``apb_prdata[12]`` (+773.5 ps);
* hold at FF, both modes: the input ``link_yn_rx_data[58]`` to
  ``g_input[3].u_input.arrive_data[58]`` (+3.4 ps);
* hold at SS, both modes: ``arrive_data[23]`` of input unit 4 to the scan
  input of one of its VC queue entries (+19.9 ps).

No pin is over a slew, capacitance or fanout limit; the worst slew is
279.7 ps at SS against 320. The register ports lie within 38.1 ps of the
mean clock arrival at SS, against 47.05 ps. Static drop is 2.02% (14.1 mV)
on VSS and 1.92% (13.4 mV) on VDD, both at a macro clock buffer near the
north edge (x 107.8 um), with 144.1 mW in the workload run, of which
117.5 mW in the macros (estimate: typical-only macro views). The router
check found no violation, open or short in 85,547 signal nets, the DRC deck
found nothing beyond the 17,582 markers of the 14 rules that stock blocks
also break (63 of 315 windows), and LVS found every one of the 2,053 ports
on its net. The run ended as follows:

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

The record check wrote the run's 15 figures to ``runs/signoff.csv``, which
then hold run 12's setup slack of +13.7 ps in place of run 10's -7.3 ps.

8 Own Checks
============

The don't-use check found no banned cell in any of the seven netlists from
synthesis to the final one, and the SLVT share is 1.4% (1,196 of 83,715
cells). The floorplan check of the routed block passes at 58.2%
utilisation. The clock report gives the registers of ``clk_core`` at 326.8
to 441.4 ps at SS (mean 364.8 ps) and 198.5 to 265.6 ps at FF. The scan
shift simulation passes on all 16 chains of the final netlist from three
random starts, 2,054 bits into each. The final netlist holds the cells
below.

============  ======
Kind          Cells
============  ======
logic         52,449
flop          15,371
clock gate    880
tie           810
port buffer   2,045
clock tree    1,645
hold buffer   4,248
repair        6,267
total         83,715
============  ======

9 Not Done
==========

* The placed cell count is 83,715 against about 80,000 planned, and stays
  in the pending list.
* The ECO reroutes the whole block, at 81 minutes, because the patched
  reroute stopped twice. Why the router loses the access points of
  untouched scan inputs was not found in this run. It was found later
  (R12 record, section 2).
* The threshold swap mends a pin only where its driver has a faster
  threshold on the approved list. A pin that it can't mend stays in the
  final electrical report, and sign-off fails on it.
