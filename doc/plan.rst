================================
Chilkat-RTR Specification
================================

``chilkat_rtr`` is the inter-chip router of a pod accelerator. The pod is a
16x16x16 torus of 4,096 chips with one router on each chip. The router joins
six network ports (X, Y and Z, each direction), which run to the link-layer
controllers at the die edge, and one local port to the on-die NoC. It moves
one 128-bit flit per port per cycle at 1.0625 GHz with credit-based wormhole
flow control and four virtual channels per network port.

The block is one flat level in ASAP7 on the fab's approved cell list, with
about 80,000 placed standard cells (section 7.1), twelve two-port 128x64
macros for the flit buffers and one single-port 256x32 macro for the down-link
table. It is not
partitioned. At this size a flat run fits the machine and needs no abstract
views, no budgets between levels and no separate flat timing run.

The pins, flit format, credit protocol, sideband, registers and reset
behaviour are given in the interface specification, Chilkat-RTR Ports and
Registers. This document gives the function behind them and the physical
plan. It describes revision B of the RTL (release 2.0), which takes in
engineering change 1 of release 1.3 and fixes both errata of revision A
(section 13). Revision A is the RTL of releases 1.2 and 1.3.


1 Design Overview
=================

1.1 Function
------------

A packet is a worm of 128-bit flits with head and tail marks. It travels on a
virtual channel (VC) made of a traffic class and a dateline bit, so each
network port has four VCs. Every network input buffers 32 flits per VC in
SRAM, and every sender counts credits for the buffer space of its far end. The
route of a packet is decided from its head at each router in dimension order,
and a down-link mask read once at injection rides in the head. A link power
manager puts idle links to sleep through the PHY sideband and wakes them when
traffic returns.

1.2 Units
---------

The block contains the units below, every one at full size from the first
synthesis.

==========================  =====  ===========================================================
Unit                        Count  Contents
==========================  =====  ===========================================================
input unit                  6      arriving register, two ``fakeregfile_128x64`` on one address
                                   (bits 63:0 and 127:64), four 32-flit circular queues, side
                                   array of 128 entries, per-VC state, credit return
injection unit              1      two flop FIFOs of ``LOCAL_FIFO_DEPTH`` flits with the route
                                   beside each head, table lookup at entry, credit return
route unit                  7      dimension-order decision, dateline VC, link-state check
down-link table             1      ``fakeram7_256x32``, lookup and APB arbitration, enable bit
VC allocator                1      separable round robin, one output VC per packet
switch allocator            1      separable round robin, 4:1 per input then 7 output arbiters
crossbar                    1      7x7 at 128 bits with 31 crosspoints
output unit                 6      leaving register, four credit counters (0 to 32)
ejection unit               1      two flop FIFOs of ``LOCAL_FIFO_DEPTH`` flits, credit counters
link power manager          1      six link state machines, idle and wake timers, link reset
register block              1      APB completer on ``clk_apb``, handshake into ``clk_core``,
                                   registers and counters on ``clk_core``
==========================  =====  ===========================================================

1.3 Fixed names
---------------

The names below are used by the sign-off limits, the constraints and the
testbench and must not change.

====================================  ==============================================
Item                                  Name
====================================  ==============================================
level, top module                     ``chilkat_rtr``
sign-off configuration                ``signoff/chilkat_rtr.toml``
clocks                                ``clk_core`` (941 ps), ``clk_apb`` (10 ns)
resets                                ``rst_core_n``, ``rst_apb_n``
modes                                 ``func``, ``shift``
macro wrappers                        ``ckr_sram_2p128x64``, ``ckr_sram_1p256x32``
clock gate and synchronisers          ``ckr_clock_gate``, ``ckr_sync``, ``ckr_reset_sync``
sizing parameter                      ``LOCAL_FIFO_DEPTH``
bench figures                         ``FIGURE throughput_gbps``, ``FIGURE head_latency_cycles``
====================================  ==============================================


2 Routing
=========

2.1 Dimension order
-------------------

Routing is minimal and in the fixed order Z, then Y, then X, then ejection.
Each route unit compares the destination in the head with the router's own
coordinates in NODE and takes the first of z, y and x in which they differ.
When none differs the packet leaves on the local port. The order Z, Y, X
matches the down-link table. A packet enters the Y ring at its source's x and
its destination's z, and the X ring at its destination's y and z, so one table
entry indexed by the destination's y and z holds the masks of both rings. The
Z ring entered at injection is the router's own, and its mask is the Z_MASK
register.

A packet is inside a ring when it arrived on a port of the dimension that it
still has to travel. It then continues on the opposite port of that dimension
(in on xp, out on xn). Any other case is a ring entry, which happens at
injection and at each change of dimension.

2.2 Ring entry
--------------

At a ring entry the route unit takes dist = (destination - own) mod 16 in the
chosen dimension. The shorter direction is positive for dist from 1 to 8 and
negative for dist from 9 to 15, so a tie at 8 hops goes positive. The
positive direction from a to b uses links a, a+1 up to b-1, and the negative
direction uses links a-1, a-2 down to b, all mod 16. A direction is blocked
when the ring's mask has any of its links set, or when the router's own first
link in that direction is DOWN. A link that firmware takes down or marks as
lost (OVERRIDE.down or OVERRIDE.lost) is DOWN to the route units from the
second edge after the write takes effect in the core, whatever state it is
in (section 4.2). The choice is made as in the next table, with the first
matching row taken.

==========================================  ========================================================
Case                                        Choice
==========================================  ========================================================
both directions blocked                     discard, counted at the input
shorter blocked                             the other direction
shorter first link ACTIVE or DRAINING       shorter
shorter first link ASLEEP or WAKING,        the other direction (the long way round)
CTRL.policy = 1, other direction clear
with its first link ACTIVE or DRAINING
shorter first link ASLEEP or WAKING,        shorter, with a wake request, and the packet waits
any other case
==========================================  ========================================================

The long way round stays in the same ring, so a packet never leaves dimension
order. With policy 0 a packet always waits for the wake, which costs up to the
programmed wake time once per sleeping link. With policy 1 it takes
16 - dist hops instead of dist when the other direction is awake and clear.

2.3 Inside a ring
-----------------

Inside a ring the masks are not read again. The route unit checks only its own
link state of the continuing port. An ACTIVE or DRAINING link is used at once.
An ASLEEP or WAKING link is woken, and the packet waits in its input buffer.
A DOWN link means that the mask read at injection was stale, for example
because firmware was rewriting the table after taking the link down or
marking it lost. No U-turn exists, so the packet is discarded and counted.

2.4 Discards
------------

A packet is discarded in three cases. Both directions are blocked at a ring
entry, its head meets a DOWN link inside a ring, or it arrives on a port of a
later dimension than the one that it still needs. A head routed to a link
before firmware sets OVERRIDE.down keeps its route and leaves on the link,
which goes DOWN only after the last such head has its VC (section 4.2). A
head routed to a link before firmware sets OVERRIDE.lost is not sent. It is
dropped when it reaches the front of its VC queue and counted in FLUSHED of
the lost port, not in ROUTE_DISCARDS (section 4.3). A discarded packet's
flits are drained at one per cycle and their credits returned, so a discard
never blocks the input. Each discard is counted once in ROUTE_DISCARDS of the
input.

2.5 Datelines and virtual channels
----------------------------------

The VC of a packet is {class, dateline}. The dateline of each ring is its
wraparound link, link 15 between positions 15 and 0. A hop crosses it when it
leaves on the positive port from coordinate 15 or on the negative port from
coordinate 0. The output dateline bit of each hop is set when this hop crosses
the wraparound link, or when the packet arrived in the same dimension with
the bit set. The bit is therefore clear at injection and after each change of
dimension, unless the first hop in the new ring is itself the wraparound link.
On the local output the VC is the class alone.

A packet travels at most 15 hops in a ring, so it crosses the wraparound link
at most once. Within one class it uses the dateline 0 channels of a ring only
before that crossing and the dateline 1 channels only after it, so neither set
of channels closes a cycle around the ring. Dimension order removes
the cycles between rings. Both classes follow the same rule on separate
channels, so one class cannot block the other.

2.6 Head fields and down-link table
-----------------------------------

The destination is in head bits [11:0] (x, y and z, four bits each). Bits
[31:16] hold the down mask of the Y ring that the packet will enter and bits
[47:32] that of the X ring. Bit i of a mask stands for link i of that ring.
The injection unit reads the table entry at index 16 * z + y of the
destination as the head enters its FIFO, and writes the 32-bit entry into
head bits [47:16]. Network inputs pass the masks on unchanged.

The table is not cleared by reset, because it is filled by firmware and a core
reset must not lose it. After power-up its contents are random. Until
firmware sets CTRL.table_en, a lookup does not enable the macro and returns
zero masks, so packets injected before the table is written route as if every
link were up. The macro serves one lookup or one APB access per cycle.
Lookups win. A waiting APB access holds back the local credit returns so that
the bridge runs dry and a free cycle comes within the local credit loop.


3 Pipeline
==========

3.1 Head flit stages
--------------------

A head flit from a network port passes the six stages below. It leaves a
network output 6 cycles after it was on the input pins, one cycle inside the
7-cycle limit, and the local output after 7. A head from the local input
leaves a network output after 8 cycles and the local output after 9 (section
4.4).

=====  =======  ==================================================================
Cycle  Stage    Action
=====  =======  ==================================================================
1      RX       input pins into the arriving register
2      BW, RC   SRAM write at {VC, slot}, route decision into the side array entry
3      VA       output VC allocated and registered
4      SA       switch grant registered, with credit and link-state masks from flops
5      BR       SRAM read address from the grant register, sampled at the end of the cycle
6      ST       read data through the crossbar into the leaving register
=====  =======  ==================================================================

Body flits skip RC and VA. Each input unit writes one flit and reads one flit
per cycle, which the two-port macros allow, so every port sustains one flit
per cycle. The injection unit presents the same VC and switch allocation
interface as an input unit with two VCs. Its data path has a register at the
end of BR, so its flits enter the crossbar in ST like SRAM data.

3.2 Side array
--------------

The macros hold only the 128 data bits. Each input unit therefore keeps a flop
side array of 128 entries, one per buffer slot, written with the flit in BW
and read by the switch allocator. An entry holds the head and tail marks, the
output port, the output dateline bit and the discard mark, about six bits
with the discard folded into a spare port code. The route of every queued head
is kept in this way, so several packets can wait in one VC queue and a
single-flit packet behind a stalled one needs no second read or route.

3.3 VC allocation and inheritance
---------------------------------

The VC allocator grants one output VC per packet in separable round robin. A
packet that follows another on the same input VC to the same output VC
inherits that VC when the previous tail is granted, without a VC allocation.
It does so only when no other input VC requested that output VC in the same
cycle. Otherwise the VC is released to the allocator with the previous holder
last in round-robin order. When a packet waits behind the tail, the VC can be
granted again in the cycle that starts at the edge registering the tail's
grant.

A packet that needs another output VC than the packet ahead of it on the same
input VC asks for it early, while the packet ahead is in switch allocation.
Its head asks once the tail ahead is one of the first two flits in the queue,
or, behind a one-flit packet that already holds its VC or inherits the VC of
the packet ahead, in the cycle in which the tail ahead of both is granted. The packet asks for the switch in the cycle
that starts at the edge registering the grant of the tail ahead, and takes the
VC over at the end of that cycle. A VC held in this way is given back in the
cycle after another input VC asks for it or after its link is lost, and the
head then asks again. A head that kept its VC while waiting for a stalled
packet would join output VCs in cycles that the datelines do not break.

Back-to-back packets on one VC thus run at one flit per cycle when nothing
else wants their output VCs, whichever of them inherit their VCs and whichever
need new ones. Under contention no input waits longer than one packet per
competitor.

3.4 Switch allocation and crossbar
----------------------------------

The switch allocator first picks one of the four VCs of each input that has a
flit, an output VC and a credit, and then one input for each output, both in
round robin. Request to registered grant takes one cycle with the credit and
link-state masks applied, so the grant feeds back with no pipeline stage. The
masks come from flops. ACTIVE, DRAINING and DOWN links are usable for
allocated VCs, and ASLEEP and WAKING links are not, nor a DOWN link that
firmware has released (section 4.2).

Dimension order forbids a U-turn and a return to an earlier dimension, so 18 of
the 49 crosspoints can never be requested and are not built. The sources of
each output are listed below.

==================  ==========================================  =======
Output              Sources                                     Count
==================  ==========================================  =======
zp, zn              opposite Z input, local                     2 each
yp, yn              opposite Y input, zp, zn, local             4 each
xp, xn              opposite X input, yp, yn, zp, zn, local     6 each
local               all seven inputs                            7
==================  ==========================================  =======

