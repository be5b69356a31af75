=======================================
Chilkat-RTR Ports and Registers
=======================================

``chilkat_rtr`` is the inter-chip router of one chip in a 16x16x16 torus pod.
It moves 128-bit flits between six network ports, which face the link-layer
controllers of the X, Y and Z links, and one local port, which faces the
on-die NoC bridge. Flow control is credit-based wormhole switching with four
virtual channels (VCs) on each network port. A PHY sideband on each network
port lets the router put idle links to sleep and wake them. Firmware reaches
the configuration, the counters and the down-link table through an APB port
on its own clock.

Every port except APB and the resets is synchronous to ``clk_core``
(1.0625 GHz, 941 ps). APB is synchronous to ``clk_apb`` (100 MHz), which is
asynchronous to ``clk_core``. The routing rule, the pipeline and the link power
policy are given in the Chilkat-RTR Specification. This document gives what
can be observed at the pins. It describes revision B of the RTL (release
2.0), and gives the behaviour of revision A (releases 1.2 and 1.3) where the
two differ.


1 Pins
======

1.1 Port numbering
------------------

The seven ports are numbered as below. The index is used for register
addresses and for the LINK_STATE fields, and ``<d>`` stands for the port name
in pin names. A port named after a direction faces the neighbour in that
direction, so a flit arriving on ``link_xp_rx`` travels in the negative x
direction.

=====  ======  ==========================================
Index  ``d``   Neighbour
=====  ======  ==========================================
0      xp      x + 1 (mod 16)
1      xn      x - 1 (mod 16)
2      yp      y + 1 (mod 16)
3      yn      y - 1 (mod 16)
4      zp      z + 1 (mod 16)
5      zn      z - 1 (mod 16)
6      local   on-die NoC bridge (pins ``local_*``)
=====  ======  ==========================================

1.2 Pin list
------------

The pins are listed in the table below. Rows with ``<d>`` exist once for each
of xp, xn, yp, yn, zp and zn, in that order in the port list. The delay column
gives the input or output delay that the outside of the block uses, in ps of
the 941 ps cycle (ns for APB and scan).

==========================  ===  =====  ==========  =======  ==========================================
Pin                         Dir  Width  Clock       Delay    Function
==========================  ===  =====  ==========  =======  ==========================================
``clk_core``                in   1                           core clock, 941 ps
``clk_apb``                 in   1                           APB clock, 10 ns
``rst_core_n``              in   1      async                core reset, active low
``rst_apb_n``               in   1      async                APB reset, active low
``link_<d>_rx_valid``       in   1      clk_core    470      flit present
``link_<d>_rx_head``        in   1      clk_core    470      head flit
``link_<d>_rx_tail``        in   1      clk_core    470      tail flit
``link_<d>_rx_vc``          in   2      clk_core    470      VC of the flit
``link_<d>_rx_data``        in   128    clk_core    470      flit data
``link_<d>_rx_credit``      out  4      clk_core    470      one pulse per freed slot, bit per VC
``link_<d>_tx_valid``       out  1      clk_core    470      flit present
``link_<d>_tx_head``        out  1      clk_core    470      head flit
``link_<d>_tx_tail``        out  1      clk_core    470      tail flit
``link_<d>_tx_vc``          out  2      clk_core    470      VC of the flit
``link_<d>_tx_data``        out  128    clk_core    470      flit data
``link_<d>_tx_credit``      in   4      clk_core    470      credits from the far end, bit per VC
``local_rx_valid``          in   1      clk_core    330      injected flit present
``local_rx_head``           in   1      clk_core    330      head flit
``local_rx_tail``           in   1      clk_core    330      tail flit
``local_rx_class``          in   1      clk_core    330      traffic class
``local_rx_data``           in   128    clk_core    330      flit data
``local_rx_credit``         out  2      clk_core    330      injection credits, bit per class
``local_tx_valid``          out  1      clk_core    330      ejected flit present
``local_tx_head``           out  1      clk_core    330      head flit
``local_tx_tail``           out  1      clk_core    330      tail flit
``local_tx_class``          out  1      clk_core    330      traffic class
``local_tx_data``           out  128    clk_core    330      flit data
``local_tx_credit``         in   2      clk_core    330      ejection credits, bit per class
``local_router_ready``      out  1      clk_core    330      router's local port running
``local_bridge_ready``      in   1      clk_core    330      bridge's local port running
``phy_<d>_sleep_req``       out  1      clk_core    420      request to power the link down
``phy_<d>_wake_req``        out  1      clk_core    420      request to power the link up
``phy_<d>_active``          in   1      clk_core    420      link up and carrying traffic
``apb_psel``                in   1      clk_apb     4.0      select
``apb_penable``             in   1      clk_apb     4.0      access phase
``apb_pwrite``              in   1      clk_apb     4.0      write
``apb_paddr``               in   12     clk_apb     4.0      byte address
``apb_pwdata``              in   32     clk_apb     4.0      write data
``apb_prdata``              out  32     clk_apb     4.0      read data
``apb_pready``              out  1      clk_apb     4.0      transfer done
``apb_pslverr``             out  1      clk_apb     4.0      transfer error
``scan_en``                 in   1      both        3.0      shift enable
``scan_mode``               in   1      static               test mode
``scan_in``                 in   16     both        3.0      chain inputs
``scan_out``                out  16     both        3.0      chain outputs
==========================  ===  =====  ==========  =======  ==========================================

A network port has 274 pins and the local port 270. The block has 2,051 pins
in all.

The block has one parameter, shown below.

=====================  ==========  =======
Parameter              Range       Value
=====================  ==========  =======
``LOCAL_FIFO_DEPTH``   8 to 12     8
=====================  ==========  =======

The lower end of the range is the local credit loop derived in the
specification, and below it the local port cannot carry one flit per cycle
for packets of every length. Trial synthesis set ``LOCAL_FIFO_DEPTH = 8``,
the value nearest the planned cell count.

