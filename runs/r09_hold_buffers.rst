==============================
R09 Hold Buffers of Run 10
==============================

Run 10 placed 4,092 hold buffers in the tree repair and 155 more in global
routing, all of them BUFx2 RVT, and ended at 83,689 standard cells against
the planned 80,000. The buffers of the tree stage were classed on run 10's
tree database (``4_cts.odb``) by ``scripts/hold_census.tcl``, with both
corners and placement parasitics. The script follows each buffer to the pins
that it delays, takes all buffers out and times every such pin for hold at FF
without them. Global routing and the final database were not classed.

1 Classes
=========

The table gives the hold buffers of the tree stage by the path that they
sit on. A buffer ahead of pins of several classes counts once, for most of
its pins.

====================================  =========  =========
Class                                 Buffers    Pins
====================================  =========  =========
input port to register                2,867      1,003
scan SI                               1,013      872
register to register, one unit        143        142
register to register, across units    36         36
into a macro                          33         33
clock-gate enable                     0          0
register to output port               0          0
hold buffers in all                   4,092
====================================  =========  =========

Of the input port buffers, 2,277 delay the arriving registers of the six
input units (``arrive_data``), 323 the injection entry and 120 the APB held
data and address. Almost every input pin carries two or three buffers, and
2,074 of the buffers stand between a pin and its port buffer.

2 Causes
========

An input path is timed from the register mean, since its minimum budget is
0 ps, and at FF the data reach the capturing register 3.2 ps after the mean
on average. The capturing registers are clocked 3.3 ps after the mean on
average and up to 31.6 ps after it, their hold time is 4.2 ps, and the
uncertainty and repair margin add 18 ps. Each input therefore needs about
22 ps of delay. A BUFx2 RVT gives 12 to 13 ps at FF in place, so most inputs
get two or three buffers, 2.9 on average.

Scan SI pins are joined straight to the previous flop's Q. Without buffers
the data reach an SI pin 4.9 ps before its own clock edge on average, and up
to 39 ps before it where the chain joins flops of different tree branches.
Of the 1,031 buffers on SI pins, 682 are on pins that meet hold without any
buffer and fail only the 10 ps margin.

The resizer picks its hold buffer by delay per area, which gives BUFx2 RVT.
The Liberty delays at FF, at 10 ps input slew and 1.44 fF load, are listed
below with the area of each cell.

==================  ===========  ==========  ====================
Cell (RVT)          Rise (ps)    Fall (ps)   Area (um2)
==================  ===========  ==========  ====================
BUFx2               14.4         15.0        0.0729
BUFx3               13.1         13.8        0.0875
BUFx4               19.5         20.5        0.1021
BUFx5               16.9         17.7        0.1166
BUFx8               18.9         19.7        0.1750
HB4xp67 (banned)    35.2         42.6        0.1021
==================  ===========  ==========  ====================

BUFx4 gives a third more delay than BUFx2 at nearly the same area per
picosecond, so an input that needs 22 ps takes one or two buffers instead of
two or three. The kit's hold buffers would need fewer still, but they are
below x1 drive and stay on the don't-use list.

Clocking the input registers earlier was not tried. The arriving registers
write the flit-buffer macros, which are clocked 42 to 53 ps ahead of the
register mean at FF, so every picosecond taken from their input hold is
taken from the macros' write hold as well.

3 Trial
=======

The hold buffers were taken out of ``4_cts.odb`` and hold was repaired again
as the tree stage does, with 10 ps of margin at FF, then legalised
(``scripts/hold_trial.tcl``, 1 to 3 threads). The trial with BUFx4 RVT as the
only buffer is set by ``HOLD_BUFFER``. Slack is with placement parasitics.

The table gives run 10's tree stage beside both trials.

===========================  ===========  ===========  ===========
Figure                       Run 10       BUFx2 RVT    BUFx4 RVT
===========================  ===========  ===========  ===========
hold buffers                 4,092        3,437        2,910
cell area (um2)              16,109       16,061       16,107
setup WNS at SS (ps)         -11.3        -3.5         -7.8
setup TNS at SS (ps)         n/a          -3.5         -31.6
hold WNS at FF (ps)          +8.6         +7.8         +9.5
hold WNS at SS (ps)          +16.3        +16.4        +16.3
===========================  ===========  ===========  ===========

BUFx4 saves 527 cells against the same repair with BUFx2, but the larger
input load of its cells costs 4.3 ps of setup at SS, so the flow is left
as it is. The repair with BUFx2 on the legalised database placed 655 fewer
buffers than run 10's own repair, which ran before legalisation and directly
after setup repair. The cause of that difference was not isolated.

The clock tree is the same in every column, since hold repair adds cells on
data nets only.

4 Not Checked
=============

The trials stop at the tree stage. Global routing, detailed routing and
sign-off were not run, so neither the hold buffers of global routing nor
the routed slack of either choice is known. The port skew was not measured
again.