The crossbar has 2 x 2 + 2 x 4 + 2 x 6 + 7 = 31 crosspoints of 128 bits.

3.5 Arbitration order
---------------------

Every arbiter in the router except the table port is a round-robin arbiter
that keeps its last winner. Its requesters have a fixed rank. The requester
ranked next after the last winner wins, and when no requester is ranked after
it the first-ranked requester wins. A core reset clears the last winner, so
the first contention after a reset goes to the first-ranked requester, and
this order holds until the arbiter's first grant. The arbiters are listed
below with their requesters in rank order and the cycles in which they take
a new last winner.

=============================  =====  ======================================  ==============================
Arbiter                        Count  Requesters, first rank first            New last winner
=============================  =====  ======================================  ==============================
VC allocator, one per          26     input VCs of the output VC's class on   in every cycle in which the
output VC                             the output's sources (section 3.4), by  output VC is free and
                                      input VC number                         requested
switch allocator, input stage  7      VCs 0 to 3 of the input, or classes 0   when the input wins an output
                                      and 1 on the local input
switch allocator, output       7      sources of the output in port order     in every cycle with a request
stage                                 xp, xn, yp, yn, zp, zn, local
discard, network input         6      VCs 0 to 3 of the input                 in every cycle with a request
discard, injection             1      classes 0 and 1                         in every cycle with a request
ejection to the bridge         1      classes 0 and 1                         in every cycle with a request
=============================  =====  ======================================  ==============================

Input VC g is VC g mod 4 of network port g / 4 in the order xp, xn, yp, yn,
zp, zn, and input VCs 24 and 25 are the local classes 0 and 1. A network VC
is {class, dateline}, so output VC {1,0} of yn ranks yp VC 2, yp VC 3, zp
VC 2, zp VC 3, zn VC 2, zn VC 3 and local class 1, and after a reset yp VC 2
wins it against zn VC 3. The macro port of the down-link table has no
pointer. A lookup always wins it against an APB access (section 2.6).


4 Flow Control and Link Power
=============================

4.1 Credits
-----------

Credits are initialised by the receiver and live for one credit epoch, from
the link coming up to its next fall. At every fall, whether a sleep, a link
reset or a reset of either end, the sender zeroes its counters and the
receiver stops returning credits. Once the link is up again the receiver
returns one credit for each free slot, and one for each slot freed after that.
Flits received before the fall stay in the buffer and are forwarded, so their
slots are credited as they leave. A router that is reset alone therefore never
inherits a stale count from a neighbour, no neighbour keeps credits for a
buffer that was cleared, and a reset hidden behind a sleeping link needs no
signal of its own. The local port has the same epochs, with
``local_router_ready`` and ``local_bridge_ready`` in place of the PHY. A
router that has been reset returns no credit on any port until firmware has
written CTRL (section 4.5).

4.2 Link states
---------------

Each network link is ACTIVE, DRAINING, ASLEEP, WAKING or DOWN. The states and
their transitions are tabulated in the interface specification. The design
rules behind them are these.

* The idle timer counts only while none of the port's output VCs is allocated
  and no request is made, so a link never starts to drain under a worm that is
  stalled elsewhere.
* A request from any route unit, the VC allocator or the switch allocator
  returns a draining link to ACTIVE and wakes an asleep one.
* A link leaves DRAINING for ASLEEP only when no output VC is allocated, all
  four credit counters are full, no head in RC, VA or SA is routed to it and
  the leaving register is empty, and only after these have held for two
  cycles. The two cycles cover the registered copy of the link state at the
  route units, so a head routed on a stale DRAINING state has made its request
  before the link can sleep.
* A link sleeps only when both ends request it, so a router never cuts off
  traffic that its neighbour is still sending. Each end requests sleep only
  when its own output is quiet with every credit back, so both directions are
  empty when the PHY sleeps. Either end can wake the link, and an asleep end
  whose PHY comes up goes to ACTIVE.
* Firmware takes a link down with OVERRIDE.down. No new head is routed into it
  from two cycles later. Heads already routed to it are counted while they
  wait for an output VC, from the route decision until they hold one or are
  dropped under OVERRIDE.lost, and the link keeps its normal states, waking
  if need be, until the count is zero. It then goes DOWN, allocated packets
  finish, and the sleep request rises once the last tail has left and the
  credits are back.
* A DOWN link that firmware releases stops the switch grants on it first and
  enters WAKING only once its output unit holds no granted flit, so that
  nothing is sent while WAKING. Meanwhile only OVERRIDE.lost holds it in
  DOWN, because a head routed to it can be granted its VC in that time.
* Firmware marks a link lost with OVERRIDE.lost when its PHY will not come
  back. The link then goes DOWN at a fixed edge and the packets that wait for
  it are dropped, as described below.
* WAKING lasts at least eight cycles, so that an agreed sleep that falls late
  is seen before any flit is sent.
* OVERRIDE.awake acts as a standing request, so the link never sleeps.

Flits that wait for a wake stay in the input buffers, which credits protect,
so no buffer overflows during a wake of any length up to the programmed
maximum of 2,048 cycles. A link state fans out to all seven route units, and
each keeps a registered copy to cut that path.

OVERRIDE.down cannot retire a link whose PHY has gone for good, because it
waits for routed heads and allocated packets that such a link never serves
(section 12.1). OVERRIDE.lost is a standing condition for that case. Let W be
the ``clk_core`` edge at which a write of OVERRIDE takes effect in the core.
While OVERRIDE.lost of link p is set, the router acts on the link as in the
next table. An effect from an edge holds for every decision made in a cycle
that starts at that edge or later.

==========  ==================================================================
From        Effect
==========  ==================================================================
edge W+1    ``phy_<p>_wake_req`` is low, and no request for the link wakes it
            or returns it to ACTIVE
edge W+1    the VC allocator grants no output VC of port p, and no packet
            inherits one
edge W+1    packets and heads that want port p are dropped (section 4.3)
edge W+2    route units see link p as DOWN
edge W+4    the link is DOWN, whatever heads are still routed to it
==========  ==================================================================

The allocator and the input units act on their own registered copies of the
bit, so the last output VC of port p can be granted at edge W+1. Its packet
has had no flit granted and is dropped.

Route decisions use the registered copy of the link state, so a head routed
just before the route units see the link as DOWN can still be stored with
route p. The drop of section 4.3 is therefore applied for as long as the bit
is set, not once at the write, and every such head is dropped when it reaches
the front of its VC queue. A dropped head leaves the count of heads routed
to the link, so a later OVERRIDE.down still reaches DOWN.

In DOWN under OVERRIDE.lost, ``phy_<p>_sleep_req`` behaves as under
OVERRIDE.down. A request that is already high, as on an ASLEEP link, stays
high. Otherwise it rises once no output VC is allocated, the leaving register
is empty and the four credit counters are full, which cannot happen after a
fall because the counters are then zero.

Let F be the first ``clk_core`` edge at which the router's sample of
``phy_<p>_active`` reads low, or W when it does not fall. From edge
max(W, F) + 4 on, LINK_STATE of link p reads DOWN, ``phy_<p>_wake_req`` is
low and no output VC of port p is held. The one exception is a packet that
has already had a flit granted on port p while the PHY is still up, which
keeps its VC until its tail is granted.

When OVERRIDE.lost is cleared while OVERRIDE.down is clear, the link leaves
DOWN for WAKING as it does when OVERRIDE.down is cleared, and returns to
ACTIVE once ``phy_<p>_active`` is up. With both bits set OVERRIDE.lost
governs. Clearing it alone leaves the link DOWN under OVERRIDE.down, unless a
head is still routed to the link, as a head queued behind another packet
during the lost episode can be. The link then leaves DOWN for WAKING, wakes,
serves that head once ACTIVE and goes DOWN again under OVERRIDE.down once no
head is routed to it. A DOWN link may have agreed a sleep, and the WAKING
state keeps the head's packet from being sent into its fall.
Firmware marks a link lost at both of its ends and rewrites Z_MASK and the
table entries that route over it, with no core reset.

4.3 Link reset and flushes
--------------------------

Every fall of ``phy_<d>_active`` ends a credit epoch. The output credit
counters of port d go to zero, packets that hold an output VC of port d and
have sent a flit on it are flushed to their tails, and a packet that was
arriving on port d is closed by a generated tail with zero data, so that no
worm stays open. After a clean sleep none of these finds anything. A fall
that does not answer a sleep request is also a link reset, in which the
controller reports a reset of the far router or a loss of the link. The link
then wakes. Each of these events is counted.

The output unit of port d loads neither its traversal stage nor its leaving
register while its sample of ``phy_<d>_active`` is low. It therefore drops
the flits granted to it at the edge before the one at which the sample first
reads low, at that edge and at the next, and no flit of the old epoch
reaches the pins after a fall of two cycles. A packet whose tail or only
flit is among them is counted in FLUSHED[d] and not in FLITS_OUT[d]. At most
three packets per output are counted in this way at a fall. Revision A sent
the first of these flits and counted the packets ended by the other two
nowhere (section 12.2).

While OVERRIDE.lost of port p is set, the packets below are dropped to their
tails from edge W+1 (section 4.2).

* A packet that holds an output VC of port p and has had no flit granted on
  it. Its VC is freed.
* A packet whose head reaches the front of its VC queue, in a network input
  or an injection FIFO, with stored route p.

A dropped packet's flits leave the input buffer at one flit per cycle per
input, shared with the discards and other drops of that input, and a credit is
returned for each. Flits of it that arrive later are dropped as they come. The
packet is counted once in FLUSHED[p], not in ROUTE_DISCARDS.

A packet that has had a flit granted on port p is never dropped by
OVERRIDE.lost, because the far end's worm would then stay open without its
tail. While ``phy_<p>_active`` stays up it finishes as under OVERRIDE.down,
and at a fall it is flushed as at any link reset.

FLUSHED[p] counts each packet once, whether it is flushed at a fall, loses
its tail in the output unit at a fall or is dropped under OVERRIDE.lost.
Every event of a cycle is counted in that cycle, so k events add k, and none
waits for a later cycle. A drop under OVERRIDE.lost of an X output can take
the packets of all 22 input VCs that reach it within a few cycles, with up
to six dropped heads, one per source input, and four freed output VCs in one
cycle. Every packet is thus delivered, discarded or flushed exactly once,
and the testbench's check of this has no allowance. FLUSHED[6] counts as the
interface specification gives in sections 4.4 and 5.4.

4.4 Local credit loop
---------------------

Both the router and the NoC bridge register the local port, so a credit makes
a round trip of several cycles. Every flit, head or body, passes three entry
registers before it is written into its FIFO. The two-cycle table lookup of a
head runs during these stages, so the masks and the route are written with the
flit and are never waited for at the FIFO head. The router registers
``local_rx_credit`` at the edge of the switch grant, one cycle before the flit
is read, because no new flit can reach that slot sooner. The bridge registers
the credit and can send on it at the next edge. The loop is counted below in
clock edges from the edge at which the bridge sends a flit, for a flit whose
packet already holds its output VC or inherits it.

====  =============================================================
Edge  Event
====  =============================================================
0     bridge sends the flit, and its counter for the class drops
1     router's arriving register, a head issues its table lookup
2     second entry register, the table macro is read
3     third entry register, the table entry is registered
4     flit written into the FIFO with the table entry and its route
5     switch grant, and ``local_rx_credit`` registered with it
6     bridge registers the credit
7     bridge sends the next flit on that credit
====  =============================================================

A credit thus circulates in 7 cycles for any packet whose head inherits its
VC or follows body flits. A class carries one flit per cycle only when its
FIFO holds at least as many flits as the loop has cycles, and with a depth D
below the loop length L the rate is D / L (the lowest accepted depth of 4
would give 4/7 = 0.57 flit per cycle). A head that needs its own VC
allocation adds one cycle to its loop, so a stream of single-flit packets
that each need a new VC runs at full rate only from a depth of 8. The floor
on ``LOCAL_FIFO_DEPTH`` for packets of every length is therefore 8.

The depth is chosen from trial synthesis between the floor and 12. Each step
of depth costs about 2,750 cells and no accepted depth came near the first
estimate of 50,000 cells, so the depth is the floor, ``LOCAL_FIFO_DEPTH = 8``.

After a core reset the loop starts only with firmware's CTRL write, because
``local_router_ready`` stays low and no ``local_rx_credit`` is returned until
then (section 4.5).

4.5 Resets of one clock domain
------------------------------

A core reset drops every flit in the router, clears the credit counters and
returns the configuration and counters to their reset values. The table keeps
its contents, but its enable bit is cleared. The valid, credit and ready
outputs are gated with the asynchronous stage of the synchroniser, so no port
accepts or offers a transfer from the moment the reset asserts. The
link-layer controllers take every link down with it and the local link falls
with ``local_router_ready``, so each neighbour and the bridge start a new
credit epoch that brings both sides back into step. A reset of the bridge
alone lowers ``local_bridge_ready`` and does the same from the other side.