1.3 Port timing
---------------

The time left inside the block for each port group is the cycle less the
delay in the pin list, before 28 ps of setup uncertainty. The outside drives
every input through the cell given and loads every output with the load given.

============  =============  ======  ======  =====
Group         Clock          Inside  Driver  Load
============  =============  ======  ======  =====
network       clk_core       471 ps  BUFx4   10 fF
local         clk_core       611 ps  BUFx4   5 fF
PHY sideband  clk_core       521 ps  BUFx4   10 fF
APB           clk_apb        6.0 ns  BUFx4   10 fF
scan (shift)  both at 10 ns  7.0 ns  BUFx4   10 fF
============  =============  ======  ======  =====

Every network, local and sideband input is captured by a register, and every
output of those ports is driven straight from one, except the valid, credit
and ready pins, which are gated with the reset (section 7.1).


2 Flits
=======

2.1 Framing
-----------

A flit is transferred in every ``clk_core`` cycle in which ``valid`` is high.
There is no ready signal, because a sender holds a credit for every flit that
it sends (section 3). A packet is a head flit, any number of body flits and a
tail flit, all on one VC. A single-flit packet has ``head`` and ``tail`` both
set. The flits of one packet are contiguous within their VC, while flits of
different VCs may interleave cycle by cycle on one port. The router
interleaves its outputs in the same way.

On a network port the VC is ``vc[1:0]``, with the traffic class in ``vc[1]``
and the dateline bit in ``vc[0]``. The local port carries the class only, so
it has two independent streams, one per class. Every flit of a packet carries
the packet's class.

2.2 Head flit
-------------

The head flit's data field is laid out as in the next table. Body and tail
data are carried unchanged and are not read by the router.

=========  ==========================  ===================================================
Bits       Field                       Use
=========  ==========================  ===================================================
[3:0]      destination x
[7:4]      destination y
[11:8]     destination z
[15:12]    reserved                    carried unchanged
[31:16]    Y-ring down mask            bit i set when link i of the Y ring entered is down
[47:32]    X-ring down mask            bit i set when link i of the X ring entered is down
[127:48]   payload                     carried unchanged
=========  ==========================  ===================================================

Link i of a ring joins positions i and i+1 (mod 16), so link 15 is the
wraparound link. At the local port the router overwrites bits [47:16] of every
head with the down-link table entry of the destination (section 5.5), or with
zeros while CTRL.table_en is clear. Network ports carry the masks unchanged, so
a head arrives at its destination with the entry read at its source.

2.3 What leaves on which port
-----------------------------

Each packet leaves on exactly one output or is discarded. The output port and
the output VC follow the routing rule of the specification. A packet whose
destination equals NODE leaves on the local port, including one injected on
the local port. On the local output ``local_tx_class`` is the packet's class.
A discarded packet never appears on an output. Its flits are drained at one
per cycle and their credits returned, and it is counted once in ROUTE_DISCARDS
of its input. A packet is discarded when both directions of the
ring that it enters are blocked, when its head meets a down link inside a
ring, or when it arrives on a port of a later dimension than the one that it
still needs.

A head from a network input with no contention reaches a network output
6 cycles after it was on the input pins, with the SRAM write and read
included, and the local output after 7. A head from the local input reaches a
network output after 8 cycles and the local output after 9.


3 Credits
=========

3.1 Counting
------------

The sender keeps one counter per VC of the far end's buffer. A flit is sent
only while the counter of its VC is above zero, and sending decrements it.
The receiver returns one credit for every slot that it frees, as a one-cycle
pulse on the bit of that VC. At most one pulse per VC is returned in a cycle,
and the four bits are independent. A credit and a flit on one VC in one cycle
leave the counter unchanged.

The counts are given below. The router's own network buffers hold 32 flits per
VC, and its injection FIFOs hold ``LOCAL_FIFO_DEPTH`` flits per class.

======================================  ==============  ========================
Counter                                 Kept by         Maximum
======================================  ==============  ========================
network output, per VC                  router          32
injection, per class                    NoC bridge      ``LOCAL_FIFO_DEPTH``
ejection, per class                     router          15
======================================  ==============  ========================

A credit that would take a counter of the router above its maximum is a
protocol error of the far end. The counter then stays at its maximum. A flit
that arrives on a VC with no free slot is a protocol error of the sender, and
the router's behaviour after it is not defined.

A slot is freed when its flit leaves the buffer, whether it is forwarded or
dropped by a discard, a flush or a drop under OVERRIDE.lost. Discarded and
flushed flits therefore return their credits as they are drained.

3.2 Initialisation and credit epochs
------------------------------------

Credits are initialised by the receiver. Every credit counter of a sender
starts at zero. The receiver returns its free slots as pulses once the link is
up, and the sender may send as soon as the first pulse has arrived. Each VC
bit pulses in consecutive cycles until the count of that VC is returned. A
slot freed while these pulses run is added to them, so no credit is lost and
no bit carries two pulses in a cycle.

The credits of a link are valid for one credit epoch, which runs from the
link coming up to its next fall. A network link is up while the router's
register sample of ``phy_<d>_active`` is high. The local link is up while
``local_router_ready`` and the router's sample of ``local_bridge_ready`` are
both high. Every fall ends the epoch, whatever its cause (a sleep, a link
reset, a lost link or a reset of either end), and both ends then act as
below.

* The sender zeroes its credit counters of that link. Credits that arrived
  before it saw the fall are lost with them.
* The receiver stops returning credits and owes one for each free slot.
  Slots freed while the link is down are added to what it owes.
* Once the link is up again the receiver returns what it owes, then one
  credit for each slot freed after that. Flits received before the fall stay
  in the buffer and are forwarded, so their slots are credited as they free.

The far end therefore never holds more credits than there are free slots,
however often the link falls and in whichever state. After a clean sleep
(section 4.2) every slot is free, so each VC restarts with its full count.

