=================================
Chilkat-RTR Integration Notes
=================================

``chilkat_rtr`` is delivered to the chip as one hard block. It sits between
the six link-layer controllers at the die edges and the on-die NoC bridge,
and firmware programs it over APB. The pins, flit format, credit protocol,
sideband, registers and reset behaviour are specified in Chilkat-RTR Ports
and Registers, and the function, floorplan and budgets in the Chilkat-RTR
Specification. These notes give what the chip must provide around the block
and what it can expect from it.

Release 1.2 is built from the final database of run 17, and its hand-off
views come from that database. Every figure taken from a run is marked with
that run, as in "(run 17)". Figures that releases 1.1 and 1.2 did not
change, such as the pin places and the clock tree, are still given from run
13 or run 12, whose blocks have the same outline, pins, grid and tree
structure.

Release 1.3 makes engineering change 1 on that database in the metal layers
alone (run 21) and keeps its outline, pins, placement and
clock tree. The change keeps the ports of a router closed after a core reset
until firmware has written CTRL (section 4). Where the two releases differ,
both are given.

Release 2.0 is built from revision B of the RTL, which holds engineering
change 1 in its RTL and fixes both errata of releases 1.2 and 1.3. It is laid
out afresh on the same outline, pins and floorplan. What changes for the
chip is given in section 12, with the figures of its own layout. The figures
of the other sections come from the runs of releases 1.2 and 1.3, as marked.


1 Outline and Pins
==================

1.1 Outline
-----------

The abstract is a rectangle of 145.098 um by 201.420 um (``CLASS BLOCK``),
with a core of 140.78 um by 197.10 um and a margin of 2.16 um on each side
for the pins. The outline is fixed at RTL freeze. The block is placed in the
``R0`` orientation only, because each port group must face its neighbour
(section 1.2).

The block's routing tracks and rows start from its own origin with the
platform's offsets. They line up with the chip's tracks only when the
block's origin lies on a multiple of 8.64 um in x and in y, the least common
multiple of the track pitches of M1 to M9 and of the site and row pitches.
Off that grid the router finds pins between its tracks and reports them as
unreachable.

Signals inside the block use M7 and below. The abstract obstructs the whole
of M1 to M7 except a clearance of three times the layer's minimum spacing
around each pin, so the chip may route over the block on M8 and M9 only.

1.2 Pins by edge
----------------

Every signal pin lies on the block edge that faces its neighbour. The pin
counts and layers below were read from the abstract of run 12, which the
abstract check passed (section 7.2).

=====  ==================================================  =====  ========================
Edge   Ports                                               Pins   Layers
=====  ==================================================  =====  ========================
west   ``link_xp_*``, ``link_xn_*``, ``apb_*``             629    M6 (629)
east   ``link_zp_*``, ``link_zn_*``                        548    M6 (548)
north  ``link_yp_*``, ``link_yn_*``                        548    M5 (320), M7 (228)
south  ``local_*``, ``phy_*``, ``scan_*``, clocks, resets  326    M5 (233), M7 (93)
=====  ==================================================  =====  ========================

West and east pins are M6 shapes 0.032 um wide and 0.069 um deep at a pitch
of 0.128 um, because the macro columns behind them leave M6 as the only free
horizontal layer. The grid's M6 straps cross both edges every 10.8 um, so
these pins stand in groups of at most 76 between the strap pairs, with a gap
of 1.12 um from one group to the next. North and south pins alternate
between M5 (0.024 um by 0.084 um) and M7 (0.032 um by 0.069 um). Each port
group occupies the band of its edge given below, in um from the block's
origin, with the gaps at the straps included (run 12).

======================================  =====  ====================
Ports                                   Edge   Band
======================================  =====  ====================
``link_xn_*``                           west   y 86.784 to 125.984
``link_xp_*``                           west   y 126.080 to 164.256
``apb_*``                               west   y 39.552 to 50.848
``link_zn_*``                           east   y 79.104 to 117.280
``link_zp_*``                           east   y 126.080 to 164.256
``link_yp_*``                           north  x 37.728 to 56.864
``link_yn_*``                           north  x 88.192 to 107.808
``local_*``                             south  x 59.904 to 78.936
``phy_*``                               south  x 66.816 to 77.856
``scan_*``                              south  x 2.208 to 71.456
``clk_core``, ``clk_apb``               south  x 10.560, 59.808 (M5)
``rst_core_n``, ``rst_apb_n``           south  x 66.688, 78.336 (M7)
======================================  =====  ====================

The link-layer controllers of X and Z must stand west and east of the
block, those of Y north, and the NoC bridge south, so that the port budgets
are not spent on top-level wire.

1.3 Supply pins
---------------

The block's supply pins are the M7 straps of its grid, 22 for VDD and 22
for VSS, each 0.416 um wide. Every strap runs the full height of the core,
from 2.151 um to 199.269 um above the block's lower edge, over the macro
columns and the Y pairs as well. A VSS and a VDD strap form a pair with
centres 0.832 um apart, and the pairs repeat every 6.621 um. The next table
gives the first and last strap centre of each net in x, in um from the
block's origin (run 12).

=====  ======  ============  ===========  ==========
Net    Straps  First centre  Last centre  Pitch (um)
=====  ======  ============  ===========  ==========
VDD    22      3.292         142.333      6.621
VSS    22      2.460         141.501      6.621
=====  ======  ============  ===========  ==========

