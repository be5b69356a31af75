=====================================
R16 Revision B, Layout and Sign-off
=====================================

Revision B is the RTL of release 2.0: revision A with engineering change 1
in the RTL and both errata fixed (Chilkat-RTR Specification, section 13).
Run 22 laid out its first RTL to see the new logic's timing and was stopped
in detailed routing when the link protocol model found a fault in the rule
for clearing OVERRIDE.lost. Run 23 is the release build of the fixed RTL
(commit 21335c0), from an empty build folder with ``make signoff``, on the
flow and settings of release 1.2. No flow setting was changed.


1 Run 22, First RTL
===================

Synthesis gave 74,032 cells against revision A's 72,436. The new logic is
the lost copies in each input unit and the VC allocator, the queue-front
drop and its per-port event, the dropped-head count of each link, the
registered FLUSHED events with their sums and a 32-bit adder a port, and the
tails dropped by the output units. The placement repair started from
-252 ps (run 17: -127 ps), at a VC queue's grant register, whose logic now
also holds the lost stop, and ended at -0.2 ps (run 17: +0.1 ps). After
that the stage figures matched revision A's, so the new logic did not set
the period.

=====================  ==========================  ==========================
Stage, SS setup        Revision A (run 17)         Revision B, run 22
=====================  ==========================  ==========================
detailed placement     +0.1 ps                     -0.7 ps
tree repair            -4.2 ps                     -0.9 ps
global routing         +8.0 ps                     +8.5 ps
=====================  ==========================  ==========================

At placement the worst clk_core endpoints were the switch allocator's
round-robin pointers (-0.7 ps, as in revision A), the new ``drop_lost``
flags of the VC queues (+0.02 ps) and ``link_yn_rx_credit[0]`` (-0.07 ps).
The model's fault, which changed ``ckr_link_fsm.sv``, is given in the
Chilkat-RTR Specification, section 10.4 (variant link_lost_clear_down).
Run 22 was stopped at 05:08 in its first routing pass, and its folder was
set aside so that run 23 started from an empty one.


2 Run 23, Release Build
=======================

Run 23 repeated run 22's stages on the fixed RTL. Synthesis gave 74,107
cells. The stage figures are below, with the flow's extraction at SS and
FF after routing.

=====================  =============  =============
Stage                  SS setup       FF hold
=====================  =============  =============
detailed placement     -0.1 ps        n/a
tree repair            -9.6 ps        +9.5 ps
global routing         -6.3 ps        +6.7 ps
detailed routing       +2.9 ps        +0.3 ps
ECO repair             +10.9 ps       +5.2 ps
=====================  =============  =============

Global routing's repair reached +10.1 ps, and its hold repair (218
buffers) and legalisation took it back to -6.3 ps, on the route unit's
path from an arriving register through the ring entry decision into a VC
queue's window (the same path as in revision A, its launch clock 72 ps
after its capture clock behind the arriving register's clock gate).
Detailed routing ended with 0 violations after 4 passes and gave back 9
ps, as earlier runs did. The ECO changed 21 cells and 41 nets.

The ECO's routing rounds then failed twice. In the first try, round 1 left
17 markers, and at one of them, an M2 corner spacing between the new net
``net25941`` and the held net ``_003005_`` beside a pin, every net had pin
metal near a blockage, so the stage stopped::

  Error: eco.tcl, 195 marker_move: every net at marker {{Corner Spacing} M2
  30605 118620 30622 118638 {_003005_ net25941}} has pin metal near a blockage

With that marker's own blockage left out, the second try rerouted the new
net in rounds 2 to 4, and each round's route reported 0 markers while the
check of the whole design found the same corner again, so the stage would
have stopped after round 4. This is the fault that the R15 record found in
engineering change 1's rounds: the router saw held wires of shape type NONE
as longer than they are and missed the corner. The release flow's
``eco_route.tcl`` had kept the old held wires, so that release 1.2 built as
before. Revision B now holds exact metal in the same way (core wires and
held patches), and the fallback for a marker whose nets all have pin metal
near a blockage stays in ``eco_rounds.tcl``.

With exact held metal the ECO's first round left no marker, and all 89,665
kept nets kept their wires. Sign-off of that database (``make signoff`` on
the same folder, with ``--record``) then failed by one endpoint::

  fail setup/func/SS: -0.004784 ns (at least 0), link_yp_rx_data[90] to
  g_input[2].u_input.arrive_data[90]$_DFFE_PP_/D

The path runs through five BUFx2 hold buffers, and the flow read it at
+18.2 ps, 23 ps more than sign-off. The final stage's new step
(``flow/setup_swap.tcl``) moved the five buffers to the L threshold, which
keeps their outline and wires, and the flow then read the path at +100.6 ps
with +68.3 ps of hold at FF. The final stage, GDS and views were rebuilt,
and the recorded run and the release run ended as below.

::

  SIGNOFF PASS chilkat_rtr: 29 passed; not applicable: frozen, antenna,
  levels, faults, record
  SIGNOFF PASS chilkat_rtr: 30 passed; not applicable: frozen, antenna,
  levels, faults                                    (release run)

=====================  ==========================  ==========================
Item                   Before the swap             After the swap
=====================  ==========================  ==========================
setup func SS          -4.8 ps                     +5.0 ps
setup func TT / FF     +145.8 / +211.1 ps          +145.8 / +211.1 ps
setup shift SS         +764.1 ps                   +764.1 ps
hold SS / TT / FF      +18.9 / +13.4 / +5.8 ps     +18.9 / +13.4 / +5.8 ps
=====================  ==========================  ==========================

The project's own checks passed on the final netlist: no don't-use cell in
any of the seven netlists, the floorplan check with 16 chains,
the spare check, the clock report, the scan shift of all 16 chains from
three seeds and the four-state run. The SLVT share script printed 1.9%,
but its recipe takes the status of ``tee`` and so could not have failed. Run 23 is one build folder that started
empty, not one uninterrupted ``make signoff``: the ECO and the final stage
were rerun after their fixes, and the sign-off runs were started by
``make signoff-run`` and ``make release``. No second build was made, and the
stage checksums were not recorded. Revision B is therefore not signed off
by run 23, and the setup miss stands in the pending list.