The router also returns no credit after a core reset until firmware's first
CTRL write has reached ``clk_core`` (section 7.1). Until then each network
input owes its free slots as while its link is down, and
``local_router_ready`` stays low, so the local link is down. The router's
outputs are not held back, and they take the credits that the neighbours
return as usual. In release 1.2 the ports opened at the end of the core
reset.

The first pulse follows its event as given in the table below, where E is the
``clk_core`` edge at which the event takes effect. For a CTRL write, E is the
edge at which CTRL.table_en and CTRL.policy take the written value. A pulse
"after edge E+1" is on the pin in the cycle that edge E+1 starts. The first
pulses after a core reset follow whichever event comes later, the link
coming up or the CTRL write.

====================  =====================  ==============================================  ==============
Port                  Credits returned       Event at edge E                                 First pulse
====================  =====================  ==============================================  ==============
network input d       free slots per VC      sample of ``phy_<d>_active`` rises              after edge E+1
local injection       free slots per class   local link comes up                             after edge E+1
network input d       32 per VC              first CTRL write after a core reset, with the   after edge E+2
                                             sample of ``phy_<d>_active`` high
local injection       ``LOCAL_FIFO_DEPTH``   first CTRL write after a core reset, with the   after edge E+2
                      per class              sample of ``local_bridge_ready`` high
====================  =====================  ==============================================  ==============

A waiting APB access to TABLE holds back the local pulses (section 5.5).
With CTRL written last, no such access waits when the ports open.

The router expects the same of its far ends. It starts every network output
counter and the ejection counters at zero and waits for the far end's pulses.

3.3 Local port rate
-------------------

The local port carries one flit per cycle in each direction when the bridge
registers the port on its side and each credit loop fits within the credits
given. On injection the router registers ``local_rx_credit`` at the clock edge
that grants the flit the crossbar, and a bridge that sends in the cycle after
it has registered a credit closes the loop of 7 cycles derived in the
specification. On ejection the router registers a ``local_tx_credit`` pulse,
adds it to its counter at the next edge, and can drive a flit on that credit
from the third edge after the pulse was on the pin. The bridge must return
at least as many credits per class as its own loop has cycles, and at most
15.


4 PHY Sideband and Link States
==============================

4.1 Signals
-----------

Each network port has its own sideband. It is synchronous to ``clk_core``, and
``phy_<d>_sleep_req`` and ``phy_<d>_wake_req`` come from registers. The router
samples ``phy_<d>_active`` into a register and compares it with the
previous sample, so the link state answers a change at the second edge after
the change reaches the pin. The link-layer controller behind the
sideband must keep the rules below.

* It raises ``phy_<d>_active`` only when the link carries flits and credits in
  both directions, and raises it when either end raises
  ``phy_<d>_wake_req``.
* It puts the link to sleep only while ``phy_<d>_sleep_req`` is high at both
  ends, and then lowers ``phy_<d>_active`` at both. When the request ends
  while the sleep is being agreed and the link still sleeps,
  ``phy_<d>_active`` is low at the latest from the cycle that starts at the
  fourth ``clk_core`` edge after the edge at which ``phy_<d>_sleep_req``
  falls.
* It lowers ``phy_<d>_active`` whenever the link is lost or the far router is
  reset, and drops every flit and credit that was in the link at that time.
* It presents no flit and no credit in a cycle in which ``phy_<d>_active`` is
  low, and holds each level of ``phy_<d>_active`` for at least two cycles.

A router raises ``phy_<d>_sleep_req`` only when its own output is quiet, with
every credit back (section 4.2). Because the far end must do the same, both
directions are empty when the link sleeps, and a router whose neighbour is
still sending keeps receiving while its own request is pending.

4.2 States
----------

Each network link has the five states below. The code is the value read in
LINK_STATE. Route units see the state through a register of their own, one
cycle after it changes, and their requests reach the link power manager
through another register, so the round trip takes two cycles.

===========  ====  =========  ========  ==========================================================
State        Code  sleep_req  wake_req  Behaviour
===========  ====  =========  ========  ==========================================================
ACTIVE       0     0          0         carries flits
DRAINING     1     0          0         carries flits, heads are still routed to it
ASLEEP       2     1          0         no flits, a head routed to it requests a wake and waits
WAKING       3     0          1         no flits, a head routed to it waits
DOWN         4     see text   see text  no new head routed to it, allocated packets finish or are
                                          dropped (section 4.5)
===========  ====  =========  ========  ==========================================================

The transitions are listed next, with the first matching row taken. A link
whose OVERRIDE.down is set enters DOWN only when no head is routed to it any
more (see below). A link whose OVERRIDE.lost is set enters DOWN at the fourth
edge after the write, and while the bit is set no request moves it (section
4.5). A cycle is idle when no output VC of the port is allocated, no request
is made for the link and OVERRIDE.awake of the link is clear. A request is a
route decision to the link by any route unit, a head at the front of its VC
queue or injection FIFO that waits for an output VC of the link, a switch
request for its output, or a set OVERRIDE.awake bit. The link is quiet when
no output VC is allocated, all four credit counters are at 32, the leaving
register is empty and no request is made.

==========  ===============================================================  ==========
From        Condition                                                        To
==========  ===============================================================  ==========
any         OVERRIDE.lost set, at edge W+4 (section 4.5)                     DOWN
any         OVERRIDE.down set, and no head routed to the link                DOWN
DOWN        OVERRIDE.down and OVERRIDE.lost both clear, once the output is   WAKING
            empty (see below)
DOWN        OVERRIDE.lost clear, OVERRIDE.down set, a head routed to the     WAKING
            link (section 4.5), once the output is empty