The router's side of these epochs starts only with firmware's first CTRL
write after the core reset, whatever value it writes. Until then no network
input returns a credit and ``local_router_ready`` stays low, so no packet
enters before NODE, Z_MASK and the table hold their values. The link state
machines, the sideband and the outputs are not held. The links wake and come
up, and the neighbours return credits to the router's outputs, but no flit
can arrive because no neighbour holds a credit. Firmware writes the table,
NODE, Z_MASK, the timers and OVERRIDE first and CTRL last, after every core
reset as at pod power-up, from the moment STATUS.core_in_reset reads 0. A
CTRL write that ends in ``PSLVERR`` has not reached the core and must be
repeated. The bit that holds the ports is described in section 6.2. In
release 1.2 the ports opened at the end of the core reset, and a transit
head that arrived before NODE was written was routed as if the router stood
at (0,0,0) (section 11.1).

An APB reset alone stops the APB port, with ``PREADY`` low, and returns the
handshake to idle. The core keeps routing with its configuration unchanged.

While the core is in reset, APB accesses to core registers complete at once
with ``PSLVERR``, because the core reset status is synchronised into
``clk_apb`` and no request is raised while it is set. The status clears a few
APB cycles after the core leaves reset. The exact outcomes at the pins are in
the interface specification.


5 Memories
==========

The memories are the kit's macros behind the project's wrappers. The table
lists them.

======================  =====  ==============  ===================  ===========================
Macro                   Count  Size (um)       Use                  Clocks
======================  =====  ==============  ===================  ===========================
``fakeregfile_128x64``  12     8.36 x 33.60    flit buffers         ``wclk``, ``rclk`` on clk_core
``fakeram7_256x32``     1      8.36 x 42.00    down-link table      ``clk`` on clk_core
======================  =====  ==============  ===================  ===========================

Both macros have typical-corner Liberty only, with a read access of 218 ps and
a setup and hold of 50 ps on every input. Every figure that depends on them is
an estimate. For timing at the slow and fast corners the typical views are
used with a derate of 10% either way on the macro delays.

The kit's simulation models cannot be used. The 128x64 model has the wrong
ports, and the 256x32 model ORs each write into the old word (so a 0 written
over X stays X) and drives X on its output while disabled. The project
therefore writes its own behavioural models of both macros. They write plainly,
hold their read data until the next enabled read, and return the old word when
one address is read and written in the same cycle.


6 Clocks, Resets and Test
=========================

6.1 Clocks
----------

The clocks are listed below. ``clk_core`` and ``clk_apb`` are asynchronous to
each other. The PHY sideband, network ports and local port are synchronous to
``clk_core``.

===========  ==========  ==========  ===================================================
Clock        func        shift       Drives
===========  ==========  ==========  ===================================================
clk_core     941 ps      10 ns       everything except the APB side of the register block
clk_apb      10 ns       10 ns       APB completer, its handshake half and STATUS
===========  ==========  ==========  ===================================================

The crossings are the APB request into ``clk_core`` and the acknowledge back,
each through a two-flop synchroniser, the address, write flag and data held
stable by the APB side while the request is high, the read data held by the
core side until the acknowledge is seen, and the core reset status
synchronised into ``clk_apb``, with the APB side's copy synchronised back
into ``clk_core``. The core holds the status set until that copy returns, so
a core reset of any width is seen on ``clk_apb``. Nothing else crosses.

6.2 Resets
----------

Each reset has its own ``ckr_reset_sync``, two flops with an asynchronous clear
and a synchronous release, followed by a plain flop. The two flops are the only
registers with an asynchronous reset, and their output gates only the port
outputs that must fall at once. The plain flop drives the synchronous reset of
every other register of its clock, so the reset reaches all of them at one
edge when it asserts as well as when it releases, on a path that is timed like
any other. Registers that only hold data have no reset. Either reset alone
returns the handshake to idle.

The ports are held after a core reset (section 4.5) by one core register bit,
``configured``, an ordinary scan flop on ``clk_core``. It has no address, so
firmware cannot read it. It changes as in the next table.

=======================================================  ==============================
Event                                                    ``configured``
=======================================================  ==============================
core reset                                               cleared, with every other core
                                                         register
CTRL write applied in ``clk_core``, any value            set at the edge at which
                                                         CTRL.table_en and CTRL.policy
                                                         load
later CTRL writes                                        stays set
APB reset alone                                          unchanged
CTRL write ending in ``PSLVERR`` while                   stays clear, because the write
STATUS.core_in_reset is set                              never reaches ``clk_core``
=======================================================  ==============================

The network inputs return credits on a sample of ``phy_<d>_active`` of their
own (``credit_sample``), which is loaded in every cycle with the pin's value
and the bit. The link state machines keep their own sample. While the bit is
clear, the credit logic of every network input sees its link as down, its
free slots stay owed as during a link reset (section 4.1), and all of them
are returned once the bit is set. The register behind
``local_router_ready`` loads the bit in every cycle out of reset. Both gates
stand in front of their registers, never behind them, because the credit
outputs hold the block's worst setup paths. The first credit pulses follow
the edge at which the bit is set by two edges and ``local_router_ready`` by
one (interface specification, sections 3.2 and 7.1). The acknowledge of the
write crosses back through a two-flop synchroniser on ``clk_apb``, so every
port is open before firmware sees the write complete.

6.3 Scan and clock gating
-------------------------

Every register, ``configured`` among them, is a mux-D scan flop, except the
four asynchronous flops of the two reset synchronisers. In release 1.3 the
``configured`` bit was a spare flop off the chains (section 11.2). The
chains are split by clock domain
into 15 chains on ``clk_core`` (0 to 14) and one on ``clk_apb`` (15), with
ports ``scan_in[15:0]`` and ``scan_out[15:0]``.
The flow stitches them by location, keeps the flops behind one clock gate
together so that neighbours share their clock path, and balances the 15 core
chains. About 14,900 core flops give chains of about 1,000 flops, which shift
in 10 us at 10 ns.

In ``shift`` both clocks run at 10 ns from one tester timing with aligned
edges, so paths between them are timed as within one clock. ``scan_mode`` is
1 by case analysis and holds the synchronised resets released, and
``scan_en`` is timed to every scan flop and clock gate with its 3.0 ns budget
against each clock. In ``func`` both are 0 by case analysis. The functional
constraints hold ``scan_en`` at 0, so the flow repairs hold once more under
the shift constraints after each functional hold repair. Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind
``ckr_clock_gate``, with SE driven by ``scan_en``. They gate registers of 16
bits or more that share an enable, such as FIFO entries, side-array groups,
leaving registers and configuration registers.

Synthesis also infers a gate for every group of four or more flops that share
an enable, including groups that already sit behind a gate of the RTL. Of the
955 gates in the synthesised netlist of the frozen RTL, 833 are such inner
gates, mostly the side-array entries behind each VC queue's array gate. Before
placement the flow moves each such inner gate onto its outer gate's clock,
enabled by the AND of both enables, and removes the outer gates that are left
without loads (75). Both forms pass the same clock edges, and every register
is then at most one gate down the tree.

A gate that drives eight flops or fewer (784 gates, mostly side-array
entries) drives them directly and gets no tree of its own, and the tree
builder places no dummy loads. The tree of run 10 had 1,844 cells, against
5,051 in run 9, where each small gate had a root and two tree buffers.

6.4 Macro clock offset
----------------------

The macros' clock pins are driven ahead of the register tree, so that the
50 ps hold on about 1,800 macro inputs needs few hold buffers. The offset is
set at the fast corner to about 45 ps, which is about 85 ps at the slow
corner. At the fast corner a register's clock-to-output delay of about 22 ps
plus the 45 ps offset gives 67 ps against the 58 ps of hold and uncertainty.
The read path gains the offset, and the write and address paths lose it at
the slow corner (section 9.3). Hold buffers are BUFx2 or larger, because the
kit's hold buffers are below x1 drive and are on the don't-use list.

The flow builds the register tree with the macros' clock pins taken off it,
then drives each macro from a BUFx12f beside its pins, fed from the
free-running tree buffer whose arrival puts the macro 85 ps ahead of the
register mean at SS. Run 9 placed the 13 macros 75 to 100 ps ahead at SS and
42 to 56 ps ahead at FF. Before any repair 3 of the 1,795 macro inputs failed
hold at FF, the worst by 0.2 ps (run 8, with nested clock gates: 14 inputs,
the worst by 4.5 ps).


7 Floorplan
===========

7.1 Outline
-----------

The outline is portrait at 1.4:1, sized from the cell estimate at 48%
starting utilization of cells and macros together. The estimate is given in
the next table for ``LOCAL_FIFO_DEPTH = 8``. Flops are counted by function and
taken at the mux-D scan flop's 0.3645 um2, and the other cells at an average of
0.07 um2, which holds once the sub-x1 drives are removed.

=======================================  ========  ===========
Item                                     Count     Area (um2)
=======================================  ========  ===========
side arrays, 6 x 128 x 6 bits            4,608     1,680
injection and ejection FIFOs             4,240     1,545
arriving and leaving registers           1,990     725
per-VC state, counters, allocators       1,620     590
register block and counters              1,040     380
flops in all                             13,500    4,921
other cells                              36,500    2,555
standard cells in all                    50,000    7,476
macros, 12 x 280.9 + 351.1                         3,722
cells and macros                                   11,198
=======================================  ========  ===========

At 48% the core needs 11,198 / 0.48 = 23,329 um2. A width W and height 1.4 W
give W = 129.1 um, so the core is set to 129.60 um by 181.44 um (2,400 sites
by 672 rows), 23,515 um2 at 47.6% utilization. The die adds a margin of
2.16 um on each side for the pins, which gives 133.92 um by 185.76 um. The
flow sizes the core in the same way from the synthesised cell area, so the
final outline follows from trial synthesis and is fixed at RTL freeze.

Trial synthesis gave more than the estimate. With clock gates inferred for
every group of four or more flops that share an enable, the RTL synthesises
to 69,735 cells and 9,470 um2 of cells, 1.4 times the planned count, with
14,809 flops and 953 clock gates. The frozen RTL synthesises to 71,221 cells
and 9,599 um2 of cells. The flow then sets the core to 140.78 um by 197.10 um
(aspect 1.400) and the die to 145.10 um by 201.42 um, at 48% starting
utilisation (run 9). Run 8, on the RTL before the last changes to the link
state machine, had a core 0.11 um narrower. Utilisation is 54% after
placement, 60% after the clock tree and its hold buffers, and 60.4% after
routing (run 9). This outline is fixed at RTL freeze, and the floorplan
script sets it directly as 2,607 sites by 730 rows.

The planned size is corrected to the measured one. The first estimate of
50,000 cells counted 36,500 cells besides the flops, where synthesis gives
about 56,000, among them 9,287 inverters and 4,455 buffers (run 9). The frozen RTL synthesises to about 71,000 cells at
``LOCAL_FIFO_DEPTH = 8``, and depth 4 still gives 82,834 cells before clock
gating (run 1), so no accepted depth comes near 50,000. The layout then adds
the cells in the next table, which gives the planned count of about 80,000
placed standard cells, taps and filler aside, against 84,953 in run 9. The
ceiling of 100,000 cells in the limits stands.

=======================================  ========  ========
Item                                     Run 9     Planned
=======================================  ========  ========
synthesised, ``LOCAL_FIFO_DEPTH = 8``    71,221    71,000
clock tree, macro taps and dummy loads   3,784     1,200
hold buffers                             5,714     3,000
setup, slew and port repair              4,234     4,800
placed standard cells                    84,953    80,000
=======================================  ========  ========

The planned column takes out the tree buffers that run 9 gave each small
gated net and most hold buffers on the arriving registers and scan paths.

A placed count above 80,000 is a closure matter (hold buffers, inverters
behind QN-only scan flops) and is never met by cutting function or depth.

7.2 Macro placement
-------------------

Each macro stands at the edge of its port and faces the core, so that the
128-bit buses run straight from the pins through the macros into the centre.

* The four X macros form a column on the west edge, mirrored so that their
  pins face east, and the four Z macros a column on the east edge with pins
  facing west. Each column is 4 x 33.6 + 3 x 4 = 146.4 um high.
* The four Y macros stand along the north edge as two facing pairs, and each
  Y input unit's logic sits in the channel between its pair.
* The down-link table, the injection and ejection units and the link power
  manager sit along the south edge near the local port and sideband pins.
* The register block sits in the south-west corner next to the APB pins.
* The allocators and the crossbar sit in the centre, where the seven read
  buses meet.

7.3 Pins
--------

