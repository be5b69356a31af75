==================================================
 R19 VC Turnover Behind Inheriting Packets, Run 26
==================================================

A head that needs a new output VC behind a one-flit packet that inherits
its VC lost one cycle on run 25's RTL (finding 29 of the Chilkat-RTR Design
Review). The VC queue is mended, a bench case covers it, and run 26 lays out
the mended RTL from an empty build folder with ``make gds THREADS=8``. Its
ECO stage needed three changes before the routed block met setup with every
net connected (section 4).


1 Cause and Mend
================

The bench case ``inherit_turnover_rate`` sends single-flit packets two in a
row to each output on one input VC, so that the second of each pair inherits
the first one's VC and the next head needs a new one. Every VC of the six
network inputs and both local classes are run with pairs, and zn VC 1, yp VC
2 and local class 0 with random outputs. On run 25's RTL, which is that of
commit 4f35c80, it fails with the line below.

::

  BENCH FAIL cycle 91100: inherit_turnover_rate: heads that need a new output
  VC behind an inherited one ran below 0.98 flit per cycle on the input: xp VC
  0, pairs of single flits at 0.668; xp VC 1, pairs of single flits at 0.668; ...

A head asked for its VC early from the second window slot when the front
flit was a tail, or from the third slot when the second packet already held
an early VC of its own. A one-flit packet that inherits holds no early VC,
because the allocator masks the held VCs for early requests. The head behind
it therefore asked only once the inheriting packet was at the front, and its
switch request came a cycle late.

The queue now also selects the third slot, a cycle ahead, when the front is a
tail and the second packet is a one-flit packet that can inherit the front
VC. That head asks only in the cycle in which the front tail is granted and
its VC is inherited, as the head behind a packet that holds its next VC
already did. The grant is held as the next VC and handed over at the
inheriting packet's tail. A first version also left the second-slot select
set in that cycle, so both slots asked at once with an OR of their ports, and
the bench's route check failed (``packet 3 from local VC 0 left on xp VC 0,
expected xn VC 0``). The second-slot select now yields to the third.

The rates on the input pins, over the case's 500-cycle window, are below.

=====================================  ==============  ==============
Part                                   Run 25's RTL    Head
=====================================  ==============  ==============
pairs, x and z input VCs               0.668           1.000
pairs, y input VCs                     0.666           1.000
pairs, local classes 0 and 1           0.666           1.000
random outputs, zn VC 1                0.874           1.000
random outputs, yp VC 2                0.834           1.000
random outputs, local class 0          0.880           1.000
=====================================  ==============  ==============

The case counts flits on the input pins less those that piled up in the
router during the window, because a 32-slot network VC otherwise hides a
slow router behind its filling buffer (pairs read 0.684 on the pins alone).
``vc_turnover_rate`` uses the same count and keeps 0.998 or more on every
part.


2 Bench
=======

``signoff run --only lock,design,bench,coverage,mutants`` on the head passes
every group. The bench passes 16 of 16 runs in 15.8 s of simulation, with
952.18 Gb/s and a head latency of 6 cycles. Coverage is 99.28% of lines and
95.42% of branches. Mutants are 30 of 30 drawn over all modules and 19 of 20
in control logic.

The survivor sticks the local-port term of the check that the packet behind
a tail goes to the held output VC at 0, in the logic of ``inherit_match``. The
route unit gives every head for the local port dateline bit 0, and a held
local VC takes its dateline bit from such a head, so the dateline compare
that remains gives the same answer and no input sequence can show the
mutant. This rests on reading the route unit and the queue, and sign-off's
proof did not decide it.

The case has these weaknesses. The node stands at (5, 5, 5) with two-hop
destinations, so no pair crosses a dateline. Each part drives one input VC
alone, so inheritance under contention is left to ``inherit_fairness``. The
random parts each use one fixed seed.


3 Run 26 to Global Routing
==========================

Run 26 starts from an empty build folder at the head's RTL with no flow
setting changed. Its figures are set against run 25's below, at SS for setup
and FF for hold.