ACTIVE      link reset                                                       WAKING
DRAINING    link reset                                                       WAKING
ASLEEP      link reset                                                       WAKING
ACTIVE      IDLE_TIME not zero and IDLE_TIME consecutive idle cycles         DRAINING
DRAINING    request                                                          ACTIVE
DRAINING    quiet in two consecutive cycles                                  ASLEEP
ASLEEP      request                                                          WAKING
ASLEEP      sample of ``phy_<d>_active`` rises (woken by the far end)        ACTIVE
WAKING      ``phy_<d>_active`` high from the eighth cycle of WAKING, and     ACTIVE
            WAKE_TIME cycles spent in WAKING or ``phy_<d>_active`` not
            fallen since the link was last ACTIVE
==========  ===============================================================  ==========

The two quiet cycles cover that round trip, so a head that saw the link as
DRAINING has raised its request before the link can sleep. A link that falls
asleep in the same cycle as a request arrives goes on to WAKING in the next
cycle. No flit is ever sent while the link is ASLEEP or WAKING. A link reset
in WAKING or DOWN changes no state but has the effects of section 4.3.

A head counts as routed to a link while it waits for an output VC of the
link, from its route decision until it holds one or is dropped under
OVERRIDE.lost, wherever it waits (arriving register, VC queue, injection FIFO
or allocator). This count of routed heads is what OVERRIDE.down waits for.
When OVERRIDE.down is set,
route units stop routing heads into the link 2 cycles later. Heads already
routed to it keep their route and are served normally, so the link keeps its
states, and wakes for them if it is asleep, until the last of them has its VC.
It then enters DOWN, at the earliest at the fourth ``clk_core`` edge after the
write of OVERRIDE.down reaches the core, and three edges after the last routed
head is granted its VC. A link that is ASLEEP or WAKING with an output VC
allocated wakes and enters DOWN from ACTIVE, so that the allocated packet can
leave. In DOWN the output serves the VCs already allocated on it, and
``phy_<d>_sleep_req`` rises once no output VC is allocated, the leaving
register is empty and all four credit counters are at 32, so that no flit is
still in the link. While an output VC is allocated, ``phy_<d>_sleep_req`` is
low, and ``phy_<d>_wake_req`` is high whenever ``phy_<d>_active`` is low, so
that a packet caught by a fall in DOWN can still leave. Under OVERRIDE.lost it
stays low (section 4.5). LINK_STATE shows DOWN only from then on, so firmware
polls it to see the link out of use. The link leaves DOWN only when firmware
has cleared both OVERRIDE.down and OVERRIDE.lost. With W the edge at which
the clearing write of OVERRIDE takes effect (section 4.5), no flit is granted
on the link from edge W+2 and ``phy_<d>_sleep_req`` is low from edge W+1. The
link stays DOWN until the output holds no flit between the switch grant and
the pins, and enters WAKING with ``phy_<d>_wake_req`` at the next edge, by
edge W+5 at the latest. Only OVERRIDE.lost keeps it in DOWN in between. The
waking time counts from 1 in the first cycle of WAKING, and a link never
leaves WAKING before its eighth cycle, so WAKE_TIME values 0 to 8 behave
alike. An agreed sleep can
reach the pin up to four edges after the request ends and is seen two edges
later, and a flit sent before it would be lost. The supported range is 0 to
2,048 cycles.

Revision A only (releases 1.2 and 1.3). When ``phy_<d>_active`` never rises
again after a fall, a packet that holds an output VC of port d and has sent
nothing on it waits for ever, and the link stays in WAKING even with
OVERRIDE.down set. This erratum is cleared only by a core reset
(specification, section 12.1). Revision B retires such a link with
OVERRIDE.lost (section 4.5).

4.3 Link reset
--------------

Every fall of the sampled ``phy_<d>_active`` ends the credit epoch of port d
(section 3.2) and has the effects below, whatever its cause. After a clean
sleep none of them finds anything to act on.

* The four output credit counters of port d go to zero, and a flit held in
  its leaving register is dropped. It counts as sent, so a head caught there
  flushes its packet.
* Every packet that holds an output VC of port d and has sent at least one
  flit on it drops the rest of its flits up to its tail, including flits that
  have not yet arrived (FLUSHED of port d, once per packet). A packet that
  holds a VC but has sent nothing keeps it and waits for the link, unless
  the link is marked lost (section 4.5).
* Every packet on input d whose head has arrived and whose tail has not is
  completed by a generated tail, a flit with ``tail`` set and all-zero data on
  the packet's VC, placed after its last received flit. The packet is then
  forwarded normally (LINK_EVENTS of port d, upper half, once per tail).
* Input d returns credits as section 3.2 gives.

The flits granted to output d at the edge before the one at which the
router's sample of ``phy_<d>_active`` first reads low, at that edge and at the
next edge never reach the pins. A packet whose tail or only flit is among
them is counted once in FLUSHED of port d and not in FLITS_OUT. At most three
packets per output are counted in this way at a fall.

Revision A only (releases 1.2 and 1.3). The first of these flits reaches the
pins and is counted in FLITS_OUT, so after a fall of two cycles the far end
receives it in its new credit epoch. A packet whose tail is among the other
two flits is counted neither in FLITS_OUT nor in FLUSHED, so up to two packets
per output per fall are lost without a count. These errata are stated in the
specification, section 12.2.

A fall is also a link reset, counted in the lower half of LINK_EVENTS of port
d, unless it is the first fall after ``phy_<d>_sleep_req`` has risen (the
PHY's answer to the sleep request, even when it comes after the request has
ended) or a fall while an earlier link reset is pending (the link has not been
ACTIVE since). A link reset takes the link to WAKING, or leaves it DOWN while
OVERRIDE.down or OVERRIDE.lost is set. The exemptions end when the link next
enters ACTIVE.

4.4 Local link
--------------

