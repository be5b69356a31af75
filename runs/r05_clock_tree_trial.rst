==================================
R05 Clock Tree and Global Routing
==================================

This run took the placed database left by the last local flow run of the
earlier RTL (before the credit-epoch change) through the new clock tree,
post-tree repair and global routing stages, to try them before the RTL
settled. It was stopped during timing repair after global routing.

The macros' clock pins are taken off the tree before it is built and then
each is driven by its own buffer, fed from a free-running tree buffer near
it. The first attempts missed the offset badly. A BUFx4 beside the macro
could not drive its two 25 fF clock pins:

::

  2   50.4  162.7  111.1  375.6 ^ tapx/Y (BUFx4_ASAP7_75t_L)
            122.4    4.9  380.6 ^ g_input[4]...u_buffer_low.u_macro/rclk

A selection by arrival alone then moved every tap to the root buffer and
loaded it with 13 long wires, which pushed the register mean from 371 ps to
394 ps, and one tap landed behind a clock gate. The stage now uses a BUFx12f,
takes sources only from the free-running tree within 80 um, refits each tap's
own delay from its measured arrival, and keeps the best source of five
rounds. The offsets that followed are below, at SS and FF.

=======================  ==============  ==============
Figure                   SS              FF
=======================  ==============  ==============
register mean arrival    378.9 ps        227.7 ps
macro offset, 12 macros  71 to 102 ps    37 to 64 ps
macro offset, worst      28.4 ps         11.4 ps
=======================  ==============  ==============

Before any repair no macro input failed hold at FF (worst +18.5 ps of 1,795
inputs), which is the check of review row 11. Setup repair after the tree
took the worst slack from -117 ps to +0.04 ps, with the write-data paths into
the early-clocked macros the worst at the start. Hold repair then inserted
11,609 hold buffers (4.9% of the area, 57% utilisation after the stage),
nearly all on scan paths. The registers' clock arrivals spread over 78 ps at
SS and 48 ps at FF, and a chain stitched by location alone joins flops of
different clock gates at almost every step. The chains now keep each clock
gate's flops together (run 8).

Global routing found ``scan_en`` as one net of 14,818 pins, because the
resizer leaves a net under case analysis alone. The case analysis is now
lifted while placement repairs the design, so the net is buffered. The
router then reached no overflow after 15 minutes of extra iterations, with
41% use of M2 and 44% of M3.

::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2        727295   296906      40.82%             0 /  0 /  0
  M3       1015396   450469      44.36%             0 /  0 /  0
  M4        778349   188167      24.18%             0 /  0 /  0
  M5        773204   145670      18.84%             0 /  0 /  0
  M6        541839    75636      13.96%             0 /  0 /  0
  M7        543353     9127       1.68%             0 /  0 /  0

Not checked: timing after global routing, detailed routing and everything
later. The placement came from the earlier RTL, so the figures judge the
stages, not the design.
