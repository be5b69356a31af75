========================================
R02 First Placement and Route-Path Fixes
========================================

The flow through detailed placement was run on the full RTL at depth 8 with
the slow corner, ideal clocks, 5% derates and 28 ps of setup uncertainty.

Cause
=====

The first RTL placed at -306 ps before repair and -19.7 ps after it. A later
change to VC inheritance (``811636b``) used the route of a head in the cycle
that the head was written, and the worst path grew to about 50 gates:

::

  g_input[0].u_input.node_z -> route decision (ring distance, mask check)
    -> ckr_vc_queue write_onehot & hold_port -> release_vc -> flush
    -> g_flush pending + $countones(flushed)      1,234 ps of 884 ps allowed

That run placed at -779 ps before repair and -346 ps after it, with 2,415
failing endpoints.

Fix
===

The route now ends in the side array and the VC's window before any queue
decision reads it, a late inheritance is settled a cycle later from the
registered route, the flush flags are registered ahead of their count, and
the injection and output credit counts are prepared before the grant picks
one. The route unit decides ring entry for each dimension in parallel and
chooses the dimension last. None of these changes the pins' behaviour, which
a cycle-by-cycle comparison of old and new RTL over 44 bench runs confirmed.

=================================  ===========  ===========
Figure                             before       after
=================================  ===========  ===========
worst path, synthesised netlist    -452 ps      +155 ps
WNS before placement repair        -779 ps      -232 ps
WNS after detailed placement       -346 ps      -11.5 ps
TNS after detailed placement       -144 ns      -0.33 ns
synthesised cells                  96,861       93,525
=================================  ===========  ===========

The remaining paths run from the NODE register through the route units into
the side arrays (wire delay over a fan-out of about 140 flops), from the
link state into the switch allocator's input arbiters, and through the
reset gate of the port outputs.