=====================  ==========================  ==========================
Stage                  Run 25                      Run 26
=====================  ==========================  ==========================
synthesis              81,417 cells, 0.0% SLVT     82,197 cells, 0.0% SLVT
placement, SS setup    +0.1 ps, 60%                -24.1 ps, 60%
tree repair, setup     -76.0 to +0.076 ps          -131.9 to +0.135 ps
tree hold buffers      4,102 and 637 (shift)       4,094 and 600 (shift)
clock tree, SS setup   -7.3 ps                     -36.7 ps
clock tree, FF hold    +9.6 ps                     +9.3 ps
global route           0 overflow, 926,154 um      0 overflow, 933,969 um
round 1 setup repair   -43.6 to +6.5 ps            -51.5 to +10.0 ps
after round 1          -1.2 ps                     -4.0 ps
round 2 setup repair   -1.2 to +10.1 ps            -4.0 to +10.1 ps
after global routing   +9.5 ps, hold +9.6 ps       -1.9 ps, hold +8.8 ps
detailed routing       0 violations, 4 passes      0 violations, 7 passes
ECO, extracted start   -                           -18.2 ps, hold +3.4 ps
final stage            +11.5 ps, hold +5.7 ps      +7.2 ps, hold +5.2 ps
=====================  ==========================  ==========================

The mend costs 780 synthesised cells, about one per cent. The worst placed
paths start at a registered lost bit or a queue's window and end at the
queues' early-request and next-VC flops and the VC allocator's busy flags,
the loop through VC allocation (571 endpoints below zero). The VC request
of a head in the new mode waits for the front tail's grant and its
inheritance, which includes the held link's lost bit, so that bit now
reaches the request. Tree repair closed setup as it did in run 25.
Legalising the tree's 4,694 hold buffers then cost 36.8 ps, where run 25
lost 7.4 ps. Each of global routing's two rounds closed setup with 10 ps to
spare, and each locked legalisation took it back below zero: -4.0 ps after
the first round's 1,314 resized cells, 113 buffers and 276 hold buffers, and
-1.9 ps after the second's 145 resized cells, 6 buffers and 10 hold buffers.
Detailed routing ended with no violation after 7 passes and read -18.2 ps
once extracted.


4 ECO Stage
===========

The extracted routed block's worst paths run from the core reset's last
stage (``u_core_reset.stage[1]``, beside the south edge) through its buffer
tree to the gates of the Y and Z link outputs at the north edge, a span of
about 190 um against the outputs' 470 ps budget. One net of that tree,
``net20369``, carried the signal 120 um from ``place20369`` to
``place20368`` in 66 ps and reached it with a slew of 199 ps. The ECO stage
was finished four times on the same routed database, each time with one
more change, since each result showed a fault of the one before.

=========================================  ============================  ==============================
ECO stage                                  Flow, final stage             Fault found
=========================================  ============================  ==============================
one pass (run 26 as started)               -0.0 ps with both corners     the pass's estimate (+9.0 ps)
                                           loaded, -1.7 ps at SS alone   missed its reroute by 10.7 ps
second pass on a new extraction            +10.1 ps                      ``net20369`` open: repair took
                                                                         its wire and left its pins
                                                                         alone, so it was not rerouted
lost wires routed again                    -13.2 ps                      the new route of ``net20369``
                                                                         was slower, and resizing could
                                                                         not mend it
long wires split, lost wires restored      +7.2 ps, hold +5.2 ps         none
=========================================  ============================  ==============================

The slow-corner-alone figure of the first row was read in a session of its
own, which measures the port budgets' mean clock arrival as sign-off does
(section 5). The first sign-off run, on the second row's build, failed the
``lvs``, ``routing`` and ``parasitics`` groups on the one open net
(``place20367/A on M1 at 123.093 79.515 um does not reach _094910_/B``) and
passed every other group that it reached, ``drc``, ``gatesim``, ``bench``,
``coverage`` and ``mutants`` among them. It was stopped in its timing audits
once the fault was known.