Pins are placed by port as in the table below.

=====  ==================================================  ====  ======  ===========
Edge   Ports                                               Pins  Layers  Length (um)
=====  ==================================================  ====  ======  ===========
west   ``link_xp``, ``link_xn``, ``apb_*``                 629   M6      80.5
east   ``link_zp``, ``link_zn``                            548   M6      70.1
north  ``link_yp``, ``link_yn``                            548   M5, M7  30.1
south  ``local_*``, ``phy_*``, ``scan_*``, clocks, resets  324   M5, M7  17.8
=====  ==================================================  ====  ======  ===========

The west and east pins are on M6 at 0.128 um, twice the M6 pitch, because the
macro columns behind them block M1 to M4 and M5 and M7 run vertically. They
are placed in groups in the gaps between the grid's M6 pairs (section 7.4).
The plus port of each column takes its upper half and the minus port its
lower half, and the APB pins stand on the west edge below the column. The
north and south pins alternate between M5 at 0.096 um and M7 at 0.128 um,
which places 18.2 pins per um.

Every switching port meets a BUFx2 beside its pin, clocks aside, so that
the chip sees one small load or driver at each pin and sign-off's port
buffer rule holds. Run 10 placed 2,015 such buffers before global placement,
and the scan ports get theirs once the chains are stitched.

7.4 Power grid
--------------

Signals stay on M7 and below, and the chip's M8 and M9 grid feeds the block.
The block's supply pins are its M7 straps, and the top-level grid lands on
every one of them, so every M7 strap runs the full height of the core, over
the macro columns and the Y pairs as well, and every one is a pin. M6 straps
cross the whole block, the west and east pin bands included, and the port pins
are grouped between them. Each macro's M4 pins reach M7 through M5 straps of
its own and the M6 straps that cross it.

Sign-off feeds each net over its M7 pins, so the drop lies in the vias and in
M6 and below. The 21 mV of section 9.7 are shared among these layers by the
current that each region draws, with the macro power of section 9.7 and the
standard-cell power of the workload run. The next table gives the regions.

================================  ===============  ===============
Region                            Current per net  Area
================================  ===============  ===============
one 128x64 macro                  13.4 mA          8.36 x 33.6 um
macro column of four              54 mA            8.36 x 146.4 um
Y pair                            27 mA            two macros
down-link table                   6.4 mA           8.36 x 42.0 um
standard cells, about 26 mW       37 mA            about 24,000 um2
================================  ===============  ===============

The straps are sized in the next table. Widths are the kit's wide-wire widths,
and pitches are given per net, from one VDD strap to the next.

=====  ==========================  ==========  =========  ================================
Layer  Region                      Width (um)  Pitch      Purpose
=====  ==========================  ==========  =========  ================================
M1     rows                        0.018       0.54 um    cell rails
M2     rows                        0.018       0.54 um    rails, stacked to M5
M5     standard cells              0.120       16.2 um    rails to M6
M5     each macro and its halo     0.216       1.35 um    macro's M4 pins to M6
M6     whole block                 0.288       10.8 um    M5 to M7, pins between pairs
M7     whole core height, pins     0.416       6.621 um   block pins
=====  ==========================  ==========  =========  ================================

The macro straps are sized first. Over a macro, six M5 straps per net of 2.14
ohm/um carry 13.4 mA between M6 pairs, 66 uA per um of each strap. Fed from
both ends, a span of length L drops 66 uA x 2.14 ohm x L^2 / 8, which is 2.1
mV at the 10.8 um M6 pitch. A macro with no M6 across it is fed over its whole
height of 33.6 um plus the gaps and drops about 25 mV in M5 alone, which
caused the misses of run 9 in the pin band. The M7 pitch of 6.621 um is a
twentieth of the 132.42 um between the west edges of the two columns, so two
pairs of 0.416 um straps, 1.248 um per pair, stand over each 8.36 um column.

The standard-cell straps are sized from 1.5 uA per um2. The M1 and M2 rails in
parallel have 28 ohm/um, and each VDD rail serves 0.54 um of row height, 0.84
uA per um of rail. Between M5 straps 16.2 um apart a rail drops 0.84 uA x 28
ohm x 16.2^2 / 8 = 0.8 mV. Each M2 to M5 via stack then carries 14 uA through
single cuts of 46 ohm, 0.6 mV, and each M5 strap of 3.86 ohm/um carries 24 uA
per um between M6 pairs, 1.4 mV. The platform's usual M5 pitch is 11.88 um.
Run 9 had 5.4 um, three times as many M2 to M5 stacks as the 16.2 um pitch,
and half of its first-pass routing markers lay within 0.5 um of a core M5
strap. Cells beside a macro halo are fed from one side only and see more,
which is why the pitch stops at 16.2 um. At 21.6 um the drop on the placed
database of run 9 rose from 0.9% to 2.1%.

The west and east pins need 80.5 um and 70.1 um of edge (section 7.3).
An M6 pair with 0.2 um of clearance on each side takes 1.072 um of every 10.8
um, so the gaps are 9.728 um and hold 76 pins each, about 1,030 over a column.

Sign-off's ir check was run on run 9's routed block with its supply wires
replaced by this grid, at the workload's 143.4 mW. The results are compared
with those of the grid of run 9 in the next table.

===================================  ======================  ======================
Item                                 Grid of run 9           This grid
===================================  ======================  ======================
drop on VDD                          14.9% (104.6 mV)        2.17% (15.2 mV)
drop on VSS                          14.9%                   2.04% (14.3 mV)
worst column macro, VDD              104.6 mV                5.8 mV
M7 pins per net                      13                      22
M2 to M5 via stacks, both nets       15,845                  5,600
===================================  ======================  ======================

The worst node on both rails is the macro clock buffer at the east edge of
the ``yn`` pair's channel (107.9, 197.4 um), 8 um from the channel's only M5
pair, because the rails there are fed from one side.

7.5 Spare cells
---------------

Spare cells let a logic fix after tape-out be made in the metal layers alone.
They stand in groups of one fixed mix, chosen from the fixes that control
logic most often needs: a state bit (a flop with an AOI22 or OAI22 next-state
term and an inverter), a counter bit (a flop, an XOR2 and a NAND2 or NOR2
carry) and a gating term (a NAND2 or NOR2 with an inverter). The BUFx2 drives
a new wire that is long. Every cell is RVT, the flavour of most of the
block's logic, and on the approved list. The next table gives one group.

=============  =====  ==========  ===========
Cell           Count  Width (um)  Area (um2)
=============  =====  ==========  ===========
``DFFHQNx1``   2      1.080       0.583
``NAND2x1``    2      0.324       0.175
``NOR2x1``     2      0.324       0.175
``INVx1``      2      0.162       0.087
``AOI22x1``    1      0.540       0.146
``OAI22x1``    1      0.540       0.146
``XOR2x1``     1      0.648       0.175
``BUFx2``      1      0.270       0.073
``TIELOx1``    2      0.162       0.087
group          14                 1.647
=============  =====  ==========  ===========

A group takes two adjacent rows, the flops, buffer and inverters in one and
the gates in the other, each row about 4 um long with its own tie cell. The
cells stand two sites apart, which the placement padding of one site on each
side needs. Every data input is tied low through its row's tie cell, and
every output is left open.

Groups stand on a lattice of 24 um over the core, and on a lattice of 12 um
inside the box of each control unit: the two allocators, the seven route
units, the link power manager, the six output units and the register block.
A box spans the 10th to the 90th percentile of the unit's named cells in a
coarse placement of the netlist, so it follows the floorplan and the netlist,
never fixed coordinates. Every point of a control box then lies within
8.5 um of a lattice point, and every other point within 17 um. A group may
stand up to ten rows from its lattice point where the rows there are full. No group
stands within 3 um of a macro, nor within 10 um of a macro's pin edge, where
the pin-access wires run.

The count follows from the lattice. On the floorplan of run 12 it gives 80
groups, 65 of them over control units, which is 1,120 cells, 1.3% of the
83,715 placed standard cells. They take 131.8 um2, 0.475% of the core's
27,747 um2, so the utilization after placement rises by half a point. On
revision B's placement (run 23) the control units' boxes are larger, and the
lattice gives 82 groups, 68 over control units, which is 1,148 cells and
135.1 um2.

The spare flops stay off the scan chains. Their clock pins are joined to
the clock port of the nearest scan flop, and the tree builder then clocks
them from a leaf of their neighbourhood. A flop with its clock tied off
would be an unclocked register, which the constraint checks reject, and a
fix that used it would need a new clock wire from the tree, whose delay no
metal change could balance. A spare flop on a leaf has the insertion delay
of the flops around it. Its data input is constant, so only its clock pin
switches.

The spares are placed and fixed before global placement, so the placer
treats them as obstacles and detailed placement never moves them. They and
their tie nets are dont_touch, so repair, buffer removal and the ECO leave
them as they are. The tree builder alone needs to move the flops' clock
pins, and the flag is lifted from the flops while it runs. Filler is placed
around them. They keep the names ``spare_<group>_<cell>_<index>`` in every
netlist.

``scripts/check_spares.tcl`` holds each database to the list that the spare
stage writes (``spares.txt`` in the build folder). It fails when a spare is
missing, moved, of another cell, no longer fixed or dont_touch, when an
output drives a net, when a data input is off its tie cell, when a flop is not
clocked from a port, when a supply pin is open and when another instance is
named ``spare_*``. It runs on the placed database in CI and on the routed
block in sign-off.

The trial on run 12's scan database placed all 80 groups legally and is
compared with run 12's placement in the next table. Setup is against ideal
clocks at SS, after detailed placement.

=================================  ================  ================
Item                               Run 12            Spare trial
=================================  ================  ================
standard cells after placement     77,583            78,812
of which spares                    0                 1,120
cell area, placed                  15,300 um2 (55%)  15,442 um2 (56%)
setup WNS before repair            -139.5 ps         -127.1 ps
setup WNS after placement          +2.1 ps           -0.2 ps
hold WNS, ideal clocks             +19.2 ps          +19.2 ps
SLVT cells after placement         402               377
sinks of the register tree         3,095             3,255
register tree buffers              161               164
=================================  ================  ================

The trial's setup repair reached +0.06 ps, and the last legalisation left
one path from the link power manager to the injection unit 0.2 ps short.
The repair after the tree is left to close it.


8 Verification
==============

The specification and a Python reference model (``model/ckr_model.py``) come
before the RTL. The model gives each packet's output port, VC and discard
decision and the torus latency figures of section 10.1. The credit and link
power protocol was model-checked while the RTL was written, and section 10
gives what the models found.

The self-checking testbench is written from this specification and the
interface specification, independently of the RTL. Its
workload run sends a contention-free permutation on all seven ports and prints
``FIGURE throughput_gbps`` (flits delivered times 128 bits over the measured
time) and ``FIGURE head_latency_cycles``. The ``reset_grants`` case checks the
first grants after a reset against section 3.5. Two heads enter on two inputs
in one cycle, and the packet of the first-ranked requester must leave first,
for three output VCs of the VC allocator and then, after a second reset, for
three outputs of the switch allocator. The other runs are listed with the
design review findings that they cover.


9 Sizes and Margins
===================

9.1 Throughput
--------------

A port moves 128 bits per cycle, so at 1.0625 GHz it carries
128 x 1.0625 = 136 Gb/s, which is what four link lanes carry after coding.
Seven ports give 7 x 136 = 952 Gb/s. Every port must hold this at any packet
length, whichever of its VCs the packets use, and whether or not each needs a
new output VC. The 32 credits per VC of a network port far exceed its credit
loop. The local port holds it for packets of any length once
``LOCAL_FIFO_DEPTH`` is at least the loop of section 4.4.

9.2 Cycle budget
----------------

The slow corner is SS at 0.63 V and 100 C. The cycle budget of a register to
register path is derived below, with a 5% late derate on the path.

=============================================  ====
Item                                           ps
=============================================  ====
period                                         941
setup uncertainty                              -28
setup of the capturing flop (about)            -25
left for a derated path                        888
underated path, 888 / 1.05                     846
clock to output of the launching flop (about)  -100
left for logic and wire                        746
=============================================  ====

At about 35 ps for a loaded x1 gate at this corner, 746 ps is about 21 gate
levels. The switch allocator, request to registered grant with both masks,
must fit in this single cycle.

9.3 SRAM read path
------------------

The read path runs from the macro clock through the access and the crossbar
into the leaving register. The typical access of 218 ps is derated by 10% to
240 ps for the slow corner. The macro clock arrives about 85 ps ahead of the
registers at that corner (section 6.4).

======================================================  ====  =========
Item                                                    ps    no offset
======================================================  ====  =========
capture edge less uncertainty and setup, 941 - 28 - 25  888   888
macro clock offset                                      +85   0
read access, 218 x 1.1                                  -240  -240
left for the crossbar                                   733   648
underated, divided by 1.05                              698   617
======================================================  ====  =========