The local port has a link of its own between the router and the NoC bridge,
without a PHY. ``local_router_ready`` is driven from a register and is held
low from the assertion of ``rst_core_n``. It rises at edge E+1, where E is
the ``clk_core`` edge at which the first CTRL write after the core reset
takes effect (section 7.1). In release 1.2 it rose at the fourth edge after
``rst_core_n`` rose. Once up it stays high until the next core
reset. The bridge drives ``local_bridge_ready`` high while its port
logic runs, and the router samples it into a register. The local link is up
while both are high, and each fall of either ends a credit epoch of the
local port (section 3.2) with the effects below.

* While the link is down the router holds ``local_tx_valid`` and
  ``local_rx_credit`` low. The bridge must hold ``local_rx_valid`` and
  ``local_tx_credit`` low.
* The ejection credit counters go to zero. The rest of a packet that had
  started to leave on ``local_tx`` is dropped up to its tail as it reaches the
  ejection FIFO's output (FLUSHED[6]). A flit in the output register when the
  router sees the fall is dropped and counts as having left, so a head caught
  there drops its whole packet, and a packet whose tail or only flit is
  dropped there is counted in FLUSHED[6]. Packets that had not started wait.
* A packet in an injection FIFO whose head has arrived and whose tail has not
  is completed by a generated tail after its last flit (LINK_EVENTS[6], upper
  half). Unlike a network input, the injection FIFO stores the generated tail,
  which takes one slot until it leaves, so the credits owed are the slots free
  after it. With the FIFO full, the tail waits for the first slot to free. A
  fall of the sampled ``local_bridge_ready`` while the core is out of reset is
  counted in the lower half.
* The bridge zeroes its injection counters and abandons the packet that it was
  sending. It may send that packet again from its head once it has credits.
  It drops body and tail flits that arrive on a class with no open packet, and
  once the link is up it returns credits for its free ejection slots. The
  router takes a ``local_tx_credit`` pulse from the first cycle in which the
  bridge drives ``local_bridge_ready`` high while ``local_router_ready`` is
  high.

4.5 Lost link
-------------

OVERRIDE.lost marks a network link whose PHY will not come back. It is a
standing condition, not a one-time flush. Let W be the ``clk_core`` edge at
which a write of OVERRIDE takes effect in the core, the edge at which
OVERRIDE.down would also change. While bit 16+p is set, link p is treated as
below.

* Heads whose route decision is made in a cycle from edge W+2 on see link p
  as DOWN and are not routed to it. At a ring entry they take the other
  direction or are discarded, and inside a ring they are discarded and
  counted in ROUTE_DISCARDS, as under OVERRIDE.down.
* No output VC of port p is granted or inherited at edge W+2 or later. One
  can still be granted at edge W+1, and its packet is then dropped as below.
* From edge W+1 on, a packet that holds an output VC of port p and has had
  no flit granted on it is dropped to its tail, and its VC is freed. A
  packet with a flit granted at edge W+1 or earlier is under way and is not
  dropped.
* Every head that reaches the front of its VC queue, in a network input or
  an injection FIFO, with stored route p is dropped to its tail. It then no
  longer counts as routed to link p.
* ``phy_<p>_wake_req`` is low from edge W+1. No request for the link (a
  routed head, a waiting VC or OVERRIDE.awake) wakes it or returns it to
  ACTIVE.
* The link enters DOWN at edge W+4, whatever heads are still routed to it.

A dropped packet's flits leave the input buffer at one flit per cycle per
input, shared with the discards and other drops of that input, and a credit
is returned for each. Flits of it that arrive later are dropped as they
come. The packet is counted once in FLUSHED of port p and not in
ROUTE_DISCARDS.

A packet that has already had a flit granted on port p is not dropped, so no
worm is left open at the far end. While ``phy_<p>_active`` stays up it
finishes as under OVERRIDE.down, and at a fall of ``phy_<p>_active`` it is
flushed as at any link reset (section 4.3). In DOWN, ``phy_<p>_sleep_req``
behaves as under OVERRIDE.down (section 4.2). A request that is high when
the bit is set, as on an ASLEEP link, stays high. Otherwise it rises only
with the four credit counters full, which cannot happen after a fall
because the counters are then zero.

Let F be the first ``clk_core`` edge at which the router's sample of
``phy_<p>_active`` reads low, or W when it does not fall. From edge
max(W, F) + 4 on, LINK_STATE of link p reads DOWN, ``phy_<p>_wake_req`` is
low and no output VC of port p is held. While the PHY is up and a packet is
under way on port p, that packet's VC alone may stay held, until its tail is
granted.

When OVERRIDE.lost is cleared while OVERRIDE.down is clear, the link leaves
DOWN for WAKING, wakes and returns to ACTIVE once ``phy_<p>_active`` is up,
as when OVERRIDE.down is cleared. With both bits set OVERRIDE.lost governs.
Clearing it alone leaves the link DOWN under OVERRIDE.down, unless a head is
still routed to the link. The link then goes to WAKING, returns to ACTIVE
when ``phy_<p>_active`` is up, serves the head and goes DOWN again once no
head is routed to it. A later
OVERRIDE.down on the same link reaches DOWN as section 4.2 gives, because the
heads dropped under OVERRIDE.lost have left the count of routed heads.

5 APB Port
==========

5.1 Bus protocol
----------------

The port is an APB3 completer with ``PREADY`` and ``PSLVERR`` and without
``PSTRB`` or ``PPROT``. Every access is a whole 32-bit word, and
``apb_paddr[1:0]`` is ignored. The ID and STATUS registers and unmapped
addresses are served on ``clk_apb`` and complete in the first cycle of the
access phase. Every other register is on ``clk_core`` and is reached through a
request and acknowledge handshake with two-flop synchronisers on both sides,
so its access phase has wait states. With ``clk_core`` at speed an access has
3 wait states, or 4 when it follows another core access back to back, and an
access to TABLE waits about one more cycle of ``clk_core`` for each lookup
ahead of it. The number is not fixed by the design. A core register access
completes within 12 cycles of ``clk_apb``, and the testbench must accept any
number of wait states up to that.

