========================================
R08 Grid, Clock Tree and Routing Rework
========================================

Run 10 took the frozen RTL with one change to the link state machine's idle
gate from synthesis to GDS, with the fixes that run 9's reports asked for.
The flow ran on 6 threads through placement, 8 through global routing and
14 in the detailed router, in the build folder of ``make``.

1 Causes and Fixes
==================

Run 9's routing markers were mapped by place before any change
(``scripts/marker_map.py``). Half of the 24,539 markers of the first pass
lay within 0.5 um of a core M5 strap, at six times the density found
elsewhere, because the M2-to-M5 via stacks under each strap block M3 and M4
at every row. The rest followed cell density, from 25 markers per 5 um bin
at 50% to 49 at 90% and more.

::

     from M5  markers   per um
  0.00-0.25     8521    34084
  0.25-0.50     3305    13220
  0.50-1.00     3572     7144
  1.00-1.50     2842     5684
  2.00-2.50     2793     5586

.. image:: images/r09_markers.png
   :width: 480

The picture shows run 9's cell density on the left (white empty, black
full) and the markers per bin on the right. The changes of run 10 are listed
below with the report that led to each.

===================================  ==============================================================
Change                               Reason
===================================  ==============================================================
core M5 pitch 5.4 to 16.2 um         marker density near the straps; 15,845 via stacks to 5,600
M7 straps over the whole block,      run 9's 14.9% static drop at the column macros (finding 12a)
all pins; M6 through the pin bands
one free site beside every cell in   run 9 legalised tree, hold and repair buffers without padding;
every placement step                 at placement the 99th percentile bin density fell from 72%
                                     to 63%
no tree below a gate of eight flops  3,784 tree cells in run 9, of which about 2,600 were roots and
or fewer, no dummy loads             branch buffers of the 784 side-array gates, and 971 dummy loads
a BUFx2 at every switching port      33 ports met logic directly (electrical check)
register names and encodings kept    the rtl check left 4,875 registers unpaired after FSM recoding
in synthesis                         and the merge of equal flops
idle gate enable from flops only     setup -8.4 ps into the idle gate's enable at SS
ECO stage on the routed database     slew and setup misses after extraction
GDS streamed from a DEF of single    31 M2 wires lost by KLayout's joining of short segments
segments, views written before
extraction
===================================  ==============================================================

2 Stages
========

The table gives each stage of run 10 against run 9. Setup is at SS and hold
at FF, with 5% derates, 10% on the macros and 28 ps and 8 ps of
uncertainty.

===============================  ====================  ====================
Item                             Run 9                 Run 10
===============================  ====================  ====================
synthesised cells                71,221                72,449
utilisation, floorplan           48.0%                 48.6%
placed, ideal clocks             54%, +0.4 ps          55%, +2.1 ps
setup before repair (tree)       -86.2 ps              -68.3 ps
clock tree cells                 5,051                 1,844
hold buffers after the tree      5,714                 4,092
after the tree                   60%, -0.5 / +5.6 ps   58%, -11.3 / +8.6 ps
after global routing             60%, -0.8 / +10.0 ps  58%, -3.4 / +10.0 ps
M2 and M3 use, global routing    48% and 53%           54% and 56%
detailed routing, first pass     24,539 violations     19,539 violations
first pass time, threads         53 min, 14            21 min, 14
===============================  ====================  ====================

The macro taps placed the 13 macros 74.7 to 95.0 ps ahead of the register
mean at SS and 42.4 to 53.0 ps at FF, and no macro input failed hold at FF
before repair (the worst at +5.4 ps).

3 Routing
=========

Global routing ended without overflow on any layer. The padded placement and
the port buffers raised the wire length, and M2 and M3 carried more of it,
while the sparser core M5 gave M3 more tracks:

=====  ================  ================
Layer  Run 9 demand      Run 10 demand
=====  ================  ================
M2     165,937 (48%)     186,546 (54%)
M3     354,512 (53%)     386,652 (56%)
M4     218,541 (32%)     238,793 (35%)
M5     220,389 (33%)     222,341 (32%)
M6     100,601 (18%)     81,638 (14%)
M7     34,494 (6%)       18,077 (3%)
=====  ================  ================

Demand is in global-routing resources, with use of the held-back capacity
in parentheses. The detailed router then converged in one run of 77 minutes
on 14 threads, with no antenna violation left. Pin access took 13 s against
3 minutes in run 9. Its passes are listed below.

====  ==========  ========
Pass  Violations  Time
====  ==========  ========
0     19,539      20.6 min
1     1,901       33.3 min
2     1,040       13.6 min
3     50          7.8 min
4     3           1.0 min
5     0           0.1 min
====  ==========  ========