The crossbar's 7:1 selection and the wire from the centre to the leaving
register thus have about 700 ps, which is an estimate resting on the typical
macro model. The address and write paths into the macros lose the offset. The
grant register reaches the read address in (941 - 85 - 28 - 55) / 1.05 - 100
= 636 ps of logic, where 55 ps is the macro setup with the same 10% derate.

9.4 Port budgets
----------------

The outside of each port takes part of the cycle, and the rest is left for the
wire and buffering between the pin and its register.

=============  =========  ==============================  ===========
Port           Outside    Inside, less 28 ps uncertainty  Clock
=============  =========  ==============================  ===========
network        470 ps     941 - 470 - 28 = 443 ps         clk_core
local          330 ps     941 - 330 - 28 = 583 ps         clk_core
PHY sideband   420 ps     941 - 420 - 28 = 493 ps         clk_core
APB            4.0 ns     10 - 4.0 - 0.028 = 5.97 ns      clk_apb
=============  =========  ==============================  ===========

Every network pin has a register directly behind it, so the 443 ps carry only
the wire from the edge to the arriving or leaving register and a buffer. The
valid and credit outputs add one AND gate for the reset gating.

9.5 Link state fan-out
----------------------

A link state drives all seven route units, the VC allocator and the switch
allocator. Each route unit keeps a registered copy, so that path has a whole
cycle from the link power manager on the south edge to the units at the
edges, and the drain conditions allow for the two-cycle delay that results.

9.6 Torus latency
-----------------

The latency model of the reference document (A High-Performance
Optoelectronic Interconnect Router: Using Increased Bandwidth to Enable
Latency Reduction, section 3) adds a hop term and a flit term for a wormhole
k-ary n-cube. Its average hop count n(k - 1)/2, 22.5 for k = 16 and n = 3,
holds for rings used in one direction. With minimal routing in both directions
a 16-node ring averages 4 hops over all pairs (64 / 16), so the pod averages
12.0 hops, or 12.003 over distinct pairs, and the worst case is 3 x 8 = 24.

A head passes one router pipeline at the source, one at each hop and the
link between routers. With 6 router cycles and t_link cycles of link, the
zero-load head latency from local port to local port is
6 (H + 1) + t_link x H cycles, and a packet of F flits ends F - 1 cycles
later. The link layer lies outside this block, and the table below uses
t_link = 1 to show the router's part. Every further cycle of link latency adds
12 cycles to the average and 24 to the worst case.

==================  =====  ===========  ==================  ==========
Case                Hops   Head cycles  5-flit packet       5-flit, ns
==================  =====  ===========  ==================  ==========
average             12     90           94                  88.5
worst case          24     174          178                 167.5
==================  =====  ===========  ==================  ==========

The injection path of section 4.4 adds two cycles at the source, because a
head passes three entry registers before its FIFO instead of one arriving
register, and the ejection FIFO adds one at the destination. Contention adds
its own term, which the reference model leaves outside this formula.

9.7 Macro power and IR drop
---------------------------

The static drop on each rail must stay within 3% of the supply, 21 mV at the
0.7 V typical corner where power is judged. Sign-off adds 3.5 mW to each
128x64 macro and 1.5 mW to the 256x32 on top of their Liberty power, which is
derived in the next table for the flit rate of 1.0625 GHz.

===========================================================  =====
Item                                                         mW
===========================================================  =====
128x64 clock pins, 2 pins x 2 edges x 1.345 pJ x 1.0625 GHz  5.72
128x64 data and address pins at full rate (about)            0.47
128x64 specified addition                                    3.50
one 128x64 macro                                             9.69
twelve 128x64 macros                                         116.3
256x32 clock pin, 2 edges x 1.345 pJ x 1.0625 GHz            2.86
256x32 specified addition                                    1.50
all macros                                                   120.7
===========================================================  =====

The data pin figure assumes half of the 64 write data bits toggle each cycle at
0.013 pJ per transition. A column of four 128x64 macros draws
4 x 9.69 / 0.7 = 55 mA, so each column and each Y pair has its own VDD and VSS
M7 straps over it. These figures rest on the typical-only macro Liberty and
are estimates. The standard-cell power and the final drop come from the
workload run at sign-off.

9.8 Timing model tolerance
--------------------------

The block's Liberty models are judged in a parent that instantiates the block
once under the chip's constraints: the clocks at the clock pins with a 30 ps
slew, 28 ps setup and 8 ps hold uncertainty, 5% derates, a BUFx4 at every
data input, 10 fF on every output (5 fF on the local port) and the budgets of
section 9.4 as the far ends' delays. Each port's setup and hold slack with the
models, less its slack with the final netlist and SPEF, must lie within the
bounds below at every corner.

=======  ==================  ===================
Corner   Optimistic at most  Pessimistic at most
=======  ==================  ===================
SS       2 ps                10 ps
TT       2 ps                10 ps
FF       2 ps                10 ps
=======  ==================  ===================

TT and FF keep the bounds of SS. Hold binds at FF, so an optimistic hold
arc there is no safer than at SS, and the arcs of every corner are measured
in the same way, so no corner needs a wider bound.

A Liberty input pin holds one lumped capacitance, and the chip's driver into
it arrives later than into the block's resistive port wire. On run 12's
block this made the input hold arcs up to 7.7 ps optimistic, so every input
hold arc of the models carries a margin of 8 ps. The margin leaves a port
with a short wire 8 ps pessimistic, inside the bound above.


9.9 ECO margins
---------------

The ECO stage repairs the extracted routed block whenever its setup slack
is under 10 ps or its hold slack under 5 ps at either corner, and repair
aims at those margins. The flow's own extraction read setup 4.2 ps better
than sign-off in run 12 and 8.0 ps better in a second build of release 1.0,
whose sign-off setup lay 8.4 ps under run 12's. Hold read 2.9 and 1.7 ps
better. The setup margin covers the larger of these gaps and the hold
margin the larger hold gap, each with about 2 ps to spare. The extracted
routed blocks of runs 13 and 17, whose flows differ only in the order of
objects after tree repair, lay 2.6 ps apart in setup and 0.6 ps in hold,
inside these margins.

The stage runs in two passes. The first repairs the detailed router's
database on its extraction. It times the nets of its new and resized cells on
estimates until they are routed, so the second pass extracts the first one's
routed result and repairs again from there, under the same margins. A pass
that finds every margin held keeps its database. Before it resizes, each
pass splits long wires: a wire that takes over 30 ps from its driver to a
load on a path under the setup margin at SS gets a BUFx12f halfway to that
load, which drives it and the net's other loads within 45 um of it, since
resizing cannot shorten a wire. Repair also takes the wire of a net that it
only tries a buffer on. A net whose pins and cells repair left as they were
gets its wire back as it was recorded before repair, a net whose pins or
cells changed is routed again, and the stage fails when a net that had a
wire before repair has none at its end. Run 26 needed all three: its core
reset tree reaches the Y and Z link outputs over about 190 um, and one net
of it took 66 ps over 120 um (R19 record).

The final stage swaps the driver of a register clock pin whose slew at TT is
over 58 ps to a faster threshold, 2 ps under sign-off's 60 ps limit. The
flow's extraction gave the same 60.958 ps as sign-off's on the pins that
failed run 13's first sign-off run.


9.10 ECO routing
----------------

The ECO stage reroutes only the nets that its repair changed. A net is
changed when a pin was added to it or taken from it, or when one of its
cells is new, resized or moved. Every other wire stays as the first route
wrote it, as a metal-only change requires.

The detailed router has no setting that leaves a routed net alone. On a
routed block it rips up any net near a marker, and in run 13 it moved 348
nets that the ECO had not touched, 165 of them clock nets. The changed nets
are therefore routed in a second session, built from the DEF of the
repaired block, in which every other net is made special and its wire is
replaced by special shapes of the same geometry. The router checks the new
wires against that fixed metal and routes nothing else. Each new wire is
copied back into the main database through the wire encoder, and the copy
must decode to the same sequence as the routed wire.

The router does not see every rule against fixed metal. On run 13's
database it left four corner spacing markers between new wires and held
ones, which its own check found once every net was normal again. So after
each round the router's check runs over the box of every new wire, in a
session of its own. Every marker between a new wire and another net, from
that check or left by the route itself, is cleared in the next round. One
net of the pair is routed again from nothing, with a blockage over the
marker widened by the layer's spacing: the new net where its metal there is
off its pins, else the other net. At a short the other net goes first,
because a short is left where held metal covers the new net's way to its
pin (run 17). A held net that gives way is listed as moved. A net whose pin
metal lies near a blockage never gives way, because the blockage would cut
it off. The stage fails when markers remain after four rounds, when the route leaves a
marker with fewer than two nets, when a changed net has no wire, or when a
kept net changes without having given way.

The non-default rule of a held clock net does not reach the second session.
A new wire can therefore pass a held clock wire at the default spacing
instead of the doubled one. This has not been measured.


10 Reference Model and Model Checking
======================================

10.1 Reference model
--------------------

``model/ckr_model.py`` is the Python reference for routing. Given the
router's coordinates, ``Z_MASK``, the head's destination and masks, the
arriving port and VC, the six link states, the OVERRIDE.lost bits and
``CTRL.policy``, it returns the output port, the output VC (class and
dateline bit), whether a wake is requested and whether the head is
discarded. A head that arrives on a port of a later dimension than the one it
still needs has no crosspoint and is discarded. The model also walks a packet
across the torus with given down links, including links that the tables do
not show yet, and computes the hop and latency figures below. The route,
walk and lost-link functions take the release, 1.2, 1.3 or 2.0, and release
2.0 is the default. Releases 1.2 and 1.3 are revision A and release 2.0 is
revision B. ``make -C model check`` runs its 64 unit tests.

The tests check the tie at 8 hops, the long way round, discards, the wrap
link on a turn (router (2,0,5) leaving Z towards y = 13 leaves on VC
{class, 1}) and every source and destination pair of a ring in both
directions. No ring path crosses the wrap link twice, and the VC dependency
graph of a ring under the dateline rule has no cycle. Because dimension order
never returns to an earlier dimension, the torus graph has none either.

The hop counts for uniform random traffic under minimal dimension-order
routing on the 16-ary 3-cube are counted exactly over all 4,096 x 4,096
ordered pairs. They are compared in the table below with the average
n(k-1)/2 of the latency model in "A High-Performance Optoelectronic
Interconnect Router: Using Increased Bandwidth to Enable Latency Reduction",
section 3.

==================================  =======
Hop count                           Hops
==================================  =======
n(k-1)/2, reference formula         22.5
Unidirectional rings, enumerated    22.5
Average, all ordered pairs          12.0
Average, distinct pairs             12.003
Worst case                          24
==================================  =======

The formula's term is the average over unidirectional rings. With both
directions and the shorter one taken, each ring adds k/4 = 4 hops on
average, so the torus average is 12.

Zero-load latency counts 6 cycles for every router that a head passes from a
network input to a network output, 8 at the source (local input to network
output) and 7 at the destination (network input to local output), 1 cycle per
hop for the wire and link-layer controllers, which is an assumption of the
model, and L - 1 cycles for the rest of the packet. The head latency is then
6 (H - 1) + 8 + 7 + H = 7 H + 9 cycles. The table gives the figures for
5-flit packets at 941 ps.

=====================  ======  ============  ==========
Traffic                Hops    Cycles        ns
=====================  ======  ============  ==========
Average                12.003  97.0          91.3
Worst case             24      181           170.3
=====================  ======  ============  ==========

The reference model's form, Tc [H (6 + 1) + L] with its own 22.5 hops, gives
162.5 cycles (152.9 ns). Contention is not included.

The route unit's part of a down override is checked on 20,000 random
decisions with random link states, masks and policy. No head is routed into a
link that the route unit sees as DOWN, and a head is discarded only for the
three reasons above (both directions blocked at ring entry, a down link inside
a ring, an arrival in a later dimension). The model has no discard at VC
allocation, which the down override no longer needs.

In revision B the route unit sees a link whose OVERRIDE.lost bit is set as
DOWN, so a head at a ring entry takes the other direction or is discarded,
and a head inside a ring is discarded. On 20,000 random decisions with random
lost bits, revision B gives exactly the decision for the same links marked
DOWN and never routes a head into a lost link. On 5,000 more, revision A
ignores the bits. A walk can be given links that are lost at both ends and
not yet in the tables. Revision B treats them as down links that the tables
do not show yet. In revision A such a link stays in WAKING, so a head routed
into it waits for ever. Once the tables are rewritten, a walk over a lost
link equals the walk over the same link marked down, which the tests check
on 1,000 random walks.