The ECO stage now works as below (Chilkat-RTR Specification, section 9.9).

* It runs in two passes. The second extracts the first one's routed result
  and repairs from there, since the first times its new nets on estimates.
* Before repair, each pass splits every wire that takes over 30 ps from its
  driver to a load on a path under the setup margin at SS, with a BUFx12f
  halfway to that load, which drives the load and the net's other loads
  within 45 um of it.
* A net whose wire repair took while leaving its pins and cells as they were
  gets its wire back from the calls recorded before repair. A net whose pins
  or cells changed is routed again. The stage fails when a net that had a
  wire before repair has none at its end.

The log lines of the final ECO stage are below.

::

  eco: 5_3_eco from 5_2_route
  eco: worst setup slack -18.2 ps, worst hold slack 3.4 ps, 0 slew and capacitance violations
  eco: wire of net24468 split at (22.3, 107.3) um ahead of 97 of its loads, 81.1 ps to the path's load
  eco: wire of net20369 split at (80.2, 122.8) um ahead of 2 of its loads, 66.0 ps to the path's load
  worst setup slack slow  10.0
  eco: 8 cells and 16 nets changed, 99220 routed nets kept
  eco: 5_4_eco from 5_3_eco
  eco: worst setup slack -12.4 ps, worst hold slack 5.2 ps, 0 slew and capacitance violations
  eco: 0 long wires split
  worst setup slack slow  6.7
  eco: 15 cells and 24 nets changed, 99212 routed nets kept
  eco: 99212 of 99212 kept nets have their wires unchanged; 0 gave way at markers and were routed again

The split alone did not gain: the first pass estimated +10.0 ps and its
extraction read -12.4 ps, with the reset path 14.2 ps short at SS alone,
because repair kept ``place20369`` at BUFx6f ahead of the new buffer. The
second pass resized ``place20369`` to BUFx12f and 14 gates and port buffers
of the same outputs, and the final stage read +7.2 ps. No net lost its wire
in this build's repair, so the restore of a lost wire was not exercised;
the first pass's repair gave the same 5_3_eco.odb, bit for bit, in two
builds before the split was added. The end check that every wired net keeps
a wire has not been seen to fail on a bad database.

The first pass ran in 7.7 min, the extraction in 0.7 min, the second pass in
8.2 min and the final stage with the GDS in 6.6 min, on 14 threads for the
ECO and 8 for the rest, with a sign-off run of the previous build sharing
the machine. The last build was made in a second build folder, a copy of the
first up to detailed routing, so that sign-off could finish on the first.

