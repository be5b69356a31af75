=============
Run Table
=============

Each run of the flow that decided something is listed below, newest last,
with a record of its own where it changed the design or the flow. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the macros
and 28 ps of setup uncertainty, with ideal clocks up to run 6. Hold, routing
overflow and DRC are not measured before the clock tree and routing.

The table gives the stage reached and the main figures of each run.

===  ==========  ===================  =========  =========  =====  ========  ======  =============  ==========================
Run  RTL         Stage reached        WNS (ps)   TNS (ns)   Hold   Overflow  DRC     Cells          Record
===  ==========  ===================  =========  =========  =====  ========  ======  =============  ==========================
1    cddd5b5+    synthesis, 4 depths  n/a        n/a        n/a    n/a       n/a     82,834 to      r01_trial_synthesis.rst
                                                                                     104,787
2    cddd5b5+    detailed placement   -19.7      -2.8       n/a    n/a       n/a     about 95,000   r02_first_placement.rst
3    811636b+    detailed placement   -346       -144       n/a    n/a       n/a     95,141         r02_first_placement.rst
4    908b1ca     detailed placement   -11.5      -0.33      n/a    n/a       n/a     93,694         r02_first_placement.rst
5    908b1ca+    global placement     -180       n/a        n/a    n/a       n/a     69,808 synth   r03_clock_gating.rst
6    f823979     detailed placement   +0.9       0          n/a    n/a       n/a     71,282         r04_placed_timing_met.rst
7    pre-epoch   global routing       +0.04      n/a        +10    0         n/a     n/a            r05_clock_tree_trial.rst
8    ce4c253     first routing pass   -15.4      -0.21      +6.3   0         30,998  71,036 synth   r06_credit_epoch_layout.rst
9    7965e22     GDS, sign-off run    -8.4       -0.008     +3.5   0         24,539  84,953         r07_first_routed_signoff.rst
10   00779a6     GDS, sign-off run    -7.3       -0.007     +3.3   0         0       83,689         r08_grid_tree_routing.rst
11   00779a6     detailed routing     +7.4       0          +9.8   0         n/a     n/a            r10_closure_run.rst
12   00779a6     GDS, sign-off run    +13.7      0          +3.4   0         0       83,715         r10_closure_run.rst
13   00779a6     GDS, sign-off run    +15.9      0          +5.1   0         0       85,229         r12_release_1_1.rst
14   00779a6     detailed routing     +8.0       0          +9.8   0         0       n/a            r12_release_1_1.rst
15   00779a6     ECO trial, sign-off  +15.9      0          +5.5   0         0       n/a            r13_held_wires.rst
                 router and LVS
16   00779a6     detailed routing     +8.0       0          +9.8   0         n/a     n/a            r13_held_wires.rst
17   00779a6     GDS, sign-off run    +14.0      0          +5.2   0         0       85,229         r13_held_wires.rst
18   00779a6     views                +15.8      0          +5.2   0         0       85,229         r13_held_wires.rst
19   00779a6     GDS, sign-off run    +14.0      0          +5.2   0         0       85,229         r14_engineering_change_1.rst
20   00779a6+    change 1, sign-off   +13.1      0          +4.9   0         0       85,229         r14_engineering_change_1.rst
21   00779a6+    change 1, sign-off   +15.7      0          +4.9   0         0       85,229         r15_exact_held_metal.rst
22   b2e02be     first routing pass   +8.5       n/a        +10.0  0         n/a     74,032 synth   r16_revision_b.rst
23   21335c0     GDS, sign-off run    +5.0       0          +5.8   0         0       88,860         r16_revision_b.rst
24   777d698     global routing       -57.2      n/a        +9.6   0         n/a     97,787 tree    r17_revision_b_mends.rst
25   0662316     GDS, sign-off run    +11.5      0          +5.7   0         0       98,011         r18_head_layout.rst
26   12eb632     GDS, sign-off run    +9.1       0          +6.6   0         0       98,414         r19_inherit_turnover.rst
===  ==========  ===================  =========  =========  =====  ========  ======  =============  ==========================