The model also gives the fate of the packets that want one output port when
OVERRIDE.lost is written at edge W. Each packet is given as a head routed to
the port and waiting for a VC, a packet that holds a VC with no flit granted,
a packet that holds a VC with flits granted, or a head whose route decision
falls in a given cycle after W. The PHY either stays up, falls for good or
falls and retrains. The model returns each packet's fate, the port's
FLUSHED, FLITS_OUT and ROUTE_DISCARDS, and the link state, ``wake_req`` and
held VCs at the bound of section 4.2. The fates of one packet of each kind
are listed below.

================================  ==================  ==================  ==================
Packet at edge W                  Revision B, PHY up  Revision B, PHY     Revision A, PHY
                                                      falls               falls for good
================================  ==================  ==================  ==================
head waiting for a VC             flushed             flushed             waits
VC held, no flit granted          flushed             flushed             waits
VC held, flits granted            delivered           flushed             flushed
route decision in cycle 1         flushed             flushed             waits
route decision from cycle 2       discarded, or the   discarded, or the   waits
                                  other direction     other direction
link state at the bound           DOWN                DOWN                WAKING
``wake_req`` at the bound         low                 low                 high
================================  ==================  ==================  ==================

On 2,000 random mixes of up to 29 packets, revision B gives every packet
exactly one fate of delivered, discarded, the other direction or flushed,
and holds no VC at the bound after a fall. With the PHY up, revision A
delivers every packet, because it has no lost bit.

At a fall the output unit drops the flits granted at the edge before the
first low sample, at that edge and at the next, and in revision A only the
last two. Given these flits and their packets, the model counts a packet
whose tail or only flit is among them in FLUSHED in revision B and nowhere in
revision A. Any other packet among them still holds its VC and is flushed by
its VC queue in both. Given the events of each
cycle, FLUSHED of revision B adds them all. Revision A's path, one event a
cycle through a 4-bit backlog, loses 16 at each wrap, so 22 events in one
cycle read 6.

A router whose CTRL has not been written since its core reset can be given
to the model as unconfigured, for one route decision or for any routers of a
walk, together with the release. In releases 1.3 and 2.0 such a router
accepts no flit, so a head stops on the link into it, or in the bridge when
it is the source. In release 1.2 it routes with the reset values, which are
NODE (0,0,0), an empty Z_MASK, empty table masks and policy 0. A walk that
comes back to a port with the same dateline bit is reported as circling. The
release 1.2 results for an unconfigured router at (3,5,7) are listed below.

==============================  ==============================================
Head                            Release 1.2
==============================  ==============================================
Arriving on xn for (9,5,7)      discarded as a dimension-order arrival
Injected for (3,5,9)            14 hops on zn, dateline bit set from the first
                                hop, instead of 2 hops on zp
Arriving on zn for (3,5,7)      circles the Z ring
Injected for (0,0,0)            ejected at (3,5,7)
==============================  ==============================================

In releases 1.3 and 2.0 every one of these heads is held. The tests also
check, on 2,000 random walks, that a walk through unconfigured routers is
either the configured walk or a prefix of it that ends at the first of
them. The command line takes ``--unconfigured``, ``--lost`` and
``--release`` for the ``route`` and ``path`` commands, and the ``lost``
command gives the fates of an output port's packets.

10.2 Link protocol model
------------------------

``model/link_protocol.m`` is a Murphi model of the two routers on one link.
Router A sends, router B receives and returns credits. Both ends have their
link state machine, sleep and wake requests, credit counters, input buffers
and generated tails. They share one PHY, which both ends sample on their own,
so each end sees a change of ``phy_<d>_active`` after the other or before it.
A message that an end does not expect (a flit beyond the free slots, a head
inside an open worm, a body without a head, a credit above the buffer size)
is an error.

Router A has two stages of its own. A routed head waits for its output VC in
the head stage, in the order it was routed, and counts as a request for the
link and as a head routed to it, which the down override waits for. A
granted flit waits one step in the output stage before the pins, so a fall
can find a tail there. A DOWN end that firmware releases grants nothing more
and enters WAKING once its output stage is empty. Each packet carries A's
counts of it in FLITS_OUT, ROUTE_DISCARDS and FLUSHED.

OVERRIDE.lost can be set and cleared at either end at any step. While the
bit is set the allocator grants no VC of the link. A packet that holds one
and has sent nothing is dropped and counted, and so is a head waiting for
one, which also leaves the routed-head count. The link requests no wake, and
no request wakes it or takes it to ACTIVE. The route units of A see the
write at a later step, at which the link also enters DOWN whatever heads are
still routed, so a head can still be routed to the link in between. A packet
under way is left to finish, and a fall flushes it as before. The sizes
checked are listed below.

======================  ==================================  ==================================
Item                    Run ``link_protocol``               Run ``link_lost``
======================  ==================================  ==================================
VCs                     2, 2 credits each                   2, 1 credit each
Packets                 2 of 2 flits, A to B, VC chosen     same
                        freely
Faults                  up to 2, core reset of either end   1
                        or link loss
Down override           1, on A, set at any time and never  same
                        cleared
OVERRIDE.lost           none                                set twice and cleared once in all,
                                                            at either end and any step
Timers                  idle and wake timers at any time    same
CTRL write              after each core reset of either     same
                        end, at any later step
======================  ==================================  ==================================

The down override is never cleared, so that no progress depends on firmware
clearing it. The PHY follows the rules of the interface specification,
section 4.1. A sleep is agreed only while ``phy_<d>_sleep_req`` is high at
both ends, and the fall follows at any later time, so either end can
withdraw its request in between. The fall drops every flit in the link, a
link loss or a core reset lowers ``phy_<d>_active`` at any time, a wake
request of either end raises it, and each level is held until both ends have
sampled it. Every fall ends a credit epoch at both ends, and an ASLEEP end
whose sample rises goes to ACTIVE.

Each end has a configured flag, which its core reset clears and firmware's
CTRL write sets at any later step. Until then the end returns no credit,
while its link state machine and output run as usual, so the far end can
see the link up, sleep, wake or see further falls for any number of steps
first. The flag only removes credit returns until the write. Every state of
the model is therefore, without the flag, a state of the model before
release 1.3, in which a credit return was already a step of its own that
could wait behind any other. The hold adds no error of the earlier
properties, and progress now assumes that firmware writes CTRL.

The properties checked are listed below. A reachable state from which no
progress is possible while a packet remains is an error as well.

==============================================  ==============================================
Property                                        Holds when
==============================================  ==============================================
credits within free slots                       a sender never holds more credits than the
                                                free slots of its receiver, in both directions
one output VC per packet                        no packet holds two output VCs
order and framing                               flits of a VC arrive and leave in order, every
                                                body follows its head
every packet delivered or counted               from every state, each packet can still be
                                                delivered, ended by a generated tail, dropped,
                                                discarded or flushed
packet lost only after a fault                  a packet is dropped or cut short only after a
                                                core reset or a link loss, and a packet
                                                flushed under OVERRIDE.lost is not lost
packet counted exactly once                     each packet that has left A is counted once in
                                                A's FLITS_OUT, ROUTE_DISCARDS or FLUSHED, and
                                                never twice, unless a core reset of A caught it
drained sleep                                   when two ends that are not DOWN agree a sleep,
                                                both directions are empty and every credit is
                                                back
no flit in WAKING                               no flit of A reaches the pins while A is ASLEEP
                                                or WAKING
no flit before CTRL                             while an end has not had its CTRL write and
                                                both ends have sampled the PHY, the far end
                                                holds no credit for it and no flit is on the
                                                link to it or in its buffer
down override reaches DOWN                      from every state, A can still reach DOWN
                                                while its down override is set
lost link reaches DOWN                          from every state, a lost end can still reach
                                                DOWN with no VC held by a packet that has
                                                sent nothing
==============================================  ==============================================

The model needs the four rules below, which section 4.2 of the interface
specification did not have when the model found them.

* A link leaves WAKING no earlier than its eighth cycle on the WAKE_TIME path
  as well, so that a sleep fall agreed before its request ended is seen
  first. The WAKE_TIME reset value of 16 meets this.
* In DOWN, ``phy_<d>_sleep_req`` rises only once all four credit counters are
  back at 32, besides no output VC allocated and the leaving register empty.
* A link that is ASLEEP or WAKING with an output VC allocated enters DOWN
  only after it has been ACTIVE.
* In DOWN, ``phy_<d>_wake_req`` is high while an output VC is allocated.

All four are now stated there. Without one of the first three a packet is
lost without a fault, and without the fourth a packet that has sent nothing
waits for ever on a DOWN link whose PHY has fallen (section 10.4).

OVERRIDE.lost needs the two rules below as well. Without either, a packet
is lost in an agreed sleep without a fault (section 10.4).

* A lost link enters DOWN only once every packet that held one of its VCs
  without sending has been dropped. The bound of section 4.2 gives this,
  since no such VC is held from edge W+4.
* When OVERRIDE.lost is cleared while OVERRIDE.down is set and a head is
  still routed to the link, the link leaves DOWN for WAKING, and the down
  override takes it back to DOWN once the head has its VC. With no head
  routed the link stays DOWN.

Both rules are stated in section 4.2 and in the interface specification,
section 4.5, and the RTL follows them.

The model does not count events, so it does not tell a link reset from a
sleep answer. It takes the next state from the current sleep request, which
gives the same states because an ASLEEP end never sees a second fall once it
follows the far end's wake. The model leaves out traffic from B to A, a down
override of B, more than two faults, credits in flight on the link (a
credit arrives in the cycle it is returned), flit data and the timer values
themselves. It also leaves out the local link, whose ``local_router_ready`` is
held low until the same write, and the register file itself (an APB reset,
or a CTRL write refused while the core is in reset).

For OVERRIDE.lost the model also leaves out the edges of section 4.2, which
the pipeline model checks, and the rate at which a dropped packet leaves its
input buffer. A sleep request that is high when the bit is set is not held
high into DOWN, so in the model a lost link that fell while ASLEEP requests
a sleep again only with its credits back. The ``link_lost`` run has one
credit per VC and one fault, because the larger sizes did not finish within
the limit (section 10.5).

10.3 Pipeline model
-------------------

``model/pipeline.m`` models the route, VA and SA pipeline cycle by cycle
against the link state that the power manager writes. Route units read a
registered copy of the state and route the long way when the shorter link is
asleep, requests reach the power manager through a register, and the
allocators keep the VC ownership table, the credit counters, inheritance
with the fairness rule, the early VC of a head behind an allocated packet
with its hand-over and give-back, and the grant, read and leaving registers.

The down override reaches the route units through two registers, so they
stop routing into the link 2 cycles after it is written. A head without a
long way that meets a down link is discarded at route decision. The link
keeps its normal states until the route units see the override and no head
routed to it waits for an output VC (in the arriving register, anywhere in a
VC queue, or in VA, counting the route decisions of the same cycle), and
then enters DOWN. Allocated packets finish on a DOWN link. Because the model
counts the routed heads of the current cycle exactly, it can enter DOWN one
edge earlier than the interface specification allows, which only makes the
check harder to pass.

OVERRIDE.lost reaches the route units through the same two registers and the
VC allocator through one, so no VC of the link is granted after edge W+1.
In every cycle from edge W the input units stop asking the switch for a
packet that holds a VC of the link and has had no flit granted, drop it and
free its VC, and drop every head that reaches the front of its VC queue with
the link as its route, unless VA grants it in that cycle. An early VC of the
link goes back in the next cycle. No packet inherits a VC of the link. The
link requests nothing and enters DOWN at edge W+4.

The model runs in three sizes, listed below, because the larger size with an
override did not finish (over 7.6 million states after 15 minutes on
2 threads).

======================  ==========================  ==========================  ==========================
Item                    Run ``pipeline``            Run ``pipeline_down``       Run ``pipeline_lost``
======================  ==========================  ==========================  ==========================
Inputs                  2, with 2 VCs of 2 slots    same                        same
Outputs                 2, with 2 VCs of 1 credit   same                        same
Packets                 up to 3 of 2 flits          up to 2 of 2 flits          up to 2 of 2 flits
Arrivals                one flit per cycle          same                        same
Down override           none                        1, set once in any cycle    none
OVERRIDE.lost           none                        none                        1, set once in any cycle
Link state copy         1 cycle at the route units  same                        same
Timers                  idle and wake timers at     same                        same
                        any cycle
======================  ==========================  ==========================  ==========================

