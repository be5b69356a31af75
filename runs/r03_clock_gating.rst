=============================
R03 Clock Gates in Synthesis
=============================

The RTL instantiates clock gates only where it names an enable (about 120).
Every other enabled register was mapped as a flop with a feedback
multiplexer, and with 14,800 flops those multiplexers were a quarter of the
cells. Yosys's ``clockgate`` pass was added ahead of flop mapping, for groups
of four or more flops that share an enable, and the scan swap joins the
inferred gates' SE pins to ``scan_en``.

The run without gates is on RTL ``908b1ca`` and the run with gates on the
same RTL plus the route units' register copies of NODE and Z_MASK, which
came in at the same time. Both are at depth 8 and the slow corner, after
global placement and design repair and before timing repair, so the slack
difference is not the gates' alone.

==========================  ================  ================
Figure                      without gates     with gates
==========================  ================  ================
synthesised cells           93,525            69,808
ICG cells                   120               953
cells + macros (um2)        15,040            13,039
core (um)                   149.90 x 210.06   140.18 x 196.02
worst setup slack           -232 ps           -180 ps
==========================  ================  ================

The worst paths after the change end in the switch allocator's input
arbiters and the VC queues' grant flags, the one-cycle allocation loop that
the plan names as a risk. The cell count is still about 1.4 times the
planned 50,000.

Not checked here: the gating checks of the inferred gates after the clock
tree, and the scan shift through gated branches, which needs the tree.