The chip's M8 and M9 grid must cross every strap and connect to it with V7
vias, because sign-off feeds each net over all of these pins (section 5).


2 Interfaces
============

2.1 Port budgets
----------------

Every network, local and sideband input is captured by a register, and
every output of those ports is driven straight from one, except the valid,
credit and ready pins, which are gated with the core reset. The delay that
each neighbour may use outside the block is given in the next table. It
counts from the mean arrival of ``clk_core`` or ``clk_apb`` at the block's
registers, and the time inside is what is left after 28 ps of setup
uncertainty.

============  =========  =======  ==========  ======  =====
Group         Clock      Outside  Inside      Driver  Load
============  =========  =======  ==========  ======  =====
network       clk_core   470 ps   443 ps      BUFx4   10 fF
local         clk_core   330 ps   583 ps      BUFx4   5 fF
PHY sideband  clk_core   420 ps   493 ps      BUFx4   10 fF
APB           clk_apb    4.0 ns   5.97 ns     BUFx4   10 fF
scan (shift)  both       3.0 ns   6.97 ns     BUFx4   10 fF
============  =========  =======  ==========  ======  =====

Every switching port, the clocks aside, has a BUFx2 port buffer of its own
inside the block (2,045 in the hand-off netlist of run 12), so the chip sees
one small load or driver at each pin.

The block meets hold with an outside delay of 0 ps on every port, counted
from the same mean arrival. At SS the block's port registers lie 38 ps
before to 18 ps after the register mean of ``clk_core`` (run 12). Hold at
the ports was met with 8 ps of uncertainty in both modes at every corner,
with 3.4 ps to spare at worst on a ``link_yn`` input at FF (run 12).

2.2 Network ports and PHY sideband
----------------------------------

The link-layer controller of each network port carries flits and credits
between the two routers of a link and drives the PHY sideband. Flits travel
without a ready signal, because a sender holds a credit for every flit. The
controller must keep the rules below, which are specified in Chilkat-RTR
Ports and Registers, section 4.1.

* It raises ``phy_<d>_active`` only when the link carries flits and credits
  in both directions, and raises it when either router raises
  ``phy_<d>_wake_req``.
* It puts the link to sleep only while both routers hold
  ``phy_<d>_sleep_req`` high, and then lowers ``phy_<d>_active`` at both
  ends. When a request ends while the sleep is being agreed and the link
  still sleeps, ``phy_<d>_active`` is low at the latest from the cycle that
  starts at the fourth ``clk_core`` edge after the edge at which
  ``phy_<d>_sleep_req`` falls.
* It lowers ``phy_<d>_active`` whenever the link is lost or either router is
  reset, holds it low while either router is in reset, and drops every flit
  and credit that was in the link at the fall.
* It presents no flit and no credit while ``phy_<d>_active`` is low, and
  holds each level of ``phy_<d>_active`` for at least two cycles.

``phy_<d>_sleep_req`` and ``phy_<d>_wake_req`` come from registers, and
``phy_<d>_active`` is sampled into one. Every fall of the sampled
``phy_<d>_active`` ends a credit epoch. Each router zeroes its output credit
counters of that port and returns its free slots from the second edge after
``phy_<d>_active`` rises at its pin, so a router reset alone never inherits
a stale count from its neighbour. From release 1.3 on, a router that has
been reset returns none until firmware has written CTRL (section 4.1).

2.3 Local port
--------------

The NoC bridge must register the local port on its side and send in the
cycle after it has registered a credit. The router registers
``local_rx_credit`` at the edge that grants the flit the crossbar, so the
credit loop is 7 cycles, and the injection FIFOs of ``LOCAL_FIFO_DEPTH = 8``
flits per class carry one flit per cycle for packets of every length. The
bridge must return at least as many ejection credits per class as its own
loop has cycles, and at most 15.

The local link has no PHY. Its state is held by the ready handshake below.

==========================  ======  ============================================================
Signal                      Driven  Behaviour
==========================  ======  ============================================================
``local_router_ready``      router  from a register, low from the assertion of ``rst_core_n``.
                                    From release 1.3 on, high from the ``clk_core`` edge after the
                                    one at which the first CTRL write after the reset takes effect,
                                    in release 1.2 from the fourth ``clk_core`` edge after the
                                    release of ``rst_core_n``
``local_bridge_ready``      bridge  high while the bridge's port logic runs, sampled by the
                                    router into a register
==========================  ======  ============================================================

The local link is up while both signals are high, and each fall of either ends
a credit epoch. While the link is down the router holds ``local_tx_valid`` and
``local_rx_credit`` low, and the bridge must hold ``local_rx_valid`` and
``local_tx_credit`` low. At a fall the bridge zeroes its injection counters
and abandons the packet that it was sending, which it may send again from its
head once it has credits. It drops body and tail flits that arrive on a class
with no open packet, and once the link is up it returns credits for its free
ejection slots. The router takes a ``local_tx_credit`` pulse from the first
cycle in which the bridge drives ``local_bridge_ready`` high while
``local_router_ready`` is high. With ``local_bridge_ready`` already high, the
first ``local_rx_credit`` pulse comes after the second ``clk_core`` edge after
the CTRL write takes effect from release 1.3 on, and after the fifth edge
after ``rst_core_n`` rises in release 1.2. Either side can therefore be reset
alone.

2.4 APB
-------