``PSLVERR`` is raised with ``PREADY`` for an unmapped address, and for a core
register while STATUS.core_in_reset is set. An erroring read returns zero and
an erroring write changes nothing. ``apb_prdata`` is zero for every write.
Writes to read-only registers are ignored without error. Reserved bits read as zero and ignore writes.

5.2 Register map
----------------

The registers are at the byte addresses below. Port index p is as in
section 1.1.

================  ==================  ======  ======  ============  ==============================================
Address           Name                Access  Clock   Reset         Content
================  ==================  ======  ======  ============  ==============================================
0x000             ID                  RO      apb     0x434B5202    block identifier
0x004             STATUS              RO      apb     0x00000001    core reset status
0x010             NODE                RW      core    0x00000000    own coordinates
0x014             CTRL                RW      core    0x00000000    table enable, sleeping-link policy
0x018             Z_MASK              RW      core    0x00000000    down links of the own Z ring
0x01C             IDLE_TIME           RW      core    0x00000000    idle cycles before draining
0x020             WAKE_TIME           RW      core    0x00000010    cycles a wake takes
0x024             OVERRIDE            RW      core    0x00000000    per-link down, keep-awake and lost
0x028             LINK_STATE          RO      core    0x00333333    state of each network link
0x100 + 0x10*p    FLITS_OUT[p]        RW      core    0x00000000    flits sent on output p, p = 0 to 6
0x104 + 0x10*p    ROUTE_DISCARDS[p]   RW      core    0x00000000    packets discarded at input p, p = 0 to 6
0x108 + 0x10*p    FLUSHED[p]          RW      core    0x00000000    packets flushed for output p, p = 0 to 6
0x10C + 0x10*p    LINK_EVENTS[p]      RW      core    0x00000000    link resets and generated tails, p = 0 to 6
0x400 + 4*i       TABLE[i]            RW      core    not reset     down-link table entry i, i = 0 to 255
================  ==================  ======  ======  ============  ==============================================

Every other address in 0x000 to 0xFFF is unmapped. The STATUS
reset value is the one seen while the core is in reset. STATUS reads 1, and
core registers answer with ``PSLVERR``, from the first ``clk_core`` edge of a
core reset (section 5.3). LINK_STATE reads WAKING on every link until the
links come up.

5.3 Configuration registers
---------------------------

The fields of the configuration registers are given below. A new value applies
from the cycle after the write reaches ``clk_core``. NODE, Z_MASK and
CTRL.policy apply to heads routed from the second ``clk_core`` cycle after the
write completes.

After a core reset the router takes no packet until CTRL is written, with any
value (section 7.1). Once STATUS.core_in_reset reads 0, firmware therefore
writes the table, NODE, Z_MASK, the timers and OVERRIDE first and CTRL last,
after every core reset as at power-up. A CTRL write that ends with
``PSLVERR`` has not reached the core and must be repeated. In release 1.2 the
ports opened at the end of the core reset, so NODE, Z_MASK and CTRL had to be
written before any packet reached the router.

A link that will not come back is retired without a core reset. Firmware
sets OVERRIDE.lost for the link at both of its ends, and rewrites Z_MASK and
the table entries whose masks route over the link (section 4.5). Once the
link is repaired, firmware clears the bit at both ends and restores Z_MASK
and the table entries.

============  =========  =============  ============================================================
Register      Bits       Field          Meaning
============  =========  =============  ============================================================
ID            [31:0]     id             0x434B5202 (0x434B5201 in revision A)
STATUS        [0]        core_in_reset  1 from the first ``clk_core`` edge of a core reset until the
                                        core, out of reset, has seen the bit set on ``clk_apb``,
                                        with a synchroniser each way
NODE          [3:0]      x              own x coordinate
NODE          [7:4]      y              own y coordinate
NODE          [11:8]     z              own z coordinate
CTRL          [0]        table_en       1 reads the down-link table at injection, 0 gives empty masks
CTRL          [1]        policy         0 wakes a sleeping first link and waits, 1 takes the long way
                                        when it is clear and its first link is awake
Z_MASK        [15:0]     mask           bit i set when link i of the own Z ring is down
IDLE_TIME     [15:0]     cycles         idle cycles before ACTIVE goes to DRAINING, 0 never
WAKE_TIME     [11:0]     cycles         waking cycles before ACTIVE, 0 to 2,048
OVERRIDE      [5:0]      down           bit p takes link p down
OVERRIDE      [13:8]     awake          bit 8+p keeps link p awake
OVERRIDE      [21:16]    lost           bit 16+p marks link p lost (section 4.5), reserved in
                                        revision A
LINK_STATE    [4p+2:4p]  state          state code of link p (section 4.2), p = 0 to 5
============  =========  =============  ============================================================

5.4 Counters
------------

The counters count the events below. Each is 32 bits and wraps, except
LINK_EVENTS, which holds two 16-bit counters that wrap separately. A write
loads the written value. Events in the cycle of the write are added to the
written value, so a write of 0 in a cycle with one event leaves 1.

===================  =======  ====================================================================
Counter              Bits     Event
===================  =======  ====================================================================
FLITS_OUT[p]         [31:0]   a flit sent on output p (``valid`` high on its pins)
ROUTE_DISCARDS[p]    [31:0]   a packet from input p discarded by routing
FLUSHED[p]           [31:0]   a packet for output p that is flushed at a fall, loses its tail or
                              only flit in the output unit at a fall, or is dropped under
                              OVERRIDE.lost (sections 4.3 to 4.5)
LINK_EVENTS[p]       [15:0]   a link reset of port p, a fall of ``local_bridge_ready`` for p = 6
LINK_EVENTS[p]       [31:16]  a generated tail on input p
===================  =======  ====================================================================