The first pass still left 6,732 M2 end-of-line keep-outs, about as many as
run 9's 6,918, so those follow the cells' pin access rather than the grid,
but M3 spacing markers fell from 1,770 to 580 and the first repair pass
removed nine tenths of all markers, where run 9's took about two hours. The
routed block has 657.5 mm of wire and 862,934 vias.

4 Timing After Extraction
=========================

The flow's extraction of the routed block gave setup -7.3 ps at SS on one
endpoint and 76 pins over the 320 ps slew limit, all on one net that feeds
bits 2 and 3 of 64 side-array entries of an X input unit (128 D pins and a
NAND2). Global routing's repair had met both on its estimated wires (setup
-3.4 ps, TNS -7.9 ps). The ECO stage then repaired the extracted block:

::

  eco: before repair    worst setup slack slow -7.3   worst hold slack fast 3.3
  eco: after repair     worst setup slack slow  7.3   worst hold slack fast 5.2
  eco: 15 cells and 28 nets changed

Its detailed route, which reran the whole die, stopped at 90% of its first
pass with 649 markers:

::

  [ERROR DRT-1231] Pin g_output\[1\].u_output.grant_source\[1\]$_DFF_P_/SI
                   does not have access point

The cell of that scan input was neither changed nor beside a changed cell,
as a later trial on the same database showed (R10 record, section 2). The flow
finishes the routed database directly (``ECO = 0``) until the stage is
fixed, and run 10's final database is the routed one with filler.

5 Sign-Off
==========

The whole run (``signoff run signoff/chilkat_rtr.toml --record``, ``-j 10``)
read the final database, the GDS and the synthesised netlist. Its timing by
mode and corner, from the sign-off sessions with their own extraction, is
given below in ps.

======  ======  =========  ========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  ========
func    SS      -7.3       +20.9
func    TT      +122.5     +13.6
func    FF      +190.0     +3.3
shift   SS      +771.4     +20.9
shift   TT      +828.9     +13.6
shift   FF      +859.8     +3.3
======  ======  =========  ========

The one failing endpoint is a flit-buffer macro's write address, from
``g_input[0].u_input.u_route.arrived_dateline``. The macros are clocked
about 85 ps ahead of the register mean at SS, so their write and address
paths lose that offset.

Sign-off read 2.02% of static drop on VSS and 1.90% on VDD on the final
block (at most 3%), both at a macro clock tap at the east edge of the yn
pair's channel (2.21% and 2.03% on the routed database before filler), with
144.1 mW in the workload run, of which 117.5 mW in the macros (estimate:
typical-only macro views). Its router check found no marker, open or short,
and the DRC deck judged nothing beyond the rules that stock blocks also
break (17,856 such markers on 63 of 315 windows). LVS found every pin on its
net, with no short and no wire missing from the GDS. The RTL comparison
proved all 15,371 registers and 1,003 outputs equal to the RTL.

The whole run took 74 minutes and ended as below. The six failed checks
failed only on pending rows of run 9 under which nothing failed any more,
each with its own items passing. The rows were removed, and a run of
``--only rtl,lvs`` without them passed both.

::

  SIGNOFF FAIL chilkat_rtr (not signed off): 21 passed; failed: rtl, routing,
  ir, drc, lvs, record; open: slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults

6 Own Checks
============

The don't-use check found no banned cell in any of the six netlists, the
SLVT share is 1.2% (1,043 of 83,689 cells), and the floorplan check of the
routed block passes at 58.1% utilisation. The clock report gives the
registers at 319 to 435 ps at SS (spread 115 ps) and 194 to 260 ps at FF,
and the port registers 40 ps before to 18 ps after the register mean at SS.

The scan shift simulation fails on every chain of run 10's netlists, after
placement as well as final: about half of the bits come out wrong from the
first compared edge, while the same script passes on run 9's final netlist
from three random starts. The chains trace with their planned lengths, and
every scan enable, clock and scan input of the placed netlist traces to its
port through buffers and clock gates only. Trial copies of the testbench on
the placed netlist showed all 16 chains passing with both resets held
released and with ``rst_core_n`` toggling alone, so the failure comes only
while ``rst_apb_n`` toggles during the shift. A copy of the placed netlist
without the port buffer on ``rst_apb_n``, which drives only the two RESETN
pins of the APB reset synchroniser, passed on all 16 chains with both resets
toggling. The cause was later found in the simulation's build, which
compiled run 9's netlist in place of the one named (R10 record, section 5),
so these trials only tell which copies happened to be read.

7 Not Done
==========

* The ECO stage's reroute (DRT-1231), so setup at SS and the slew limit are
  still missed.
* A clean ``make signoff`` from an empty build folder: run 10 ran its stages
  one by one in the same folder, with the flow at the commits of this
  record.