The APB port is an APB3 completer on ``clk_apb`` with ``PREADY`` and
``PSLVERR``, without ``PSTRB`` and ``PPROT``. Every access is a 32-bit word,
and ``apb_paddr[1:0]`` is not read. ID, STATUS and unmapped addresses
complete in the first cycle of the access phase. Core registers are reached
through a handshake into ``clk_core`` and complete within 12 ``clk_apb``
cycles, usually after 3 or 4 wait states. The requester must accept any
number of wait states up to that. While the core is in reset, accesses to
core registers end at once with ``PSLVERR``.


3 Clocks
========

3.1 Clock pins
--------------

The block has two clock pins, asynchronous to each other. The network
ports, the PHY sideband and the local port are synchronous to ``clk_core``,
so the link-layer controllers and the NoC bridge must be clocked from the
chip's ``clk_core`` tree.

==========  ========  ========  =================================================
Clock       func      shift     Must be synchronous with
==========  ========  ========  =================================================
clk_core    941 ps    10 ns     the six link-layer controllers and the NoC bridge
clk_apb     10 ns     10 ns     the APB requester
==========  ========  ========  =================================================

3.2 Insertion delay
-------------------

The insertion delay from each clock pin to the block's registers is given
in the next table, in ps, from the final database with its extracted
parasitics (run 12). The mean is the figure against which the port budgets
count, and the chip must balance its tree to it. The means are sign-off's,
and the spread at SS and FF comes from the project's clock report, which
does not time TT.

==========  ======  =====  =====  =====
Clock       Corner  Min    Mean   Max
==========  ======  =====  =====  =====
clk_core    SS      326.8  364.8  441.4
clk_core    TT             272.3
clk_core    FF      198.5  222.7  265.6
clk_apb     SS      162.9  168.6  171.1
clk_apb     TT             121.0
clk_apb     FF      94.8   96.0   97.0
==========  ======  =====  =====  =====

The timing models carry the clock tree on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, with the 5% derates
applied. The next table gives their rising values in ps (run 12). The
models are written without the BUFx4 driving cell that the constraints put
on each clock pin, so at SS their clock arrivals lie about 42 ps below the
table above for ``clk_core`` and 35 ps below for ``clk_apb`` (run 12). The
minimum for ``clk_core`` lies lower still, because it includes the macros'
early tap.

==========  =======================  =======================  =======================
Clock       SS                       TT                       FF
==========  =======================  =======================  =======================
clk_core    223.1 to 411.5           178.3 to 312.4           152.3 to 256.8
clk_apb     123.4 to 141.7           95.5 to 106.6            79.5 to 87.6
==========  =======================  =======================  =======================

3.3 Macro tap
-------------

The 13 SRAM macros are clocked ahead of the register tree, so that their
50 ps hold needs few hold buffers. Each is driven from a BUFx12f beside its
clock pins, fed from a tree buffer whose arrival puts it 75 to 95 ps ahead
of the register mean at SS and 42 to 53 ps ahead at FF, as measured on the
clock tree before routing (run 12). The tap is inside the block and needs
nothing from the chip.

3.4 APB clock
-------------

``clk_apb`` has no phase or frequency relation to ``clk_core``. Its only
crossings are in the register block, through two-flop synchronisers and
held data, so the chip may drive it from any source at up to 100 MHz and
need not balance it against ``clk_core``.


4 Resets
========

4.1 Core reset alone
--------------------

``rst_core_n`` asserts asynchronously and is released through a two-flop
synchroniser and a third, plain flop on ``clk_core``. From the assertion,
before any clock edge, every valid, credit and ready output of the network
and local ports is held low. At the second ``clk_core`` edge every core
register takes its reset value. Every flit in the router is dropped, the
credit counters are cleared, the links go to WAKING and the configuration
registers and counters return to their reset values. The down-link table
keeps its contents, but CTRL.table_en is cleared. The registers leave reset
at the third ``clk_core`` edge after ``rst_core_n`` rises. The APB side keeps
working, with STATUS.core_in_reset set.

From release 1.3 on, the router then keeps its ports closed until firmware
writes CTRL. Its network inputs return no credit and ``local_router_ready``
stays low, while the links wake and come up as usual. The first CTRL write
after the reset opens every port, whatever value it writes, within two
``clk_core`` edges after it takes effect and before the APB write completes. A
CTRL write that ends with ``PSLVERR`` while STATUS.core_in_reset is set has
not been done and must be repeated. The gate is a core register without an
address, and an APB reset alone leaves it as it is. In release 2.0 it is a
scan flop of the RTL, with the same behaviour. In release 1.2 each network
input returns credits as soon as its link is up, and ``local_router_ready``
rises at the fourth ``clk_core`` edge after ``rst_core_n`` rises.

4.2 APB reset alone
-------------------

``rst_apb_n`` asserts asynchronously and is released through its own
synchroniser on ``clk_apb``. From the assertion ``apb_pready`` and
``apb_pslverr`` are low, and the handshake to the core returns to idle. A
write in flight may or may not have been done, and a read in flight is
lost. Routing, the link states, the configuration and the counters carry
on unchanged.

4.3 Release order
-----------------

Each reset may be released at any time with respect to its clock, and each
clock must run while its reset is released. ``clk_core`` must run whenever
the APB port is used, also while ``rst_core_n`` is asserted. A chip comes up
in the order below.

1. Assert both resets, start both clocks, and hold ``scan_en`` and
   ``scan_mode`` low.