FLUSHED counts every event of a cycle in that cycle, so k events in one
cycle add k. FLUSHED[6] is the exception. It takes one event per cycle, so
the second of two packets cut at one fall of the local link is counted a
cycle later. Revision A took one event per cycle and held the rest back.

A counter moves at the second ``clk_core`` edge after its event. A read
returns the value in the ``clk_core`` cycle in which the request is seen
there, between the fourth and fifth ``clk_core`` edges after the setup phase
ends, or one ``clk_apb`` cycle later when the read follows another core
access back to back (section 5.1). Events in the last cycles before that may
or may not be in it.

5.5 Down-link table
-------------------

The table holds one 32-bit entry for each destination (y, z), at index
i = 16 * z + y. Bits [15:0] are the mask of the Y ring that the packet enters
at this router's x and the destination's z. Bits [31:16] are the mask of the X
ring at the destination's y and z. The entry lands in head bits [47:16]. The
table keeps its contents through a core reset, so it is undefined after power-up
until firmware has written all 256 entries. Reads and writes through APB work
whether or not CTRL.table_en is set, and firmware must fill the table before
setting it.

A packet reads the table once, when its head enters the injection FIFO.
Lookups take precedence over APB. An APB access to TABLE takes the first cycle
of the macro with no lookup, and while it waits the router holds back
``local_rx_credit`` pulses, so the bridge runs out of credits and a free cycle
comes within the local credit loop. The pulses that were held back are
returned afterwards.


6 Test Ports
============

The block is full scan with 16 chains, split by clock domain. Chains 0 to 14
are on ``clk_core`` and chain 15 on ``clk_apb``. In the shift mode both clocks
run at 10 ns, ``scan_en`` and ``scan_mode`` are high, and the reset
synchronisers are held released by ``scan_mode`` so that their asynchronous
clears never disturb a shift. Every clock gate is transparent while
``scan_en`` is high. In functional use ``scan_en`` and ``scan_mode`` must be
held low, and ``scan_out`` then carries no function. The chain lengths are set
by the flow.


7 Resets
========

7.1 Core reset alone
--------------------

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchroniser on ``clk_core``. A third, plain flop behind the synchroniser
drives the synchronous reset of every core register, so the reset reaches all
of them at one clock edge, both when it asserts and when it releases. From the
moment ``rst_core_n`` is asserted, without waiting for a clock edge, every
``valid``, ``credit`` and ``ready`` output of the network and local ports is
held low, so no port accepts or offers a transfer. At the second edge of
``clk_core`` after the assertion every core register takes its reset value.
Every flit in
the router is dropped, the credit counters are zeroed, the link states go to
WAKING and ``phy_<d>_sleep_req`` and ``phy_<d>_wake_req`` are low. The
down-link table keeps its contents, but CTRL.table_en is cleared, so heads get
empty masks until firmware sets it again. The counters, NODE, Z_MASK, IDLE_TIME,
WAKE_TIME and OVERRIDE return to their reset values, and the ``configured``
bit below is cleared.

The registers leave reset at the third ``clk_core`` edge after ``rst_core_n``
rises, and the output gates open at the second. Each link then raises
``phy_<d>_wake_req`` and enters ACTIVE once ``phy_<d>_active`` is high and
WAKE_TIME cycles have passed. The link-layer controller must hold
``phy_<d>_active`` low while either router is in reset.

The ports stay closed until firmware writes CTRL. The core holds one
register bit, ``configured``, which has no address. It is cleared
by the core reset and set at the ``clk_core`` edge E at which a CTRL write
takes effect, whatever the value written, and later writes leave it set.
While it is clear, no network input returns a credit, whatever its sample of
``phy_<d>_active``, and ``local_router_ready`` stays low. Once it is set, the
first ``link_<d>_rx_credit`` pulse of every VC whose sample of
``phy_<d>_active`` is high is on the pin after edge E+2, and
``local_router_ready`` rises at edge E+1. With the sample of
``local_bridge_ready`` high, the first ``local_rx_credit`` pulse is on the
pin after edge E+2 (section 3.2). Edge E comes before the write completes on
APB, because the acknowledge crosses back through a two-flop synchroniser on
``clk_apb``, so every port is open when firmware sees the write end.

Release 1.2 had no such bit and opened the ports at the end of the core
reset. Each network input returned its credits once its sample of
``phy_<d>_active`` was high, ``local_router_ready`` rose at the fourth edge
after ``rst_core_n`` rose, and with ``local_bridge_ready`` already high the
first ``local_rx_credit`` pulse was on the pin after the fifth edge.

The APB side keeps working through a core reset. From the second ``clk_core``
edge after ``rst_core_n`` asserts, STATUS.core_in_reset reads 1 (section 5.3)
and accesses to core registers complete at once with ``PSLVERR``. An access
that was already waiting for the core when the reset asserted ends with
``PSLVERR`` when the status is seen, and its write may or may not have been
done. If the core had answered it more than one ``clk_apb`` cycle before the
reset asserted, it ends normally instead, with the data read before the reset,
and an answer within that cycle may give either outcome. A configuration write
done before the reset is undone by it, and a CTRL write that ends with
``PSLVERR`` while STATUS.core_in_reset is set never reaches ``clk_core`` after
the reset. Either way ``configured`` is clear after the reset, and CTRL must
be written again once STATUS.core_in_reset reads 0.

The link-layer controllers take every link of the router down when it is
reset, so each neighbour sees a link reset on the facing port (section 4.3).

7.2 APB reset alone
-------------------

``rst_apb_n`` is asserted asynchronously and released through its own
synchroniser on ``clk_apb``, with a third flop behind it as on the core side.
From the moment it is asserted ``apb_pready`` and ``apb_pslverr`` are low, so
no transfer completes, and at the second ``clk_apb`` edge every APB register
takes its reset value. The handshake to the core returns to idle, and after
the release it waits for three clean samples of the acknowledge before it
raises a new request. A write that was in flight may or may not have been
done, and a read in flight is lost. The core does not see the APB reset, so
routing, the link states, the configuration registers and the counters carry
on unchanged. ``configured`` keeps its value as well, so an APB reset alone
neither opens nor closes a port. A CTRL write in flight after a core reset may
or may not have opened them, and firmware writes CTRL again.