The final netlist has 98,414 standard cells: 61,176 logic, 15,983 flops,
880 clock gates, 1,694 clock tree cells, 4,981 hold buffers, 9,668 repair
buffers, 2,041 port buffers, 815 ties and 1,176 spares in 84 groups (run
25: 87 groups, since the spare stage places its groups over the control
units' placed boxes). 3,439 are SLVT (3.5%).


5 Sign-off
==========

``make views`` and ``make views-copy`` ran first, so that sign-off's rebuilt
check compares ``views/`` with the views of the same database. ``make
signoff-run JOBS=8 SIGNOFF_FLAGS=--record`` on the last build passed every
check in 3,839 s on 8 jobs::

  PASS  lvs          7 of 7 items passed, 297 s
  PASS  slack        42 of 42 items passed, 679 s
  PASS  routing      5 of 5 items passed, 1573 s
  PASS  drc          3 of 3 items passed, 1713 s
  PASS  sdc          23 of 23 items passed, 3839 s
  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

It renewed ``runs/signoff.csv``. The pending list then held only
``placed_cells``. Its figures are set against run 25's below.

==========================  ==========================  ==========================
Figure                      Run 25                      Run 26
==========================  ==========================  ==========================
setup func SS               +11.5 ps                    +9.1 ps
setup func TT / FF          +141.1 / +207.5 ps          +111.3 / +169.6 ps
setup shift SS              +896.6 ps                   +873.2 ps
hold SS / TT / FF           +19.3 / +11.8 / +5.7 ps     +21.8 / +14.5 / +6.6 ps
clock slew at TT            56.7 ps                     57.4 ps
port_skew_ns                49.4 ps                     67.0 ps
static IR drop              2.56% (17.9 mV)             2.06% (14.4 mV)
power                       146.1 mW                    145.8 mW
utilisation                 63.5%                       63.7%
wire length                 744,612 um                  751,803 um
placed cells                98,011                      98,414
SLVT share (own script)     2.7%                        3.5%
==========================  ==========================  ==========================

The worst setup path at every corner is the core reset's path from
``u_core_reset.stage[1]`` to ``link_yp_tx_valid``; register to register the
worst is +10.0 ps at SS, from a VC queue's window in ``g_input[3]`` to the VC
allocator's busy flag 9. The worst hold at FF, +6.6 ps, ends at a flit
buffer's write data in ``g_input[0]``. The bench passed 16 of 16 runs and
caught 30 of 30 mutants and 19 of 20 in control logic, with the survivor of
section 2. Equivalence rested 60 of 50,747 compare points on 20,000 random
cycles. The views in the parent were within the tolerance at every port and
corner, at most 7.9 ps pessimistic and none optimistic.

The project's own checks (``make -k signoff-scripts``) ran beside it and
passed: no don't-use cell in the eight netlists from synthesis to the final
one nor in the hand-off netlist, 3.5% SLVT (3,439 of 98,414), the floorplan
check at 63.7% against a bound of 64.0%, the spare check on all 1,176
spares, the shift simulation of all 16 chains from 3 seeds and the
four-state run. The clock report is below.

::

  clock     corner  group    count    min_ps   mean_ps    max_ps   skew_ps
  clk_core  slow    all      16061     328.5     362.9     430.0     101.5
  clk_core  slow    port      1939     328.5     352.1     382.2      53.7
  clk_core  fast    all      16061     199.4     221.0     260.0      60.6
  clk_core  fast    port      1939     199.4     215.7     233.4      34.0

At SS the latest port register is clocked 30.1 ps after the port registers'
mean, within 5% of the period (47 ps). ``make release`` was not run, because
the pending list still holds ``placed_cells``.


6 Stage Times and Checksums
===========================

The stage times, on 8 threads unless given, are 1.1 min of synthesis, 1.0
min of floorplan, grid, scan swap and spares, 6.7 min of global placement,
6.8 min of detailed placement, 1.0 min of clock tree and 65 min of tree
repair, which shared the machine with the bench's coverage and mutant runs
for its first 20 minutes, 95 min of global routing and its two repair
rounds, which shared the machine with a CI run for 20 minutes, and 43.4 min
of detailed routing on 14 threads.

``make stage-hashes`` gave the SHA-1 sums below for run 26, so that a second
build of this commit can be compared stage by stage. The full list of 37
files is in the build folder's ``reports/stage_hashes.txt``.

::

  e5695cfaa5e242c5ff2df5dd70f48ac9935c00fa  1_synth.v
  326b85aabdf77658f360e57cc9f8e6dfc40e816e  3_place.odb
  6820dd218c919195f5c3f8aa825191d9ad465ecb  4_cts.odb
  3369e593d93352b28b29f0e491382c1c5145f6c6  5_1_grt.odb
  0ef201c19b614711e06eb140c355deb1c0089975  5_2_route.odb
  42f489ab2f7a09e065da30246e06e35ffa09cda0  5_3_eco.odb
  a736e28371da695c33f6fe4386ea789443074195  5_4_eco.odb
  215be4657dd303e1457987289a45ed38d30bdfad  6_final.v
  8595507ca4ee6edba34ae6c0f1710524be6fd880  6_final.gds
  625173c0ce09d031c453381b9de9b9af0e544b70  handoff/chilkat_rtr.lef
  6cef354a78355dff5d528995d37dade98c35073b  handoff/chilkat_rtr.v

The abstract equals run 25's, since outline and pins are unchanged.