2. Release ``rst_apb_n``. ID can then be read.
3. Release ``rst_core_n`` and the bridge's reset, in either order. Poll
   STATUS until core_in_reset reads 0.
4. Write all 256 TABLE entries, then NODE, Z_MASK, IDLE_TIME, WAKE_TIME and
   OVERRIDE, and last CTRL with table_en set. From release 1.3 on, the CTRL
   write opens the router's ports, and it is repeated if it ends with
   ``PSLVERR``.
5. Let the NoC inject once every router of the pod has completed step 4.

The links come up on their own during steps 3 and 4. From release 1.3 on, a
router takes no packet before its CTRL write, so a packet sent towards a
router that is not yet configured waits at its neighbour and is routed
correctly later, and step 5 only keeps such waits short. In release 1.2 a
router must not receive packets before its NODE is written, so the pod
software must hold back injection until every router is configured.

4.4 Core reset in a running pod
-------------------------------

One router can be reset while the rest of the pod carries traffic. The
link-layer controllers take its six links down, so each neighbour sees a link
reset on the facing port, flushes the packets that had started across the
link, closes incoming worms with generated tails and zeroes its credits for
the router (Chilkat-RTR Ports and Registers, section 4.3). Packets for the
router then wait at the neighbours. Firmware brings the router back in the
order below.

1. Release ``rst_core_n`` and poll STATUS until core_in_reset reads 0.
2. Write NODE, Z_MASK, IDLE_TIME, WAKE_TIME and OVERRIDE, and any TABLE
   entries that have changed. The table keeps its contents through the core
   reset.
3. Write CTRL last, with table_en set. If the write ends with ``PSLVERR``,
   the core has been reset again and firmware starts from step 1.

From release 1.3 on, no packet enters the router before step 3, so every
packet is routed with the values written. Release 1.2 opens the ports at the
end of the reset, and packets that arrive before NODE is written are routed
as if the router stood at (0,0,0), so a core reset under traffic needs
release 1.3 or later.

4.5 Lost link
-------------

From release 2.0 on, firmware retires a link that will not come back without a
core reset. It sets OVERRIDE.lost for the link at the routers of both ends,
and rewrites Z_MASK and the table entries whose masks route over the link. The
link is DOWN and its wake request low within four ``clk_core`` edges of the
later of the write and the router's sample of the fall, and by then no output
VC of the link is held, except by a packet still crossing a link whose PHY is
up (Chilkat-RTR Ports and Registers, section 4.5). Packets that waited for the
link are dropped and counted in FLUSHED. Once the link is repaired, firmware
clears the bit at both ends and restores Z_MASK and the table entries, and the
link wakes as after OVERRIDE.down.

In releases 1.2 and 1.3 a lost link can hold the packets that own its output
VCs for ever (section 11). The recovery is a core reset of the router, and of
the far router when it holds such a packet too. Firmware sets OVERRIDE.down
for the link in step 2 of section 4.4, and the link is marked down in Z_MASK
and in the table entries that cover its ring before step 3. This is safe in
release 1.3 only, because release 1.2 opens the ports before step 2.


5 Supply
========

The block has one supply pair, VDD and VSS, at 0.7 V typical, and it is fed
only through the M7 strap pins of section 1.3. The grid below those pins is
given in the next table, with each pitch counted from one strap of a net to
the next of the same net.

=====  ============================  ==========  ==========
Layer  Region                        Width (um)  Pitch (um)
=====  ============================  ==========  ==========
M1     rows                          0.018       0.54
M2     rows                          0.018       0.54
M5     standard cells                0.120       16.2
M5     each macro and its halo       0.216       1.35
M6     whole block                   0.288       10.8
M7     whole core height, pins       0.416       6.621
=====  ============================  ==========  ==========

The M6 straps cross the west and east pin bands between the pin groups of
section 1.2, so every macro of the two columns is fed from M6 over its whole
height. Each macro's M4 pins reach M6 through the dense M5 straps over it.

The block drew 144.1 mW in sign-off's workload run at TT, about 206 mA at
0.7 V, of which 117.5 mW in the macros (run 12, estimate).

The static drop limit is 3% of the supply on each rail, 21 mV, measured from
the block's own M7 pins. In a hierarchy the drop of the chip's grid up to
those pins adds to the block's, so the 3% is the block's share only and the
chip must budget its own on top.

Run 12 meets the limit, with 1.92% (13.4 mV) on VDD and 2.02% (14.1 mV) on
VSS. Both worst nodes lie on a macro clock buffer at the east edge of the
channel of the ``yn`` pair, near x 107.8 um and y 198 um, where the rails
are fed from one side only.


6 Scan
======

The block is full scan with 16 chains, split by clock domain. Every
register is a mux-D scan flop except the four asynchronous flops of the two
reset synchronisers. In release 1.3 the gate of engineering change 1 is a
spare flop off the chains, and in release 2.0 it is a scan flop on them
(section 12). The chain lengths of run 12 are given below.

=======  ========  ===================  ===================  =====================
Chain    Clock     Input                Output               Flops
=======  ========  ===================  ===================  =====================
0 to 14  clk_core  ``scan_in[chain]``   ``scan_out[chain]``  1,018 or 1,019
15       clk_apb   ``scan_in[15]``      ``scan_out[15]``     88
=======  ========  ===================  ===================  =====================