The model checks that no flit leaves while its link is ASLEEP or WAKING,
that a link never enters ASLEEP while an output VC is allocated or being
allocated or a head in RC, VA or SA is routed to it, that every output VC
has at most one owner, that an early VC is held only for the head right
behind an allocated packet, that credits never go below zero, and that no
head waits for more than one allocation to a competitor. For the down override
it checks that a link never enters DOWN while a head routed to it waits, that
no head is ever routed to a DOWN link, that no output VC of a DOWN link is
allocated and that no head routed to a link is lost. For OVERRIDE.lost it
checks that from edge W+4 the link is DOWN and only a packet that has had a
flit granted on it holds one of its VCs. After the neighbours stop offering
heads and return credits at once, a flit must arrive or be granted at least
every third cycle, so every packet's tail leaves and no head stays stuck. A
cover point of a feature that a run leaves out (the override, OVERRIDE.lost
or a third packet) counts as met in that run.

Switch allocation masks with the power manager's state register, and the
DRAINING to ASLEEP condition takes the requests of the current cycle from
the route units, VA and SA. Section 10.4 gives the failures of the other
choices.

The model leaves out the data path, the local port and its injection
FIFOs, datelines, link resets, more than one flit arriving per cycle, the
clearing of an override, and the drain of a discarded or dropped packet,
whose flits are dropped as they are written. Without link resets, F of the
bound in section 4.2 is always W. The model stops inheritance of a lost
link's VC from the cycle that starts at edge W, as the RTL does, where
section 4.2 would still allow it at edge W+1, and it counts no events.

10.4 Findings
-------------

The models found the faults below in earlier or alternative forms of the
rules. Each is replayed by ``make -C model counterexamples`` with the
variant named, and each is a testbench case in ``tests/cases/`` whose file
names its variant.

=========================  ============================================================  ===================================
Variant                    Failing sequence                                              Rule that removes it
=========================  ============================================================  ===================================
link_one_sided             One end requests sleep while the other sends, and the PHY     two-sided sleep
                           answers that end alone. The head in the link is dropped
link_short_wake            A request after the sleep was agreed, and a WAKE_TIME below   WAKING for at least eight cycles
                           8, let the link go ACTIVE and send before the agreed fall
link_down_undrained        A DOWN link requests sleep with the last flits of a packet    DOWN sleeps with every credit back
                           still in the link, and the sleep drops them
link_down_asleep_sends     A waking link with a VC allocated is taken DOWN and sends     DOWN only after ACTIVE
                           before an agreed sleep fall
link_down_no_wake          A link loss takes the PHY down under a DOWN link whose        wake request in DOWN
                           packets have sent nothing, and no end requests a wake
link_asleep_stays          An asleep end that took a far-end reset as its sleep answer   neighbour wake
                           agrees the next sleep before its credits return
link_full_sleep_race       A wake request reaches an end between the PHY's fall and its  credit epochs
                           sample, so a sleep answer is taken as a link reset
link_full_reset_asleep     A far-end core reset while the PHY is down is never seen as   credit epochs
                           a link reset
link_full_occupied         A full count is returned after a link loss while flits are    free slots, then credit epochs
                           still buffered
link_free_sleep_answer     A far-end reset just after sleep_req rose never returns the   credit epochs
                           cleared credits
link_free_pending          A second fall during a pending reset is ignored, so stale     credit epochs
                           credits stay and overcount
link_free_down_pending     A down link sends a head while a reset is pending, and its    credit epochs
                           tail crosses into the next epoch
link_free_down_asleep      A down link with full counters sends into a sleeping PHY      credit epochs
link_open_at_reset         A router out of core reset returns its credits once it        credits held until CTRL
                           samples phy_active, before the CTRL write, while NODE is
                           still zero
(no variant)               A second link reset comes before the first generated tail     tail mark per buffer entry
                           has left
link_lost_waits            A packet that holds a VC of a lost link with nothing sent     drop of a packet that has sent
                           keeps it, as in revision A, and waits for ever                nothing
link_lost_uncounted        A head waiting for a VC of a lost link is dropped and         every drop counted in FLUSHED
                           counted nowhere
link_lost_once             A head routed in the write's fan-out window is granted a VC   standing VC mask and drops
                           after a flush made once at the write, and the lost link
                           sleeps under it
link_lost_cuts_worm        A packet under way is dropped, and the next head on its VC    packets under way finish
                           arrives inside the far end's open worm
link_lost_head_count       A head dropped under lost stays in the routed-head count,     drop leaves the routed-head count
                           and a later down override never reaches DOWN
link_lost_down_first       A waking link with a VC allocated is taken DOWN by lost       DOWN after the drops
                           before the drop, and after a clear under the down override
                           its packet leaves into an agreed sleep fall
link_lost_clear_down       Lost is cleared under the down override with a head still     WAKING at the clear while a head
                           routed. The DOWN link agrees a sleep, and the head's packet   is routed
                           leaves into the fall
link_fall_uncounted        A tail in the output stage at a fall is dropped and its       tail counted in FLUSHED
                           packet counted nowhere, as in revision A
pipeline_copy_mask         A head reaching VA in the last quiet cycle is sent on a       switch mask from the state register
                           waking link
pipeline_late_request      A head in RC in the last quiet cycle is routed to a link      current requests in the condition
                           going asleep
pipeline_down_discard      A head routed in the override's fan-out window is discarded   DOWN after the routed heads
                           at VC allocation of the link that went DOWN at once
pipeline_down_at_once      The same head never requests a VC of the DOWN link and        DOWN after the routed heads
                           blocks its VC queue
pipeline_lost_once         A head routed in the fan-out window of OVERRIDE.lost is       standing VC mask and drops
                           granted a VC at edge W+3 after a flush made once, and still
                           holds it when the link enters DOWN at edge W+4
=========================  ============================================================  ===================================

With every rule of the table the models have no error. The variants of the
credit rules replaced by the epochs run without the neighbour wake, which
those rules did not have, and with the override also cleared at any time, as
they were first checked. The model did not find the fault of
link_open_at_reset, which replays release 1.2, and the variant shows that
the property fails without the hold. The earlier link variants run with CTRL
written at the end of the reset and without the head and output stages, so
their first error is unchanged. Their searches hold up to 36% more states
than before, because A's counts of each packet are part of the state.
pipeline_copy_mask runs without the early VC requests of section 3.3,
because its head reaches VA only after the packet ahead has left.

The model found the faults of link_lost_down_first and link_lost_clear_down
in its first form of OVERRIDE.lost, which entered DOWN at the route units'
step and kept the link DOWN at every clear under the down override. The
other lost variants put back
revision A's behaviour or the simpler fixes of findings 20 to 25 of the
Chilkat-RTR Design Review. A variant's file in ``tests/cases/`` gives the
testbench sequence, which can differ from the model's own. A FLUSHED path
that wraps its backlog is outside the protocol models and is checked in the
reference model (section 10.1).

10.5 Running the models
-----------------------

``make -C model model`` builds the five runs and the variant
link_lost_waits with ``rumur`` and ``cc -O2 -mcx16``, two compilers at a
time. It then checks the runs one at a time on MODEL_THREADS threads (2 by
default) with a limit of 300 s each, and the variant on one thread. It fails
on any error of a run, any cover point not reached, a run that does not
finish, or a variant that does not fail with a deadlock. The state printer of
the generated C is built without optimisation, because GCC spends over a
minute on it at ``-O2`` and it runs only to print a trace. The models run
outside CI. The final runs, on 2 threads on the shared build machine, are
listed below.

=============================  ===========  ============  ======  ===============
Run                            States       Rules fired   Time    Result
=============================  ===========  ============  ======  ===============
``link_protocol``              3,719,404    19,977,608    120 s   no error
``link_lost``                  4,462,096    26,909,862    158 s   no error
``pipeline``                   1,254,974    7,285,803     131 s   no error
``pipeline_down``              547,585      2,474,382     49 s    no error
``pipeline_lost``              663,473      3,019,248     54 s    no error
``link_lost_waits``, 1 thread  1,089,031    5,849,120     46 s    deadlock
=============================  ===========  ============  ======  ===============

The head and output stages and the counts take the link model from
1,697,986 to 3,719,404 states, and the wait for the output stage on leaving
DOWN takes run ``link_lost`` from 4,233,800 to 4,462,096. The whole target
took about 10 minutes, with a layout run beside it on the 15 cores.

The link model with OVERRIDE.lost was also run outside ``make model`` in the
larger sizes below, each on one thread. None found an error, and the sizes
that did not finish were stopped at the time given.

==================================================  ==================  ======
Size changed from run ``link_lost``                 States              Time
==================================================  ==================  ======
no output stage                                     3,862,213           194 s
none                                                4,233,800           211 s
2 credits per VC, lost set once, no output stage    7,295,287           326 s
2 credits per VC, no core reset, no output stage    7,543,964           388 s
2 faults, no output stage                           over 10.6 million   550 s
2 credits per VC, CTRL written at the end of the    over 10.5 million   500 s
reset, no output stage
==================================================  ==================  ======

These sizes were run before the wait for the output stage on leaving DOWN
and were not run again with it.

The larger sizes of the link model without OVERRIDE.lost that were run for
release 1.3 (the override also cleared at any time, 3 credits per VC,
3 faults) were not run again with the stages.

``make -C model counterexamples`` builds each variant of section 10.4 for
one thread, so that the search order and the first error stay the same, and
expects each to fail with its message. After ``make model``, which checks
link_lost_waits, the other 26 variants took 9 min 41 s with two jobs at a
time.


11 Engineering Change 1
=======================

This section records engineering change 1 as it was made in release 1.3, on
revision A. Revision B has the same gate in its RTL, as stated in sections
4.5 and 6.2.

11.1 Configuration gate
-----------------------

Release 1.3 keeps every port of the router closed after a core reset until
firmware has configured it. In release 1.2 each network input returns its
credits as soon as its sample of ``phy_<d>_active`` is high, and
``local_router_ready`` rises at the fourth ``clk_core`` edge after
``rst_core_n`` rises, while NODE, Z_MASK and CTRL still hold zero. Firmware
needs some 60 to 90 ``clk_core`` cycles to rewrite NODE, and a transit head
that a neighbour sends in that time is routed as if the router stood at
(0,0,0). It can be discarded as arriving in a later dimension, sent the long
way with its dateline bit set on the first hop, which breaks the rule of
section 2.5, or sent round the ring.

The register block holds one more core register bit, ``configured``, on
``clk_core``. It has no address, so the register map of the interface
specification is unchanged and firmware cannot read it. It changes as in the
next table.

=======================================================  ==============================
Event                                                    ``configured``
=======================================================  ==============================
core reset                                               cleared, with every other core
                                                         register
CTRL write applied in ``clk_core``, any value            set at the edge at which
                                                         CTRL.table_en and CTRL.policy
                                                         load
later CTRL writes                                        stays set
APB reset alone                                          unchanged
CTRL write ending in ``PSLVERR`` while                   stays clear, because the write
STATUS.core_in_reset is set                              never reaches ``clk_core``
=======================================================  ==============================

Each input unit returns credits on a sample of ``phy_<d>_active`` of its own
(``credit_sample``), which is loaded in every cycle with the pin's value and
the bit. The link state machines keep their own sample. While the bit is
clear, the credit logic of every network input therefore sees its link as
down. Its free slots stay owed as during a link reset (section 4.1), and all
of them are returned once the bit is set. The second sample is a register of
its own, not a gate on the first, because the first reaches the owed counts
through about ten levels of logic, and a gate on it made of spare cells
missed setup by up to 555 ps in a placement estimate of the change on the
clock tree database.
The register behind ``local_router_ready`` loads the bit in every cycle out of
reset, so the local link stays down, with no ``local_rx_credit`` pulse and
``local_tx_valid`` low. The link state machines, the PHY sideband and the
output units are not gated. The links wake and reach ACTIVE as in release
1.2, and the neighbours return credits to the router's outputs, but no flit
can arrive because no neighbour holds a credit.

The first credit pulses follow the CTRL write by two ``clk_core`` edges
(interface specification, section 3.2). The write reaches the CTRL
register at the same edge as the acknowledge is raised, and the acknowledge
crosses back through a two-flop synchroniser on ``clk_apb``, so every port is
open before firmware sees the write complete.

Firmware's bring-up order is unchanged. NODE, Z_MASK, the table and the
timers are written first and CTRL last, and the order now applies after
every core reset as well as at pod power-up, from the moment
STATUS.core_in_reset reads 0. A CTRL write that ends in ``PSLVERR`` must be
repeated. Because the ports stay closed until that write, firmware can also
set OVERRIDE.down and rewrite the table for a lost link before any packet
arrives (section 12.1). The change adds no port and costs no throughput or
latency.

11.2 Metal-only change
----------------------

The change is made on the final database of release 1.2 in the metal layers
alone. The frozen RTL keeps its release 1.2 form, and the change is a patch
(``eco/eco1/rtl.patch``) that ``make eco1-src`` applies to a copy under
``build/chilkat_rtr_eco1/src/``. The new bit is a spare flop without scan, so
it is not on the scan chains, and its gates come from the spare groups
nearest the register block and the input units (section 7.5). The gate sits
in front of the input units' credit registers and the ready register, never
behind them, because the credit outputs hold the block's worst setup paths.