7.3 First cycle after a reset
-----------------------------

The table below gives the outcome of an access in the first cycle after each
reset ends.

=================  =====================  ============================================================
Reset              Access                 Outcome
=================  =====================  ============================================================
core               flit on a network rx   cannot occur, because the far end has no credit yet. The
                                          first credit follows the CTRL write
core               flit on ``local_rx``   cannot occur until the local link is up and the first
                                          ``local_rx_credit`` pulse has come, after the CTRL write
core               APB core register      ``PSLVERR`` until STATUS.core_in_reset reads 0, which takes
                                          at most 4 cycles of ``clk_apb`` after the core registers
                                          leave reset
core               APB write to CTRL      as any core register. A write that ends with ``PSLVERR``
                                          leaves the ports closed, and the first one served opens them
core               APB ID or STATUS       served normally
APB                any APB access         held with ``apb_pready`` low until the APB registers leave
                                          reset at the third edge of ``clk_apb``, then served normally
=================  =====================  ============================================================


8 Concurrent Requests
=====================

Where two requests meet on one address or resource, the outcome is as in the
next table. An order marked free may go either way, and a test must accept
both.

===============================================  ==================================================================
Case                                             Outcome
===============================================  ==================================================================
TABLE lookup and APB TABLE access in one cycle   The lookup takes the macro. APB takes the next cycle without a
                                                 lookup, and a lookup before that cycle reads the old entry.
APB TABLE write and heads being injected         Each head keeps the entry that it read. Heads read the old or the
                                                 new entry by the macro cycle of their lookup.
APB write to a counter in a cycle that counts    The counter holds the written value plus the events of that cycle.
APB read of a counter that is counting           The value at the ``clk_core`` cycle of the request. The order
                                                 against events near that cycle is free.
several FLUSHED events in one cycle              All are counted in that cycle, except on FLUSHED[6], where the
                                                 second is counted in the next cycle (revision A: one per cycle,
                                                 the rest in later cycles).
several generated tails on one input in one      All are counted in LINK_EVENTS, one per cycle.
cycle
credit and flit on one VC in one cycle           The counter is unchanged.
freed slot during the initial credit pulses      Added to the pulses, and none is lost.
sleep decision and a head routed to the link     The head's request keeps the link out of ASLEEP. A request in the
                                                 cycle in which it falls asleep wakes it again at once, and no flit
                                                 is lost.
several route units requesting one wake          One wake. The heads proceed in allocator order once the link is
                                                 ACTIVE.
two heads for one output VC in one cycle         Round robin over the input VCs. From a core reset until the output
                                                 VC's first grant the first-ranked input VC wins (specification,
                                                 section 3.5).
two inputs for one output in one cycle           Round robin over the sources. From a core reset until the output's
                                                 first grant the first source in port order wins.
OVERRIDE.down set under traffic                  Allocated packets finish, and heads already routed to the link are
                                                 sent on it. Heads route around the link from 2 cycles later, and
                                                 the link is DOWN once the last routed head has its VC.
OVERRIDE.down cleared                            No flit is granted on the link from the second edge after the
                                                 clear takes effect. The link stays DOWN until the flits granted
                                                 before have left, then goes to WAKING (section 4.2) and comes
                                                 back as after a sleep.
OVERRIDE.awake set on a draining or asleep link  Taken as a request, so the link returns to ACTIVE or wakes.
OVERRIDE.down and OVERRIDE.awake both set        DOWN.
OVERRIDE.lost set under traffic                  Packets that have had a flit granted on the link finish, or are
                                                 flushed at a fall. Every other packet and head for the link is
                                                 dropped and counted in FLUSHED, and the link is DOWN at the
                                                 fourth edge (section 4.5).
OVERRIDE.lost written near a head's route        The head is routed around the link or discarded, or it is routed
decision to the link                             to the link and dropped at the front of its VC queue. No output
                                                 VC of the link is granted from edge W+2 on (section 4.5). The
                                                 order is free.
OVERRIDE.lost and OVERRIDE.down both set         OVERRIDE.lost governs. Clearing it alone leaves the link DOWN.
OVERRIDE.lost and OVERRIDE.awake both set        DOWN, with no wake request.
NODE, CTRL or Z_MASK written under traffic       Each head uses the value present at its route decision. The order
                                                 against heads routed near the write is free.
link reset and a worm in flight                  Outgoing worms are flushed and incoming worms closed by a
                                                 generated tail (section 4.3). A packet whose tail was granted
                                                 at the fall is counted in FLUSHED (revision A: not counted,
                                                 erratum of section 4.3).
sleep request while the far end still sends      The link stays up and carries the far end's flits and credits
                                                 until both ends request sleep.
far end wakes a sleeping link                    The near end goes from ASLEEP to ACTIVE and both ends return
                                                 their free slots.
far router reset while the link sleeps           The link comes up with a new credit epoch, so no stale credit
                                                 survives.
link reset and a head waiting for that link      The head waits through WAKING and is sent once credits have
                                                 returned.
core reset during an APB core access             ``PSLVERR``, with the write done or not. An access that the core
                                                 had answered more than one ``clk_apb`` cycle before the reset
                                                 asserted ends normally, with the data read before the reset, and
                                                 within that cycle the outcome is free. The ports stay closed until
                                                 CTRL is written after the reset.
neighbour traffic during bring-up after a core   No flit enters before the CTRL write, and every head is routed
reset                                            with the values written. In release 1.2 heads that arrived
                                                 before NODE was written were routed as if it were zero.
APB reset during an APB core access              The handshake returns to idle, with the write done or not.
===============================================  ==================================================================