To shift, the tester holds ``scan_mode`` and ``scan_en`` high and runs both
clocks at 10 ns from one timing, with their rising edges aligned, because
``scan_en`` and the capture paths between the two clocks are timed as paths
within one clock in the ``shift`` mode. ``scan_mode`` holds both synchronised
resets released, so their asynchronous clears never disturb a shift, and every
clock gate is transparent while ``scan_en`` is high. A load takes 1,019
cycles, 10.19 us. Scan inputs and outputs, ``scan_en`` included, have a budget
of 3.0 ns outside the block in the ``shift`` mode, against either clock. In
functional use ``scan_en`` and ``scan_mode`` must be held low, and
``scan_out`` then carries no function.

The shift simulation of run 12's final netlist passes on all 16 chains with
three random initial states, with 2,054 bits shifted into each chain and
none wrong, while both resets toggle all through the shift (run 12). The
failures reported for run 10 lay in the simulation's build, which compiled a
stale netlist through a relative path, and not in the block's netlists.


7 Hand-off Views
================

7.1 Contents
------------

``make views`` builds every view into ``build/chilkat_rtr/handoff/`` from the
final database, and ``make signoff`` builds them after its checks. The
views are listed below.

==============================  ===============================================================
File                            Content
==============================  ===============================================================
``chilkat_rtr.gds``             final layout, streamed with the platform's layer map, with the
                                two macros as empty named cells
``chilkat_rtr.lef``             abstract: outline, signal pins, VDD and VSS M7 straps as pins,
                                obstructions on M1 to M7 cut open around the pins
``chilkat_rtr_slow_late.lib``   timing model for setup at SS, 0.63 V, 100 C
``chilkat_rtr_slow_early.lib``  timing model for hold at SS
``chilkat_rtr_typical_*.lib``   late and early timing models at TT, 0.7 V, 25 C
``chilkat_rtr_fast_*.lib``      late and early timing models at FF, 0.77 V, 0 C
``chilkat_rtr.v``               final netlist, scan chains stitched, without filler and taps
``chilkat_rtr.spef``            parasitics extracted from the final routing
``chilkat_rtr_func.sdc``        constraints of the ``func`` mode, as sign-off reads them
``chilkat_rtr_shift.sdc``       constraints of the ``shift`` mode, as sign-off reads them
``chilkat_rtr_dont_use.txt``    don't-use list derived at build time
``check_dont_use.py``           don't-use check, with ``cell_census.py`` beside it
==============================  ===============================================================

The timing models cover the ``func`` mode. Each corner is written in a
session of its own, because with several corners loaded the fast model took
the slow corner's clock-to-output. The kit's extraction rules hold a single
RC model, so one SPEF serves every corner. The kit ships no layout for the
two macros, so the chip must merge the macro layouts of the foundry's
release into the GDS. The abstract and the six timing models are also
committed under ``views/``, and sign-off's rebuilt check holds them equal to
the views of each new build. The SDC files measure the
mean register arrival with the sign-off command's SDC procedures, which a
top-level run must load as well or replace with the insertion delays of
section 3.2.

The final database is the routed block after the ECO stage and two
threshold swaps. The ECO stage times the extracted routed block and repairs
it whenever it is within 10 ps of setup or 5 ps of hold, or has a slew or
capacitance violation, in two passes, the second on a new extraction of the
first one's result. Each pass first splits long wires on paths under the
setup margin with a buffer halfway along (specification, section 9.9).
Only the nets that repair changed are unrouted. They
are routed in a second session in which every other net is fixed metal,
and their wires are copied back. Where the router's check then finds a new
wire too close to another net, one of the two is routed again around a
blockage, which can move a few held nets (specification, section 9.10).
In run 17 the routed block met setup at SS by 4.6 ps and hold at FF by
1.1 ps. The stage added four buffers for slew and three hold buffers and
resized one cell, 8 cells and 17 nets in all, routed them in three rounds
and kept 86,080 of the 86,082 other routed nets as they were. The two that
gave way are listed in ``reports/5_3_eco_moved_wires.txt``. The final stage
then swaps drivers that miss the slew limit at SS (none in run 17) and
register clock drivers over 58 ps of slew at TT (one clock gate) to a
faster threshold, which keeps the wiring.

7.2 Checks of the views
-----------------------

``make views`` places the abstract as a macro in a small test top at an
origin of 8.64 um, checks that every signal pin touches its own edge of the
outline, and runs the router's pin access on every pin. On the abstract of
run 12 all 2,051 signal pins lie on their edges and every one has an access
point, and so do the 2,051 pins of run 13's abstract, which is the same
file. The check fails when one pin is moved 1 um off its edge, and when the
abstract is placed 10 um from the origin, off the track grid. The netlist is
checked against the don't-use list (0 don't-use instances, run 13).

7.3 Timing models in the chip
-----------------------------

Each corner has a late model for setup and an early model for hold, because
a Liberty arc holds one clock-to-output delay and the block's early and late
delays differ by up to 332 ps at SS (``link_yn_rx_credit[0]``, 779.8 ps late
and 447.9 ps early). The chip must read both, with the same setup and
hold arcs in each:

.. code-block:: tcl

   read_liberty -max chilkat_rtr_slow_late.lib
   read_liberty -min chilkat_rtr_slow_early.lib
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */chilkat_rtr]
   set_timing_derate -late  1.0 -cell_delay [get_lib_cells */chilkat_rtr]

