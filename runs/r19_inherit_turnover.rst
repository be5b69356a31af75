==================================================
 R19 VC Turnover Behind Inheriting Packets, Run 26
==================================================

A head that needs a new output VC behind a one-flit packet that inherits
its VC lost one cycle on run 25's RTL (finding 29 of the Chilkat-RTR Design
Review). The VC queue is mended, a bench case covers it, and run 26 lays out
the mended RTL from an empty build folder with ``make gds THREADS=8``. Run 26
had finished global routing and was stopped in detailed routing at the end
of a session.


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


3 Run 26
========

Run 26 starts from an empty build folder at the head's RTL with no flow
setting changed. Its figures so far are set against run 25's below, at SS
for setup and FF for hold.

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
=====================  ==========================  ==========================

The mend costs 780 synthesised cells, about one per cent. The worst placed
paths start at a registered lost bit or a queue's window and end at the
queues' early-request and next-VC flops and the VC allocator's busy flags,
the loop through VC allocation (571 endpoints below zero). The VC request of a head in the new mode
waits for the front tail's grant and its inheritance, which includes the
held link's lost bit, so that bit now reaches the request. Tree repair
closed setup as it did in run 25. Legalising the tree's 4,694 hold buffers
then cost 36.8 ps, where run 25 lost 7.4 ps. Each of global routing's two
rounds closed setup with 10 ps to spare, and each locked legalisation took
it back below zero: -4.0 ps after the first round's 1,314 resized cells, 113
buffers and 276 hold buffers, and -1.9 ps after the second's 145 resized
cells, 6 buffers and 10 hold buffers. Run 25 kept +9.5 ps at the same point,
so the ECO stage would start from a negative slack unless detailed routing
and its parasitics give some back.

The stage times so far, with 8 threads, are 1.1 min of synthesis, 1.0 min
of floorplan, grid, scan swap and spares, 6.7 min of global placement, 6.8
min of detailed placement, 1.0 min of clock tree and 65 min of tree repair,
which shared the machine with the bench's coverage and mutant runs for its
first 20 minutes, and 95 min of global routing and its two repair rounds,
which shared the machine with a CI run for 20 minutes.

Not done: detailed routing (stopped in its first pass), the ECO and final
stages, the views and the sign-off run of the head's RTL. The databases up
to global routing are saved in the build folder, and their stages are
redone only when their inputs change. The head is therefore not signed off, and
``head_layout`` stands in the pending list until a sign-off run passes on
this RTL.
