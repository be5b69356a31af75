==================================
R04 Placed Timing Met at 941 ps
==================================

This run is the CI flow on a clean checkout of commit ``ba6bd50`` (RTL as
at ``f823979``), with clock gates inferred in synthesis, the route units'
register copies of NODE and Z_MASK, a separate reset synchroniser for the
port output gates, and the switch allocator's link mask held in a flop of
the link state machine. It ran ``make ci`` end to end in 1,760 s on 8
threads for the flow and 8 cores for sign-off's simulations.

The repair log of detailed placement shows the worst path moving from the
VC allocator's busy flags to a VC queue's held port, and closing:

::

  Iter | Removed | Resized | Inserted | Cloned | Pin   |  WNS     |  StTNS   | Viol | Worst
     0*|       0 |       0 |        0 |      0 |     0 | -158.721 | -15212.2 | 1557 | u_vc_alloc.busy[25]/D
  final|       3 |     534 |       30 |      4 |    29 |    0.031 |  -8000.0 |    0 | g_input[2]...hold_port[0]/D
  worst slack max 0.9

The table compares the run with R02's last placed run, which had no
inferred clock gates.

=================================  ================  ================
Figure                             R02 (908b1ca)     R04 (f823979)
=================================  ================  ================
synthesised cells                  93,525            69,735
placed standard cells              93,694            71,282
WNS before timing repair           -232 ps           -159 ps
WNS after detailed placement       -11.5 ps          +0.9 ps
TNS after detailed placement       -0.33 ns          0
utilisation after placement        52.2%             53.0%
core (um)                          149.90 x 210.06   140.02 x 196.29
SLVT share of placed cells         2.0%              0.6%
don't-use instances                0                 0
=================================  ================  ================

The bench passed all 15 items (952.18 Gb/s, head latency 6 cycles), the
mutants caught 26 of 30 and 19 of 20 control mutants, the floorplan check
passed with 16 chains (15 of 981 or 982 flops on ``clk_core``, 89 on
``clk_apb``), and ``signoff run --early`` on the global placement passed
lock, placement, exceptions, constrained and sdc.

Not checked: the clock tree, hold at the fast corner, routing, IR drop and
every check of a whole sign-off run. The slack is with ideal clocks and
placement parasitics only. The four surviving mutants and one control
survivor (VC allocator late release, an arbiter's reset value, a flush flag
of one VC, a VC queue's next-entry flag and an output unit's link-reset
latch) have no better test yet.