Run 5 is timed before timing repair. Runs 2 to 4 are after repair in
detailed placement. From run 7 the clocks are propagated through the built
tree, and hold is the worst slack at FF in ps. Run 7's slack is after the
clock tree's repair, before it was stopped in global-route repair. Run 8's
slack is after global routing, and its DRC figure is the detailed router's
count after its first pass, which was not followed by repair. Run 9's slack
is after filler and extraction in the flow, and its DRC figure is again the
detailed router's count after its single pass. Run 10's slack is sign-off's,
and its DRC figure is the detailed router's count at the end of its repair
passes. Run 11 was stopped in detailed routing by the machine's
replacement, and its slack is after global routing. Run 12's slack is
sign-off's, after the ECO stage's reroute, and its DRC figure is the ECO
router's count at its end. Runs 13 and 14 are two clean builds of the release 1.1 commit,
with the spare cells and the patching ECO. Run 13's slack is sign-off's after the final
stage's clock slew swap, and its DRC figure is the ECO router's count at its end. Run 14
was stopped at detailed routing beside run 13 and routed alone afterwards, to compare its
stages with run 13's. Its slack is the flow's after global routing, and its DRC figure is the
detailed router's count at its end. Run 15 is the ECO around held wires tried on run 13's routed
database, and its slack is the flow's after the final stage. Run 16, a third clean build of
release 1.1's flow, parted from runs 13 and 14 at tree repair and was stopped in detailed
routing, and its slack is the flow's after global routing. Run 17 is the build of release
1.2, which kept run 16's stages up to the clock tree, and its slack is sign-off's. Run 18
repeated run 17's stages from tree repair to the views and gave the same files, and its
slack is the flow's after the final stage. Run 19 is a clean build of release 1.2 in a
folder that started empty, whose 14 hand-off views equal release 1.2's, and its slack is
sign-off's. Run 20 is engineering change 1 on run 19's final database, with the patched RTL
(00779a6+), and its slack is sign-off's; its DRC figure is the change's routing rounds,
which end with no marker. Run 21 repeated the change with the held metal made exact, and its
slack is sign-off's; its DRC figure is again that of its routing rounds. Run 22 laid out revision B's
first RTL and was stopped in its first detailed-routing pass when the link protocol model
found a fault, and its slack is the flow's after global routing. Run 23 is the first full build
of revision B in a build folder that started empty, and its slack is sign-off's after the
final stage's hold-buffer swap. Its whole sign-off run before the swap missed setup by
4.8 ps. Run 24 lays out the mended RTL and was stopped by the session's end in the repair
after global routing. Its slack and hold are the flow's after the clock tree, and its cell
count is after the tree. Run 25 is the first full build of the head's RTL in a build folder
that started empty, with global routing's locked legalisation (R18 record), and its slack
is sign-off's. Run 26 lays out the head's RTL with the mend of finding 29 from a build folder
that started empty. Its ECO stage was finished four times on the same routed database, the
last with the two passes, the long-wire split and the wire check of the R19 record, and its
slack is sign-off's on that last build. Cell counts are
placed standard cells, or synthesised cells where marked.

The wall time of each stage of the routed runs is given below, with the
thread count of each. Run 9's first detailed-routing pass was not followed
by repair, and its synthesis start was not logged. Run 12 ran on a newer
machine of the same size (15 cores), with no other run beside it.