The arcs carry the block's own derates (5% on cells and wires, 10% on the
macros), so the chip must not derate the model cell again. They carry no
clock uncertainty, which the chip applies as usual. The arcs are exact for
the conditions below, under which they are measured.

=====================  ==========================================================
Condition              Value
=====================  ==========================================================
clock pins             30 ps slew at the pin, the chip's latency to the pin
                       counted by the chip
data inputs            driven by a BUFx4 through the chip's net
outputs                10 fF, 5 fF on the local port, on top of the block's own
                       wire (the output pins have no capacitance)
=====================  ==========================================================

``flow/views.tcl`` times every functional and scan port of the final block
against the clock edge at its clock pin, with no uncertainty, no external
delay and the loads above, and takes each arc from the port's slacks: setup
is the period less the setup slack, hold the negated hold slack, the late
clock-to-output the period less the setup slack and the early one the hold
slack. ``write_timing_model`` then gives the models' pins, load tables and
slews, and ``scripts/views/model_arcs.py`` shifts each of its arcs to the
measured figure at the nominal load. The input slews are those that the
parent below gives the pins. Every input hold arc carries 8 ps more than the
port's slack gives, for the drive into the lumped pin capacitance explained
below. The reset inputs keep the arcs that ``write_timing_model`` writes.

``make views-context`` judges the models as the chip will use them. A parent
instantiates the block once under the chip's constraints
(``scripts/views/parent.sdc``): the budgets of section 2.1 as the far ends'
delays, counted from the mean clock arrival at the block's registers and
macros, 28 ps setup and 8 ps hold uncertainty and 5% derates. It is timed
once with the models and once with the final netlist and SPEF at each
corner, and each port's setup and hold slack with the models, less its slack
with the netlist, must lie within the tolerance of the specification
(section 9.8): 2 ps optimistic and 10 ps pessimistic at SS, TT and FF. The
netlist side links the block as the top, because the parent only wires its
ports to the block's and a SPEF read below a parent left every port net
without its wire (0 fF on ``clk_core`` against 20.6 fF). ``make views`` runs
the check and fails on any port outside the tolerance.

The table gives the worst difference over the ports of each group, model
less netlist in ps. The models before are run 12's, timed with the chip's
derates on their arcs, as these notes asked until now. The models after are
built by ``make views`` from run 12's final database.

============  ============  ==================  ==================  ==================
Group         Figure        SS before / after   TT before / after   FF before / after
============  ============  ==================  ==================  ==================
network       input setup   +32.1 / -7.3        +22.5 / -7.2        +17.0 / -5.2
network       input hold    +24.9 / -7.6        +18.9 / -7.7        +15.8 / -7.8
network       output late   +12.1 / 0.0         +11.0 / 0.0         +12.2 / 0.0
network       output early  +234.5 / 0.0        +182.1 / 0.0        +152.9 / 0.0
local         input setup   +30.2 / -2.1        +21.1 / -1.8        +16.0 / -1.5
local         input hold    +25.4 / -7.7        +19.3 / -7.8        +15.5 / -7.9
local         output late   +8.1 / 0.0          +6.2 / 0.0          +4.7 / 0.0
local         output early  +114.3 / 0.0        +79.1 / 0.0         +61.2 / 0.0
sideband      input setup   +25.9 / -1.2        +18.3 / -1.0        +14.3 / -0.9
sideband      input hold    +27.1 / -7.7        +20.4 / -7.8        +16.4 / -7.9
sideband      output late   +11.8 / 0.0         +9.2 / 0.0          +8.4 / 0.0
sideband      output early  +14.1 / 0.0         +9.5 / 0.0          +7.1 / 0.0
APB           input setup   +28.4 / -0.7        +18.5 / -0.7        +13.0 / -0.6
APB           input hold    +14.1 / -7.7        +10.9 / -7.8        +9.1 / -7.9
APB           output late   +10.5 / 0.0         +8.4 / 0.0          +6.4 / 0.0
APB           output early  +42.3 / 0.0         +27.6 / 0.0         +19.9 / 0.0
============  ============  ==================  ==================  ==================

The figure given is the worst port of the group: the most optimistic one
before, and the one furthest from zero after. Every figure before was
optimistic, on 12,007 port figures. After the change every port lies within
the tolerance at every corner. The outputs agree within 0.05 ps, the inputs'
setup lies 0 to 7.3 ps pessimistic and their hold 0.3 to 7.9 ps
pessimistic. The two unread address bits ``apb_paddr[1:0]`` have no arc
and no path.

The models of release 1.1, built by ``make views`` from run 13's final
database, passed the same check at every corner. No port was optimistic.
The inputs' setup lay 0 to 4.8 ps pessimistic at SS, their hold 3.2 to
7.9 ps pessimistic over the three corners, and the outputs agreed within
0.05 ps (run 13). The models of release 1.2, from run 17's final database,
gave the same bounds at every corner (run 17).

The inputs' hold needs the 8 ps above. The chip times its BUFx4 into the
model pin's lumped capacitance, which holds the block's port wire (15.8 fF
at ``link_zp_tx_credit[3]``), and that arrives later than the same driver
into the extracted wire. Without the 8 ps the hold of 60 inputs with long
port wires was optimistic by up to 7.7 ps at SS, 7.1 ps at TT and 5.4 ps at
FF. A pin capacitance of the gates alone (0.5 fF there) went the other way,
up to 15.8 ps pessimistic. The margin is measured with a BUFx4 at each
input, so a chip that drives the inputs with another cell must check their
hold with the netlist and SPEF.

