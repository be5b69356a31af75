===================================
R06 Credit-Epoch RTL Through Layout
===================================

This run took the RTL of the credit-epoch change (merge ``ce4c253``, both
RTL branches) from synthesis through detailed routing with the stages of
R05 and two fixes that R05 asked for: ``scan_en`` buffered at global
placement, and scan chains that keep each clock gate's flops together. The
flow ran stage by stage on 8 threads (12 for detailed routing) in the local
build folder. Three RTL changes that came later from the Murphi models
(WAKING held to its eighth cycle, DOWN's sleep request waiting for the
credits, and the wake of a DOWN link under an allocated packet, 24 lines of
``ckr_link_fsm``) are not in this layout.

The outline and the stages are summarised below. Slack is at SS for setup and
at FF for hold, with 5% derates, 10% on the macros and 28 ps and 8 ps of
uncertainty.

===========================  ===========================================
Item                         Run 8
===========================  ===========================================
synthesised cells            71,036 (9,586 um2), 0 don't-use, 0 SLVT
core                         140.67 x 197.10 um, aspect 1.401
die                          144.99 x 201.42 um
starting utilisation         48%
after placement              54%, setup +1.8 ps (ideal clocks)
after the clock tree         60%, setup -10.4 ps, hold +6.5 ps
after global routing         61%, setup -15.4 ps, hold +6.3 ps
===========================  ===========================================

The clock tree put the register mean at 459 ps at SS and 270 ps at FF, with
the registers spread over 83 ps and 55 ps. The port registers spread over
54 ps at SS and 33 ps at FF, within 38 ps of the mean. The macro taps placed
every macro 80 to 111 ps ahead of the register mean at SS, 40 to 56 ps at FF,
and 14 of the 1,795 macro inputs failed hold at FF before repair, the worst by
4.5 ps. Setup repair after the tree took the worst slack from -135.6 ps to
+0.04 ps, and hold repair inserted 6,755 buffers, against 11,609 in R05 with
chains stitched by location alone. Those buffers cost 10 ps of setup at SS.

::

  clock     corner  group    count    min_ps   mean_ps    max_ps   skew_ps
  clk_core  slow    all      14948     415.0     459.1     498.1      83.1
  clk_core  slow    port      1933     421.1     457.6     474.7      53.5
  clk_core  fast    all      14948     244.4     269.8     299.3      54.9
  clk_core  fast    port      1933     249.2     265.8     281.8      32.6

Global routing ended without overflow after 6 extra iterations (3 minutes),
with 39% use of M2 and 48% of M3. Repair on global-route parasitics took
setup from -46.2 ps to +0.2 ps and added 307 hold buffers, after which setup
stood at -15.4 ps (TNS -0.21 ns). The platform has no antenna diode cell, so
antenna repair could only reroute.

The scan shift simulation of the netlist after the clock tree passed on all
16 chains (15 of 996 or 997 flops on ``clk_core``, 90 on ``clk_apb``, 2,010
bits each, three random initial states). The reset-tree check passed on the
placed database, with every synchronous reset path starting at the clocked
third stage.

The worst path after global routing shows where the clock tree loses its
balance. The launching register is free-running and the capturing one sits
behind two clock gates, the VC queue's own gate and one that synthesis
inferred under it. The tree builder balanced the two by a chain of ten
BUFx16f delay buffers in front of the free-running registers, which puts
them near 506 ps at SS while the doubly gated queue entries arrive at
408 ps, so a one-cycle path between them loses about 98 ps:

::

     1    4.9   17.4   41.7   89.8 ^ delaybuf_52_clk_core/Y (BUFx16f_ASAP7_75t_L)
     ...  nine more delay buffers of about 22.6 ps each
     1    3.6   10.0   22.4  317.7 ^ clkbuf_regs_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
    25   22.6   45.6   49.4  499.8 ^ clkbuf_leaf_58_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
                48.6    6.5  506.3 ^ g_input[3]...g_reachable.own[2]$_DFF_P_/CLK
     ...
                 9.5    0.5 1349.7 ^ g_input[3]...g_vc[0].u_queue.entry[17][0]$_DFFE_PP_/CLK
                             -15.4   slack (VIOLATED)

The same spread is what costs the hold buffers. The next tree should not let
synthesis infer a gate under a gate that the RTL already has, and should
balance the gated branches with their own buffers rather than a delay chain
at the root.

Detailed routing ran on 12 threads, and its first pass took about 95 minutes and
left 30,998 violations:

::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 30998.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 30998 violations.
      elapsed time = 00:11:17, memory = 27855.90 (MB).

At that rate the repair passes would have taken several hours, so the run
was stopped. The first pass was run again on 14 threads with
``-droute_end_iter 1``, meant to stop after it and write a database and a
violation report, but that setting also starts the first repair pass, so it
was stopped there too, after 62 minutes. It reached the same count, with
650 mm of wire and 979,542 vias:

::

  Total wire length on LAYER M2 = 116848 um.
  Total wire length on LAYER M3 = 250328 um.
  Total wire length on LAYER M4 = 131200 um.
  Total wire length on LAYER M5 = 96486 um.
  Total wire length on LAYER M6 = 45224 um.
  Total wire length on LAYER M7 = 10066 um.
  Total number of vias = 979542.

No routed database was written, so this run has no GDS, no extracted timing,
no power or IR figure and no sign-off run. A trial of ``signoff run --only
power,ir`` on the globally routed database stopped at once, as it must,
because extraction found no routed net. The violations are not yet broken
down by rule and layer. The next run needs a report after the first pass
(``-drc_report_iter_step 1``), the balanced tree above, and then the repair
passes, which the machine can only finish in a session of their own.