==============================  =================  =================  =================  =================  =================  =================
Stage                           Run 9              Run 10             Run 12             Run 13             Run 17             Run 19
==============================  =================  =================  =================  =================  =================  =================
synthesis                       n/a                2.5 min, 1         1.5 min, 1         1.9 min, 1         1.5 min, 1         1.0 min, 1
floorplan, grid and scan swap   3 min, 8           1.4 min, 6         0.8 min, 8         0.9 min, 8         0.6 min, 8         0.5 min, 8
spare cells                     none               none               none               0.9 min, 8         0.5 min, 8         0.4 min, 8
global placement                15 min, 8          13.6 min, 6        6.8 min, 8         9.1 min, 8         7.1 min, 8         5.9 min, 8
detailed placement              4 min, 8           5.2 min, 6         2.5 min, 8         3.4 min, 8         2.6 min, 8         2.3 min, 8
clock tree                      3 min, 8           1.3 min, 8         0.7 min, 8         1.0 min, 8         0.7 min, 8         0.7 min, 8
tree repair                     27 min, 8          24.9 min, 8        15.1 min, 8        16.3 min, 8        12.3 min, 8        11.2 min, 8
global routing and repair       44 min, 8          43.5 min, 8        32.7 min, 8        43.6 min, 8        34.7 min, 8        29.7 min, 8
detailed routing                62 min, 14 (1)     78 min, 14 (6)     45.9 min, 14 (5)   43.1 min, 14 (6)   39.3 min, 14 (7)   38.1 min, 14 (6)
ECO                             none               stopped at 29      80.7 min, 14 (5)   31.0 min, 14 (4)   11.8 min, 14 (3)   12.8 min, 14 (3)
                                                   min
filler, extraction and GDS      4 min, 8           4 min, 14          4.9 min, 8         4.7 min, 8         5.2 min, 8         4.6 min, 8
views                           n/a                n/a                5.4 min, 8         6.2 min, 8         7.3 min, 8         6.2 min, 8
whole sign-off run              141 min, 3         74 min, 10         52 min, 10         35 min, 10         38 min, 10         33 min, 6
==============================  =================  =================  =================  =================  =================  =================

The figure in parentheses is the number of routing passes. Run 12's ECO
figure is its whole reroute; two earlier patched reroutes of about 27
minutes each stopped with DRT-1231 (R10 record, section 6). Run 13's ECO
patched the routed block, and its stages up to detailed routing shared the
machine with run 14 and, until global routing, with other trials. Run 17's
stages up to the clock tree are run 16's, its tree repair and global
routing shared the machine with run 18 and an ECO trial, and its ECO figure
in parentheses counts routing rounds around held wires. Its whole sign-off
run shared the machine with the release run. Run 19's times come from its
files' dates, its tree repair and later stages shared the machine with the
change's trials and the bench, and its sign-off ran on 6 jobs beside them.

Run 23's stage times, from its files' dates, are below. Its tree repair,
global routing and detailed routing shared the machine with the testbench's
coverage and mutant runs, and its ECO and final stage ran a third and a
second time after the fixes of the R16 record; the times given are those of
the runs that were kept.

==============================  =================
Stage                           Run 23
==============================  =================
synthesis                       1.0 min, 1
floorplan, grid and scan swap   0.5 min, 8
spare cells                     0.5 min, 8
global placement                6.0 min, 8
detailed placement              4.4 min, 8
clock tree                      0.9 min, 8
tree repair                     23.4 min, 8
global routing and repair       48.7 min, 8
detailed routing                50.2 min, 14 (4)
ECO                             9.2 min, 14 (1)
filler, extraction and GDS      6.1 min, 8
views                           5.6 min, 8
whole sign-off run              about 40 min, 8, beside the release run
==============================  =================

Run 26's stage times, from its files' dates, are below, for the stages that
were kept. Its tree repair shared the machine with the bench's coverage and
mutant runs for 20 minutes, and its global routing with a CI run for 20
minutes. The ECO figure is the last build's two passes and the extraction
between them, which shared the machine with the sign-off run of the build
before; its parentheses count each pass's routing rounds.

==============================  =================
Stage                           Run 26
==============================  =================
synthesis                       1.1 min, 1
floorplan, grid, scan swap      1.0 min, 8
and spare cells
global placement                6.7 min, 8
detailed placement              6.8 min, 8
clock tree                      1.0 min, 8
tree repair                     65 min, 8
global routing and repair       95 min, 8
detailed routing                43.4 min, 14 (7)
ECO                             16.6 min, 14 (1, 1)
filler, extraction and GDS      6.6 min, 8
views                           7.7 min, 8
whole sign-off run              64 min, 8
==============================  =================