The build folder is ``build/chilkat_rtr_eco1/`` and the sign-off
configuration ``signoff/chilkat_rtr_eco1.toml``, with the limits of release
1.2. The ECO netlist is checked for equivalence with the synthesis of the
patched RTL, and the testbench runs on the ECO netlist at gate level.
Sign-off holds the ports, pins, pin order, outline, placement, base layers
and clock tree of the start database. The change uses 42 spare cells and
changes 90 nets, as its patch plan lists.

The patch, its make targets and its sign-off configuration are kept in the
commit of release 1.3, from which that release stays buildable. Revision B
does not carry them, because their start database is revision A's.

The changed nets are routed in rounds around held wires, as in section
9.10, with two differences. The held metal is exact: the router extends a
special wire of shape type NONE by half its width at each end and did not
see the held nets' patches, so in release 1.2's rounds it saw a run beside
a new wire where a held wire in fact ended, and missed the corner between
them. The change's route holds each wire as a core wire, with its ends where
they are, and each patch as a rectangle of its own, after which no held net
gives way (run 21). And every new wire is measured against the doubled
spacing of the clock nets' non-default rule, which the router does not see
on special wiring. A new wire inside it is routed again, with the clock wire
widened by the rule's spacing less the layer's as a blockage on its layer.


12 Errata
=========

The two errata below are errata of revision A (releases 1.2 and 1.3).
Neither fitted in the spare cells, so both were left for the next RTL
revision, and both are fixed in revision B (section 13). On revision A the
testbench checks the behaviour stated here.

12.1 Link lost for good
-----------------------

The erratum concerns a packet that holds an output VC of port d and has sent
no flit on it. Such a packet keeps its VC through a fall of
``phy_<d>_active`` and waits for the link (section 4.3), and it waits for
ever when the link never comes back. A typical case is a packet granted xp
VC {0,0} while the far buffer of that VC is full, after which the xp link is
lost and ``phy_xp_active`` stays low.

The link then stays in WAKING with ``phy_xp_wake_req`` high, and the switch
allocator's link mask for xp stays low, so the packet sends nothing. VC
allocation does not look at the link state, so heads routed to xp go on
being granted its free output VCs and wait in the same way. Every packet
behind them in their input VC queues waits too, and the stall spreads to the
neighbours through their credits.

OVERRIDE.down does not end it. The route units stop routing into the link two
cycles after the write, but a WAKING link with an output VC allocated enters
DOWN only after it has been ACTIVE, and the link waits for the heads already
routed to it as well (section 4.2). LINK_STATE therefore never reads DOWN and
the held packets never leave.

The workaround is a core reset of the router, and of the router at the far
end when it holds such a packet too. In release 1.3 the ports stay closed
after the reset until the CTRL write (section 11.1), so firmware sets
OVERRIDE.down for the lost link and rewrites Z_MASK and the table before that
write, and no head is routed to the link again. In release 1.2 the ports
open at the end of the reset, and heads that arrive before the override is
written can be granted the link's output VCs again. The fix needs a flush of
every packet that holds an output VC of the port, in all 26 input VC queues,
about 170 cells, which is more than the spares can hold.

Fixed in revision B. OVERRIDE.lost takes the link DOWN at a fixed edge,
grants no output VC of the port and drops the packets and heads that wait
for it (sections 4.2 and 4.3), so firmware retires a lost link without a
core reset.

12.2 Packets lost at a link fall
--------------------------------

Let S be the ``clk_core`` edge at which the router's sample of
``phy_<d>_active`` first reads low. The output unit of port d sees the fall
as ``link_fall``, registered at edge S+1 and high until edge S+2, and the
switch allocator's link mask for port d is low in the same cycle. At edge
S+2 the output unit loads neither its switch traversal stage nor its leaving
register, whatever was granted. The outcome for a flit depends on the edge
at which its grant to output d was registered, as the next table gives.

=============  ==================================  ==============================================
Grant edge     On the pins                         Outcome
=============  ==================================  ==============================================
S-2 or before  from edge S at the latest           sent and counted in FLITS_OUT[d], and lost in
                                                   the link if the PHY had fallen (section 4.3)
S-1            from edge S+1 to S+2                sent and counted in FLITS_OUT[d], lost in the
                                                   link while the PHY is down at S+1, else
                                                   received by the far end in its new credit
                                                   epoch, without a credit
S              never                               dropped in switch traversal at edge S+2,
                                                   not counted
S+1            never                               dropped at edge S+2, one cycle after its
                                                   grant, not counted
S+2 or later   none granted                        the link mask is low in the cycle before S+2,
                                                   and the credit counters are zero from S+2
=============  ==================================  ==============================================

A packet that holds an output VC of port d is flushed in the cycle from S+1
to S+2 when one of its flits has been granted and the flit granted at S+1,
if any, is not its tail. Its dropped flits are then covered by FLUSHED[d]. A
packet flushed in this way whose first flit was granted at S or S+1 has no
flit on the pins. The erratum is the packet whose tail, or only flit, was
granted at S or S+1. The VC queue takes that tail as sent and releases the
output VC without a flush, and the output unit drops it, so neither
FLUSHED[d] nor FLITS_OUT[d] counts it. A single-flit packet granted at S or
S+1 reaches no pin and no counter anywhere. A longer packet whose tail is
dropped is closed by a generated tail at the far end when its head crossed
the link before the fall (counted there in LINK_EVENTS, upper half), and
otherwise is counted nowhere either.

The output stage of the switch allocator grants output d at most one flit
per edge, so a fall drops at most two flits in the output unit, and at most
two packets can end among them. At most two packets per output per fall are
therefore lost without a count, and two are lost only when tails are granted
at both S and S+1. A testbench that checks that every packet is delivered,
discarded or flushed must allow, for each fall of ``phy_<d>_active``, up to
two packets routed to output d that meet none of these and whose tail never
reached the pins.

Only a fall that finds flits granted to the output loses any. A clean sleep
finds none, because a link asks for sleep only after two quiet cycles and
sends nothing while ASLEEP or WAKING. The loss therefore comes with a link
reset (LINK_EVENTS[d], lower half) or with a fall of a DOWN link that is still
serving its allocated packets. Software that reconciles the counters allows
two packets per output for each such fall, and a transport that recovers the
packets lost in the link at a link reset recovers these as well. The fix,
which counts a dropped tail in FLUSHED[d], needed about 18 spare groups and
was left for the next RTL revision.

Fixed in revision B. The flit granted at S-1 is dropped in the leaving
register at edge S+1, and a packet whose tail or only flit is dropped in the
output unit at a fall is counted in FLUSHED[d] (section 4.3), so the
allowance above is zero.


13 Revision B
=============

13.1 Changes from revision A
----------------------------

Revision B is the RTL of release 2.0, the block's next full mask set. It is
revision A with engineering change 1 made part of the RTL and both errata of
section 12 fixed. The ports, pipeline, latency of 6 cycles, throughput,
memories and register map are those of revision A, apart from the items in
the next table.

============================  ======================================  ======================================  ========
Item                          Revision A                              Revision B                              Section
============================  ======================================  ======================================  ========
configuration gate            none in release 1.2, a spare flop off   ``configured``, a scan flop in the RTL  4.5, 6.2
                              the chains in release 1.3               with the behaviour of release 1.3
OVERRIDE [21:16]              reserved                                ``lost``, bit 16+p for link p           4.2, 4.3
link lost for good            held packets wait for ever, recovered   retired with OVERRIDE.lost at both      4.2
                              by a core reset (section 12.1)          ends, without a core reset
tail dropped at a fall        counted nowhere, up to two packets per  counted in FLUSHED[d]                   4.3
                              output per fall (section 12.2)
flit granted at S-1 of a      sent, and received by the far end       dropped in the leaving register         4.3
fall                          after a fall of two cycles (section
                              12.2)
DOWN released under traffic   WAKING at once, with up to three flits  WAKING once the output is empty, no     4.2
                              sent in WAKING                          flit sent in WAKING
FLUSHED events in one cycle   one counted per cycle, the rest held    all counted in that cycle               4.3
                              in a backlog
new VC behind another packet  asked for after the tail ahead is       asked for while the packet ahead is in  3.3
                              granted, one packet per three cycles    switch allocation, one flit per cycle
                              on an input VC
============================  ======================================  ======================================  ========

The ID register reads 0x434B5202 in revision B and 0x434B5201 in revision
A, so firmware can tell the two apart and apply the workarounds of section 12
only on revision A. The testbench keeps every case of revision A, the
configuration gate's among them. Each case added for revision B must fail on
revision A's RTL, and on revision B the check that every packet is
delivered, discarded or flushed has no allowance.

13.2 Review of revision B
-------------------------

The plan of revision B was reviewed against the requirements, this
specification and the RTL in the same way as the earlier plans. The review
showed four faults of simpler forms of the lost-link fix, which the behaviour
of sections 4.2 and 4.3 avoids. A flush made once at the write misses a head
routed on the stale link state just before it. Dropping a packet that has
already sent flits on a link whose PHY is up leaves the far end's worm open.
Heads dropped without leaving the routed-head count stop a later
OVERRIDE.down from ever reaching DOWN. A FLUSHED path that takes one event
per cycle through a 4-bit backlog wraps when more than 15 packets are
dropped within a few cycles. The failing cases and the tests that cover them are
findings 22 to 25 of the Chilkat-RTR Design Review.

13.3 Layout and RTL freeze
--------------------------

Revision B is laid out afresh by the release flow on the outline and
floorplan of section 7, with the same limits and the spare groups of section
7.5, and is judged by the sign-off configuration ``chilkat_rtr``. Run 23 laid
out the RTL before the mends of findings 9 and 26 to 28 of the Chilkat-RTR
Design Review. Its whole sign-off run missed setup by 4.8 ps at SS on one
input path, and a recorded run passed only after the final stage moved that
path's hold buffers to the faster threshold. Run 25 laid out the RTL with
the mends of findings 9 and 26 to 28 from an empty build folder, and its
``make signoff`` is recorded in the R18 record. Run 26 laid out the head's
RTL, which adds the mend of finding 29, from an empty build folder, and its
``make signoff`` is recorded in the R19 record. No flow setting is changed
unless a report of this revision calls for it. Five did: run 23's ECO left a corner spacing marker beside pin
metal that its router could not see, so the ECO's routing rounds hold exact
metal as engineering change 1's did (R16 record); the final stage moves hold
buffers on paths within sign-off's spread of the setup limit to the faster
threshold; the clock tree and global route stages repair hold once more under
the shift constraints, which time ``scan_en`` (section 6); and global routing
legalises its repairs around locked cells and repairs in a second round,
because legalising hold buffers cost run 24 57 ps of setup (R18 record); and
the ECO stage repairs in two passes, splits long wires on failing paths and
keeps every net's wire, because resizing could not mend run 26's core reset
tree to the north link outputs and one pass of its repair left a net open
(section 9.9, R19 record). The spare stage places its groups over the
control units' placed boxes, so run 26 has 84 groups (run 25: 87, run 23:
82) where revision A had 80. The next table sets the layout of revision B against that of revision A.

=================================  ==============================  ==============================  ==============================
Item                               Revision A                      Revision B before the mends     Revision B
=================================  ==============================  ==============================  ==============================
synthesised cells                  72,436 (run 17)                 74,107 (run 23)                 82,197 (run 26)
standard cells after the tree      not recorded                    not recorded                    96,827 (run 26)
final standard cells               85,229, 1,120 spares (run 17)   88,860, 1,148 spares (run 23)   98,414, 1,176 spares (run 26)
=================================  ==============================  ==============================  ==============================

RTL freeze of revision B was declared at commit 21335c0. After the freeze
an RTL change needs a reason from a report, a review or a failing test. The
five mends that followed each answer a bench case that fails on the RTL
before it (findings 9 and 26 to 28 on the frozen RTL, finding 29 on run 25's),
and one more change lets Icarus elaborate the lost-head counts of the input
and injection units without changing their logic. The RTL of revision B is
therefore the head's. It synthesises to 82,197 cells in run 26, and the bench
passes 16 of 16 runs, with 99.28% of lines and 95.42% of branches covered
and 30 of 30 mutants drawn over all modules and 19 of 20 in control logic
caught. The survivor removes the local-port term from the VC queue's check
of whether the packet behind a tail goes to the same output VC. The route
unit gives every head for the local port dateline bit 0, so the dateline
compare alone gives the same answer there and no bench case can tell the
two apart. This rests on reading the RTL, and sign-off's proof did not
decide it.