The causes were found at one port of each direction at SS.

=====================================  =================================================
Cause                                  Effect at SS
=====================================  =================================================
``write_timing_model`` sets the        setup of ``link_xn_rx_data[0]`` written as
derates aside                          -170.4 ps against -151.4 ps with them, hold 210.8
                                       against 230.7 ps
one clock-to-output arc per output     ``link_xn_tx_data[0]`` at 10 fF is 529.6 ps late
                                       and 454.4 ps early, and run 12 gave 483.4 ps for
                                       both
output pin capacitance                 the pin carried the block's own wire, which the
                                       chip added to its load: ``link_xn_tx_data[70]``
                                       was read at 33.1 fF instead of 10 fF, 74 ps late
driving cell on the clock pin          timed into the model's lumped 25 fF it took
                                       46.8 ps, into the extracted wire 71.1 ps
driving cells left out (run 12)        the pins had no slew at all, against 111 ps at
                                       ``clk_core`` and 11 to 73 ps at the data pins
                                       under a BUFx4
timing after ``write_timing_model``    ``link_xn_tx_data[66]`` read 44.4 ps early after
                                       it, so the ports are measured first
=====================================  =================================================

Clock uncertainty and reconvergence pessimism play no part: the written
setup arc equals the figure from the port's slack without uncertainty to
0.01 ps, and the port paths reported in the parent show 0.00 ps of
pessimism removed.
The former comparison in ``make views`` converted each block slack into an
arc by hand, which for ``link_xn_rx_data[0]`` gave -151.0 ps against the
-151.4 ps measured, but it set the worst block figure of each group against
the worst model figure, taken at different ports. It reported +37.9 ps for
the early network outputs, where ``link_yp_rx_credit[2]`` is 234.5 ps
optimistic in the parent.


8 Approved Cells
================

The product is built on the fab's approved cell list. ``scripts/dont_use.py``
derives the don't-use set from the installed ASAP7 Liberty at build time and
removes three groups of cells.

* Every combinational cell below x1 drive.
* Every complex gate with more than eight inputs.
* Every SLVT sequential cell, meaning flops, latches and clock gates.

The flow also keeps ``DFFHQx4`` and ``DFFLQx4`` out, because they have no
scan twin. The list only removes cells, so the kit's DRC and LVS decks apply
unchanged. SLVT cells may make up at most 25% of the block's instances
(1.3% in run 13, 1,124 of the final netlist's 85,229 standard cells).

The check fails on any instance of a listed cell. It reads a Verilog
netlist, a DEF or an OpenROAD database (the last through ``openroad``).

::

  python3 check_dont_use.py chilkat_rtr.v --list chilkat_rtr_dont_use.txt

The chip's flow must apply the same list to every cell that it adds on the
block's nets, such as buffers between the block pins and the link-layer
controllers.


9 Spare Cells
=============

From the flow that adds them, the block carries groups of spare cells for
logic fixes made in the metal layers alone, first in run 13 (specification,
section 7.5).

Each group holds the cells in the next table, in two adjacent rows about
4 um long.

=============  =====  ============================================
Cell           Count  Connection
=============  =====  ============================================
``DFFHQNx1``   2      D on the tie cell, clock on the tree, QN open
``NAND2x1``    2      inputs on the tie cell, output open
``NOR2x1``     2      inputs on the tie cell, output open
``INVx1``      2      input on the tie cell, output open
``AOI22x1``    1      inputs on the tie cell, output open
``OAI22x1``    1      inputs on the tie cell, output open
``XOR2x1``     1      inputs on the tie cell, output open
``BUFx2``      1      input on the tie cell, output open
``TIELOx1``    2      one for each row's inputs
=============  =====  ============================================

The groups stand on a 24 um lattice over the core and a 12 um lattice over
the control units (allocators, route units, link power manager, output units
and register block), and keep 3 um from every macro and 10 um from its pin
edge. Run 26, release 2.0, has 84 groups, 1,176 cells and 138.4 um2 (0.50%
of the core), with 71 groups over the control units (run 13: 80 groups and
1,120 cells). Their flops are on ``clk_core``, as
the scan flops nearest to each group are, and stay off the scan chains. The
spare list of run 13 is delivered with the views as
``chilkat_rtr_spares.txt``.

A spare cell is named ``spare_<group>_<cell>_<index>``, its tie cells
``spare_<group>_tie_<row>`` and their nets ``spare_<group>_low_<row>``. The
spare stage writes every spare's name, cell, place and orientation to
``spares.txt`` in the build folder, and ``check_spares.tcl`` holds the
database to it. In run 13 the check passed on the final database: every
spare present, at its place, fixed, with open outputs, tied inputs, clocked
flops and joined supplies.

A fix uses spares as follows.

1. The nearest group to the logic being fixed is found in ``spares.txt``.
2. The dont_touch flag is lifted from the chosen cells and their tie net,
   since the database refuses any change to them otherwise.
3. Each input that the fix needs is taken off the tie net and joined to its
   new net, and the output is joined to its load. Unused inputs stay tied.
4. A spare flop keeps its clock leaf, so only D and QN are rewired.
5. No cell is moved or resized, and only the changed nets are rerouted.
6. The used cells are marked ``used`` in the change's copy of ``spares.txt``,
   with each pin and its net, so that the check holds them to the plan and
   every other spare to its tied state. The unused spares keep their flag.

Engineering change 1 (release 1.3, run 21) uses 42 spares in 15 groups: 7
flops, 1 NAND2, 1 AOI22, 7 NOR2, 12 inverters and 14 BUFx2, all named in
the change's patch plan in the commit of release 1.3. The other 1,078
spares, 153 of them flops, stay free for later changes. Each of the 15
groups keeps a free flop, NAND2, NOR2, OAI22 and XOR2, while six of them
have no inverter left and 14 no BUFx2. The spare list of release 1.3 is
delivered with its views. Release 2.0 has its own spare groups (section 12).


10 Estimates
============

Both macros have typical-corner Liberty only, which the block's timing uses
at every corner with a derate of 10% either way. The figures below rest on
that view and are estimates.

* The macro read, write and address paths in the timing models, and every
  port path that passes a macro.
* The macros' 117.5 mW and the block's 144.1 mW in the workload run, and the
  drop computed from them (run 12).
* The macro tap offsets of section 3.3.


11 Open Items
=============

The items below are open in run 26, release 2.0, whose views and figures
this document gives.

The planned cell count is still missed, with 98,414 standard cells (1,176 of
them spares) against about 80,000, and stands in the project's pending
list. It affects no figure that the chip relies on.

* The macros' layout is not in the GDS, and their timing and power views are
  typical only (section 10).
* The models' input hold arcs carry 8 ps for the chip's drive into a
  lumped pin capacitance, measured with a BUFx4 at every input (section
  7.3).

Two errata of the RTL apply to releases 1.2 and 1.3, and both are fixed in
release 2.0 (section 12). They are stated exactly in the Chilkat-RTR
Specification, section 12, and their effects and workarounds are given in
the next table.

=========================  ==========================================  ==========================================
Erratum                    Effect                                      Workaround
=========================  ==========================================  ==========================================
link lost for good         A packet that holds an output VC of a       Core reset of the router, with
                           link whose ``phy_<d>_active`` never rises   OVERRIDE.down, Z_MASK and the table
                           again, and has sent nothing on it, waits    written for the lost link before CTRL
                           for ever. OVERRIDE.down cannot take the     (section 4.5). Safe in release 1.3 only.
                           link DOWN, and the packets behind it wait
                           too.
packets lost at a link     Up to two packets per output per fall,      Counter checks allow two packets per
fall                       those whose tail was granted in the two     output for each link reset. A transport
                           cycles at the fall, are dropped before      that recovers packets lost in the link
                           the pins and counted neither in             at a link reset recovers these too.
                           FLITS_OUT nor in FLUSHED.
=========================  ==========================================  ==========================================


12 Release 2.0
==============

12.1 Changes for the chip
-------------------------

Release 2.0 is built from revision B of the RTL. Its ports, pins, outline,
pipeline, latency and register map are those of release 1.3, so the chip's
wiring, constraints and port budgets need no change. The changes that the chip
and its firmware see are listed in the next table.

===========================  ==========================================  ==========================================
Item                         Release 1.3                                 Release 2.0
===========================  ==========================================  ==========================================
ID                           0x434B5201                                  0x434B5202
configuration gate           a metal change on a spare flop, off the     part of the RTL, a scan flop on the
                             scan chains                                 chains, with the same behaviour
OVERRIDE [21:16]             reserved                                    ``lost``, bit 16+p for link p
link lost for good           held packets wait for ever, recovered by a  retired with OVERRIDE.lost at both ends,
                             core reset (section 4.5)                    without a core reset (section 4.5)
FLUSHED[p]                   packets flushed at a fall                   also a packet whose tail the output unit
                                                                         drops at a fall, and packets dropped
                                                                         under OVERRIDE.lost
packets lost at a fall       up to two per output per fall, counted      none, every packet is delivered,
                             nowhere                                     discarded or flushed
===========================  ==========================================  ==========================================

Firmware reads ID to tell the releases apart and applies the workarounds of
section 11 only where it reads 0x434B5201. The bring-up order of sections
4.3 and 4.4 is unchanged, with CTRL written last after every core reset.
Software that reconciles the counters needs no allowance for link falls on
release 2.0, and on a lost link it finds the dropped packets in FLUSHED of
that port.

12.2 Layout figures
-------------------

Release 2.0 is laid out afresh by the release flow on the outline, pins and
floorplan of release 1.2, with the same limits. The figures of its own
layout are given in the next table.

=====================================  ==========================================
Item                                   Release 2.0
=====================================  ==========================================
standard cells, spares included        98,414, 1,176 of them spares (run 26)
scan chain lengths                     15 on ``clk_core`` of 1,059 or 1,060 flops,
                                       1 on ``clk_apb`` of 88 flops (run 26)
insertion delay of ``clk_core``        329 to 430 ps at SS, mean 363 ps; 199 to
                                       260 ps at FF, mean 221 ps (run 26)
timing models against the netlist,     at most 7.9 ps pessimistic and 0.0 ps
worst port per group and corner        optimistic at any corner (run 26)
spare groups, cells and area           84 groups, 71 over control units, 1,176
                                       cells, 138.4 um2 (run 26)
spare check on the final database      passes: 1,176 spares present, in place,
                                       fixed and unused (run 26)
=====================================  ==========================================

The timing models of release 2.0 are judged by the same check as those of
earlier releases (section 7.3), and the spare list of release 2.0 is
delivered with its views.
