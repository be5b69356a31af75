=============================
Chilkat-RTR Design Review
=============================

The architecture plan of ``chilkat_rtr`` was reviewed against the
requirements before any design work. The reviewers had no part in the plan and
were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults that
they could show with a failing case. The plan was then fixed, and the
Chilkat-RTR Specification and the interface specification, Chilkat-RTR Ports
and Registers, were written from the fixed plan.

A finding is serious when the failing case loses or corrupts a flit, hangs a
port or misses a target, and minor when it would cost area, power or a late
repair but not function. Later work that changes the architecture is reviewed
in the same way and added here.


1 Findings
==========

The findings are listed below with the test or run that covers each. Runs of
the testbench are named by their ``+test=`` argument, and a run marked
planned has not been written yet. Findings 13 to 18 come from a second review
of the plan, made in the same way after the trial netlist, and each changed
the architecture. Finding 12a came from the first routed database. Findings
19 to 21 come from a review of the specification against the RTL after
release 1.2, made in the same way. Finding 19 is fixed by engineering change
1 in release 1.3. Findings 20 and 21 are errata of revision A (releases 1.2
and 1.3) and are fixed in revision B (release 2.0).

Findings 22 to 25 come from a review of the revision B plan against the
requirements, the specification and the RTL, made in the same way. Each is a
fault of a simpler form of the fixes for findings 20 and 21, and revision B
avoids all four. Their bench cases are described by what they do.

Findings 26 to 28 are faults of the revision B RTL found after its first
layout (run 23), each shown with its failing case, and finding 9 was
corrected at the same time. All four are mended in revision B before release
2.0, and each bench case named for them fails on the RTL of run 23.
Finding 29 is a fault of the same kind found after run 25. It is mended in
revision B as well, and its bench case fails on the RTL of run 25.

+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| No. | Failing case                                   | Severity | Fix                                      | Covered by                       |
+=====+================================================+==========+==========================================+==================================+
| 1   | Packet A (5 flits) waits on xn VC 0 for        | serious  | A flop side array of 128 entries per     | ``+test=queued_routes``, the     |
|     | credits and the single-flit packet B queues    |          | input unit holds head, tail, output      | case with a credit stall and     |
|     | behind it on the same VC. With one route       |          | port, dateline bit and discard mark,     | release checking both output     |
|     | register per VC, B's route overwrites A's, or  |          | written with the flit and read by the    | ports, then single-flit packets  |
|     | B must be read and routed again at the queue   |          | switch allocator. About 4,600 flops were | on one VC at one flit per cycle. |
|     | head at one flit in three cycles. The macros   |          | added to the estimate.                   |                                  |
|     | hold only the 128 data bits, so A's tail mark  |          |                                          |                                  |
|     | is lost.                                       |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 2   | xn streams 5-flit packets to xp VC {0,0}, and  | serious  | A packet inherits only when no other     | ``+test=inherit_fairness``, a    |
|     | each head inherits the VC at the previous      |          | input VC requested that output VC in the | 1,000-packet stream, in which    |
|     | tail's grant. A head from zp or yn turning     |          | same cycle. Otherwise the VC goes back   | the turning head is granted      |
|     | into X needs the same VC (dateline clear) and  |          | to the allocator with the previous       | within one packet time.          |
|     | waits for as long as the stream lasts.         |          | holder last.                             |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 3   | The kit's 256x32 model ORs each write into the | serious  | The project writes both macro models     | ``+test=table_down_up``, APB     |
|     | old word (0 over X stays X) and drives X while |          | with a plain write and a held read. The  | marks a link down and then up    |
|     | disabled, so heads carry X masks. Packets      |          | lookup data are registered.              | with a packet across it each     |
|     | injected before firmware has written all 256   |          | CTRL.table_en gates the lookups, which   | time. The four-state run         |
|     | entries steer around random links.             |          | return empty masks until it is set.      | (planned) injects right after    |
|     |                                                |          |                                          | reset with every ``link_*_tx_*`` |
|     |                                                |          |                                          | control known.                   |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 4   | Both sides register the 330 ps local port, so  | serious  | Lookup and route happen as the head      | ``+test=workload`` with a bridge |
|     | a credit needs about 5 cycles to come round.   |          | enters the FIFO and are stored beside    | model that registers credits,    |
|     | Depth 4 gives 0.8 flit per cycle, 6 x 136 +    |          | it. The specification derives a loop of  | reading ``FIGURE                 |
|     | 0.8 x 136 = 924.8 Gb/s in all. A table lookup  |          | 7 cycles for packets of any length,      | throughput_gbps``.               |
|     | and route at the FIFO head makes single-flit   |          | which sets the floor at 7. The depth is  | ``+test=queued_routes`` runs     |
|     | packets run at 6/8 at depth 6.                 |          | chosen between 7 and 12 from trial       | single-flit packets on the local |
|     |                                                |          | synthesis.                               | port at the chosen depth.        |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 5   | Router (2,0,5) leaves Z toward y = 13. The     | serious  | The output dateline bit is set when the  | Reference model check of the VC  |
|     | shorter Y direction is negative, and its first |          | hop crosses the wraparound link, or when | on every wraparound hop, with an |
|     | hop, 0 to 15, is the Y wraparound link.        |          | the packet arrived in the same dimension | acyclic channel graph for every  |
|     | Setting the bit on the crossing and clearing   |          | with the bit set.                        | ring path.                       |
|     | it on a change of dimension disagree, and if   |          |                                          | ``+test=dateline_ring_y``,       |
|     | clearing wins, dateline 0 spans the whole ring |          |                                          | saturated negative-direction     |
|     | and can deadlock.                              |          |                                          | traffic on one Y ring with a     |
|     |                                                |          |                                          | progress watchdog.               |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 6   | R is reset in mid-traffic. W still counts 12   | serious  | Credits are initialised by the receiver. | ``+test=core_reset_traffic``,    |
|     | credits for R's cleared buffer, and R restores |          | A fall of ``phy_<d>_active`` without a   | with neighbour models that keep  |
|     | its own counters to 32 while E still holds 27  |          | sleep request is a link reset of that    | their state, and                 |
|     | of its flits. E's VC overflows, W's VC never   |          | port. Its output counters go to zero,    | ``+test=link_reset_worm``. No VC |
|     | recovers, and the worm that E had half         |          | packets queued for it are flushed, and   | ever holds more than 32 flits,   |
|     | received never ends.                           |          | an open incoming worm is closed by a     | and every packet is delivered or |
|     |                                                |          | generated tail, each counted. The        | counted.                         |
|     |                                                |          | receiver returns its free slots once the |                                  |
|     |                                                |          | link is active.                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 7   | IDLE_TIME is 1,024 and WAKE_TIME 2,048. A worm | serious  | The idle timer counts only with no       | ``+test=sleep_under_worm``, a    |
|     | through U's xp stalls behind R's waking yp.    |          | output VC allocated. Any request returns | head and two body flits from xn  |
|     | U's xp goes idle, drains only for the fan-out  |          | a draining link to ACTIVE. A link sleeps | to xp with the rest held for the |
|     | delay and sleeps while the packet still holds  |          | only with no VC allocated, every counter | idle time plus 10 cycles, then   |
|     | its VC, and since only heads request wakes its |          | full, no head in RC, VA or SA routed to  | heads at RC in each cycle around |
|     | body never moves. A head routed in the cycle   |          | it and an empty leaving register, held   | the ACTIVE to DRAINING edge.     |
|     | that the timer expires meets the same fate.    |          | for two cycles. A request for an asleep  | Every tail leaves, and           |
|     |                                                |          | link wakes it.                           | ``sleep_req`` follows the tail.  |
|     |                                                |          |                                          | ``+test=sleep_wake_queued``      |
|     |                                                |          |                                          | wakes at 2,048 cycles under      |
|     |                                                |          |                                          | queued traffic.                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 8   | Firmware takes down the Y link (3,5,7) to      | serious  | OVERRIDE.down lets the allocated packets | ``+test=down_under_stream``, a   |
|     | (3,6,7) while a 20-flit packet crosses it. A   |          | finish and takes effect after the last   | link taken down under a stream   |
|     | packet injected while 16 table entries are     |          | tail. A head that meets a DOWN link      | with stale entries at the        |
|     | being rewritten meets the down link inside the |          | inside a ring is discarded and counted.  | source. Every packet is          |
|     | ring, where no U-turn exists.                  |          |                                          | delivered or counted.            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 9   | The core reset is held while firmware reads a  | serious  | The core reset status is synchronised    | ``+test=core_reset_traffic``,    |
|     | counter. The core side's synchronisers never   |          | into ``clk_apb`` and listed as a         | APB accesses during a core reset |
|     | acknowledge, so PREADY stays low and the bus   |          | crossing. While it is set no request is  | and in the first cycle after it  |
|     | hangs. A short reset hangs it too when         |          | raised and the access ends with PSLVERR. | ends.                            |
|     | ``clk_apb`` is 50 MHz or slower. At 25 ns,     |          | The core holds the status after its      | ``+test=core_reset_short_pulse`` |
|     | ``rst_core_n`` low for 1 to 12 ns just after a |          | release until the APB side's             | at a ``clk_apb`` of 25, 33.3 and |
|     | NODE read raises its request leaves the status |          | synchronised copy returns through a      | 41 ns, with pulses of 1 to 12 ns |
|     | set for 17 to 20 ``clk_core`` cycles, less     |          | two-flop synchroniser on ``clk_core``,   | just after the setup phase of a  |
|     | than one APB cycle. The synchroniser misses    |          | so every reset is seen at any APB clock  | core access, which must end with |
|     | it, the core waits for the request to fall,    |          | rate.                                    | PSLVERR within 12 cycles.        |
|     | and STATUS reads 0.                            |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 10  | The 128x64 Liberty gives 1.345 pJ per edge on  | serious  | The grid is sized for the Liberty power  | Sign-off's power and ir checks.  |
|     | each clock pin, about 5.7 mW per macro at      |          | plus the specified figure, with VDD and  | Run 9's first routed grid read   |
|     | 1.0625 GHz. Sign-off adds the specified 3.5 mW |          | VSS M7 straps over each macro column and | 14.9% on each rail and was       |
|     | and the data pins add about 0.5 mW, so twelve  |          | each Y pair.                             | rebuilt (row 12a). Run 12 passed |
|     | macros draw about 116 mW against the 42 mW     |          |                                          | the ir check at 2.02% on VSS and |
|     | first planned, and a column of four about 55   |          |                                          | 1.92% on VDD, with 117.5 of      |
|     | mA.                                            |          |                                          | 144.1 mW in the macros           |
|     |                                                |          |                                          | (estimate).                      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 11  | A clock offset of 50 ps of buffer delay at SS  | minor    | The offset is set at FF, about 45 ps     | FF hold on the macro inputs      |
|     | shrinks to about 26 ps at FF, while the macro  |          | there and about 85 ps at SS. The write   | after the tree, before repair:   |
|     | hold stays 50 ps plus 8 ps of uncertainty. The |          | and address paths are checked again at   | in run 9, 3 of 1,795 inputs      |
|     | kit's hold buffers are below x1 drive and      |          | SS.                                      | failed, the worst by 0.2 ps,     |
|     | banned, so each fix costs a BUFx2.             |          |                                          | with the macros 42 to 56 ps      |
|     |                                                |          |                                          | early at FF (run 8: 14 inputs,   |
|     |                                                |          |                                          | 4.5 ps).                         |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 12  | M5 and M7 run vertically and the macros block  | minor    | West and east pins are on M6, north and  | The CI floorplan check of pin    |
|     | M1 to M4, so along the 146 um of the west      |          | south pins on M5 and M7. Over the        | layers by side. Global routing   |
|     | macro column a pin can only be reached on M6.  |          | columns the pins are grouped between M6  | in runs 8 and 9 ended without    |
|     | The kit's stock layer for side pins is M4.     |          | straps (finding 12a).                    | overflow on any layer.           |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 12a | Row 12's fix kept M6 straps out of the whole   | serious  | M7 straps run the full height of the     | Sign-off's ir check on the       |
|     | pin band over the macro columns, so the middle |          | block, over the columns and Y pairs too, | routed block at 3% per rail. The |
|     | column macros had no M6 and no pin strap above |          | and every one is a pin. M6 straps cross  | rebuilt grid on run 9's routed   |
|     | them, and only the core grid's M7 straps were  |          | the columns every 10.8 um, and the west  | database read 2.17% on VDD and   |
|     | block pins. Run 9 read 14.9% static drop on    |          | and east pins are grouped between them.  | 2.04% on VSS. The CI floorplan   |
|     | each rail at those macros.                     |          | Every macro gets M5 straps down to its   | check of pin layers and bands.   |
|     |                                                |          | M4 pins (specification, section 7.4).    |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 13  | Router A's output idles and A raises its sleep | serious  | The PHY puts a link to sleep only while  | ``+test=two_sided_sleep``; the   |
|     | request while neighbour B is halfway through a |          | both ends request sleep. Each end        | Murphi link model with the one-  |
|     | packet to A. The PHY sleeps on A's request     |          | requests only when its own output is     | sided PHY as a counterexample.   |
|     | alone, B sees the fall without its own         |          | quiet with every credit back, so both    |                                  |
|     | request, takes it as a link reset and drops    |          | directions are empty when the link       |                                  |
|     | the packet. If only A's lanes slept, A's       |          | sleeps. The far end can wake the link,   |                                  |
|     | credits could not reach B and B would stall.   |          | and the near end then goes from ASLEEP   |                                  |
|     |                                                |          | to ACTIVE.                               |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 14  | LOCAL_FIFO_DEPTH is 6, the injection FIFO      | serious  | ``local_router_ready`` and               | ``+test=core_reset_bridge`` and  |
|     | holds 2 flits and the bridge 4 credits when    |          | ``local_bridge_ready`` give the local    | ``+test=bridge_reset``, each     |
|     | rst_core_n alone is asserted. The local port   |          | port a link of its own. Each fall of     | reset alone in mid-traffic with  |
|     | has no reset or active signal. The bridge may  |          | either ends a credit epoch: counters are | an injection in the first cycle  |
|     | spend its credits into the reset, or keep them |          | zeroed, the receiver returns its free    | the link is up.                  |
|     | and then receive 6 more for 6 slots. Ejection  |          | slots once both are high again, an open  |                                  |
|     | hangs because the router's counters restart at |          | injected packet gets a generated tail    |                                  |
|     | zero while the bridge returns nothing.         |          | and the rest of a started ejected packet |                                  |
|     |                                                |          | is dropped.                              |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 15  | An xn input VC holds a complete 20-flit packet | serious  | After every fall of ``phy_<d>_active``   | ``+test=reset_held_packet``,     |
|     | that waits for an output while the neighbour   |          | the receiver returns credits only for    | with the per-VC invariant that   |
|     | is reset. The receiver returns 32 credits for  |          | its free slots, and for the other slots  | credits at the far end, flits    |
|     | 12 free slots, so the 13th new flit overwrites |          | as their flits leave. This was already   | buffered and flits in flight     |
|     | unread data and the VC ends with 52 credits    |          | the rule for a link reset and is now the | never exceed 32.                 |
|     | for 32 slots.                                  |          | rule for every credit epoch.             |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 16  | The link sleeps with A's counters at 32. B is  | serious  | Credits restart at every fall of         | ``+test=far_reset_asleep``; the  |
|     | reset, but ``phy_<d>_active`` is already low,  |          | ``phy_<d>_active``, sleep included: the  | Murphi link model (rule of       |
|     | so A sees no fall. After the wake B returns 32 |          | sender zeroes its counters and the       | credit epochs).                  |
|     | credits and A's counters reach 64, while B     |          | receiver returns its free slots when the |                                  |
|     | waits for credits that A never returns.        |          | link is up again. A reset behind a       |                                  |
|     |                                                |          | sleeping link then needs no signal of    |                                  |
|     |                                                |          | its own.                                 |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 17  | Packet P2 waits behind P1 on a Z input with    | serious  | Heads are counted as routed to an output | ``+test=down_queued_head``; the  |
|     | its route to xp stored in the side array, and  |          | from their route decision until their VC | Murphi pipeline model of the     |
|     | firmware then takes xp down. xp has no VC      |          | grant. A link whose override is set      | override.                        |
|     | allocated and goes DOWN at once. P2 then       |          | keeps its normal states, and wakes for   |                                  |
|     | requests a link that never comes back and      |          | those heads if needed, until the count   |                                  |
|     | blocks its VC through the network.             |          | is zero, and only then goes DOWN. The    |                                  |
|     |                                                |          | discard at VC allocation for a DOWN link |                                  |
|     |                                                |          | is removed.                              |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 18  | An APB write raises its request at a           | serious  | Each reset synchroniser gains a third,   | The timing reports of the flow,  |
|     | ``clk_apb`` edge just as ``rst_apb_n`` falls.  |          | plain flop, whose output is the          | in which every synchronous reset |
|     | The asynchronously asserted synchroniser       |          | distributed reset. Assertion and release | path starts at the third flop    |
|     | output reaches the synchronous-reset flops at  |          | then both happen at a clock edge and the | and is timed;                    |
|     | different times, so the request flop loads 1   |          | distributed reset is timed as an         | ``+test=reset_offsets`` as a     |
|     | while some address and data bits load 0, and   |          | ordinary single-cycle path. Outputs that | regression run.                  |
|     | the core writes a wrong register. RTL          |          | must fall at once are gated by the       |                                  |
|     | simulation and timing both miss it.            |          | asynchronous stage.                      |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 19  | Router (3,5,7) is reset alone under traffic.   | serious  | Engineering change 1 (release 1.3). A    | ``+test=configure_gate``, a core |
|     | Its inputs return credits as soon as their     |          | ``configured`` bit, cleared by the core  | reset alone with every neighbour |
|     | samples of ``phy_<d>_active`` are high and     |          | reset and set by the CTRL write, holds   | sending transit traffic and the  |
|     | ``local_router_ready`` rises at the fourth     |          | the credit return of every network input | bridge ready. No flit is taken   |
|     | edge, while NODE reads 0 until firmware writes |          | and ``local_router_ready`` until it is   | and no credit returned before    |
|     | it some 60 to 90 cycles later. A transit head  |          | set (specification, section 11). Made in | the CTRL write, and every packet |
|     | on xn for (9,5,7) is discarded as arriving in  |          | the metal layers with spare cells. In    | takes its correct route after    |
|     | a later dimension, and a local packet for      |          | revision B the bit is part of the RTL,   | it. It fails on the RTL of       |
|     | (3,5,9) goes 14 hops on zn with the dateline   |          | as a scan flop (specification, sections  | release 1.2, whose ready output  |
|     | bit set at its first hop, against the dateline |          | 4.5 and 6.2).                            | rises at the fourth edge. Run    |
|     | rule.                                          |          |                                          | 21's sign-off of the change      |
|     |                                                |          |                                          | proves the ECO netlist equal to  |
|     |                                                |          |                                          | the resynthesised RTL and runs   |
|     |                                                |          |                                          | the testbench on it at gate      |
|     |                                                |          |                                          | level.                           |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 20  | A packet holds output VC xp {0,0} with nothing | serious  | None in release 1.3. The fix flushes     | On revision A,                   |
|     | sent, the far buffer full, and                 |          | every packet that holds an output VC of  | ``+test=lost_link``, with a link |
|     | ``phy_xp_active`` then stays low for good. The |          | the port, about 170 cells in 26 VC       | model that never comes back up.  |
|     | link sits in WAKING, heads routed to xp go on  |          | queues, too many for the spares. Stated  | The held packets stay and        |
|     | being granted its VCs, and OVERRIDE.down waits |          | as an erratum (specification, section    | LINK_STATE stays WAKING under    |
|     | for the allocated packet, which never leaves,  |          | 12.1). A core reset recovers, safely     | the override, and a core reset   |
|     | so LINK_STATE never reads DOWN and the heads   |          | once change 1 lets firmware set the      | with the override written before |
|     | behind it wait for ever.                       |          | override before the ports open. Fixed in | CTRL recovers the router. On     |
|     |                                                |          | revision B by OVERRIDE.lost, a standing  | revision B a bench case sets     |
|     |                                                |          | condition that takes the link DOWN at a  | OVERRIDE.lost at both ends in    |
|     |                                                |          | fixed edge and drops the packets that    | the same case, under load on     |
|     |                                                |          | wait for it (specification, sections 4.2 | each dimension. Every packet is  |
|     |                                                |          | and 4.3).                                | delivered, discarded or flushed, |
|     |                                                |          |                                          | LINK_STATE reads DOWN within the |
|     |                                                |          |                                          | bound without a core reset, and  |
|     |                                                |          |                                          | traffic on the other links goes  |
|     |                                                |          |                                          | on.                              |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 21  | ``phy_xp_active`` is first sampled low at edge | minor    | None in release 1.3. Counting a dropped  | On revision A,                   |
|     | S. The grant registered at S+1 still saw the   |          | tail in FLUSHED needs about 18 spare     | ``+test=fall_single_flits``,     |
|     | link usable, and at S+2 the output unit drops  |          | groups and is left for the next RTL      | single-flit packets across link  |
|     | that flit and the one granted at S. A dropped  |          | revision. Stated as an erratum with its  | falls. Sent equals delivered     |
|     | tail has already released its VC without a     |          | bound of two packets per output per fall | plus discarded plus flushed,     |
|     | flush, so a single-flit packet reaches no pin  |          | (specification, section 12.2). Fixed in  | short by no more than the        |
|     | and no counter. Checks that every packet is    |          | revision B, where such a packet is       | erratum allows. On revision B a  |
|     | delivered, discarded or flushed fail or need   |          | counted in FLUSHED (specification,       | bench case grants tails and      |
|     | an unnamed allowance.                          |          | section 4.3).                            | single-flit packets in each      |
|     |                                                |          |                                          | cycle around a fall, with no     |
|     |                                                |          |                                          | allowance.                       |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 22  | xp is lost, and packet P holds output VC xp    | serious  | OVERRIDE.lost is a standing condition.   | Bench: OVERRIDE.lost written in  |
|     | {0,0} with nothing sent. At edge W the write   |          | While it is set no output VC of the port | each cycle around a head's route |
|     | of OVERRIDE.lost reaches the core, and a flush |          | is granted and none is inherited, and    | decision to the link. The head   |
|     | made once at W takes P and every queued head   |          | every head that reaches the front of its | is routed around the link,       |
|     | routed to xp. A head H on the yn pins in the   |          | VC queue with that route is dropped to   | discarded or dropped, and no     |
|     | cycle before W is routed on the route unit's   |          | its tail and counted in FLUSHED. The     | output VC of the port is held    |
|     | registered copy of the link state, still       |          | bound counts from the later of the write | after the bound.                 |
|     | WAKING, and stored with port xp at W+1. VC     |          | and the sampled fall (specification,     |                                  |
|     | allocation does not look at the link state, so |          | section 4.2).                            |                                  |
|     | H is granted xp {0,1} at W+2 and waits for     |          |                                          |                                  |
|     | ever, as in finding 20.                        |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 23  | xp is ACTIVE with its PHY up, and a 5-flit     | serious  | OVERRIDE.lost drops only packets that    | Bench: OVERRIDE.lost set on an   |
|     | packet has its head and two body flits on the  |          | have had no flit granted on the port,    | ACTIVE link with a worm half     |
|     | pins when OVERRIDE.lost is set. Dropping the   |          | and heads routed to it. A packet under   | through. The far end receives    |
|     | rest leaves the far router's xn VC 0 worm      |          | way finishes as under OVERRIDE.down      | the whole packet and no VC stays |
|     | open, because a generated tail comes only with |          | while the PHY is up, and is flushed at a | held at either end. The bit is   |
|     | a fall. The far router's output VC stays held  |          | fall as at any link reset                | also set on an ASLEEP and on a   |
|     | for ever and the stall spreads.                |          | (specification, section 4.3).            | WAKING link.                     |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 24  | A head routed to xp waits for a VC, so the     | serious  | A head counts as routed until it is      | Bench: OVERRIDE.lost set with    |
|     | routed-head count of xp is 1. OVERRIDE.lost    |          | granted an output VC or dropped under    | heads waiting for the link, then |
|     | drops the head, but the count falls only at a  |          | OVERRIDE.lost, and the count falls at    | cleared, and the link brought    |
|     | VC grant. After the repair OVERRIDE.lost is    |          | the drop (specification, section 4.2).   | back. OVERRIDE.down set on the   |
|     | cleared, and later OVERRIDE.down is set for    |          |                                          | same link then reaches DOWN      |
|     | maintenance. The link waits for a zero count,  |          |                                          | within its bound.                |
|     | LINK_STATE never reads DOWN, and firmware's    |          |                                          |                                  |
|     | poll hangs until a core reset.                 |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 25  | FLUSHED takes one event per cycle through a    | serious  | FLUSHED adds every event of a cycle in   | Bench: OVERRIDE.lost set with    |
|     | 4-bit backlog, as in revision A, sized for the |          | that cycle, k events adding k, with no   | more than 15 packets waiting for |
|     | four packets that a fall can flush. A drop     |          | backlog (specification, section 4.3).    | the link. FLUSHED equals the     |
|     | under OVERRIDE.lost of xp takes the packets of |          |                                          | number of packets dropped.       |
|     | all 22 input VCs that reach xp within a few    |          |                                          |                                  |
|     | cycles, up to six heads, one per source input, |          |                                          |                                  |
|     | and four freed VCs in one cycle. The backlog   |          |                                          |                                  |
|     | passes 15 and wraps, and packets go uncounted  |          |                                          |                                  |
|     | against an allowance of zero.                  |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 26  | phy_xp_active is low for exactly two cycles,   | serious  | The traversal stage and the leaving      | ``+test=fall_two_cycles``, five  |
|     | the shortest legal fall, while a worm streams  |          | register load only while the link FSM's  | rounds of two-cycle falls on     |
|     | on xp. The output unit loads its leaving       |          | sample of phy_<d>_active is high. The    | every network output under       |
|     | register at S + 1 from the registered fall,    |          | flits granted at S - 1, S and S + 1 are  | packets of 1 to 8 flits, with    |
|     | which is not yet high, so the flit granted at  |          | dropped, and a dropped tail or single    | the link model's check that      |
|     | S - 1 reaches the pins at S + 1 with the PHY   |          | flit is counted in FLUSHED[d], up to     | every flit has a credit of the   |
|     | up again. The far end receives a flit of the   |          | three packets per output and fall        | current epoch.                   |
|     | old credit epoch without a credit: an open     |          | (specification, section 4.3).            |                                  |
|     | worm, or a flit on a VC with no free slot.     |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 27  | Single-flit packets from the local port go to  | serious  | The head behind the packet at the front  | ``+test=vc_turnover_rate``,      |
|     | the seven outputs in turn, so no head inherits |          | asks for its output VC from the second   | single-flit packets from the     |
|     | a VC. A VC queue asks for VC allocation only   |          | or third window slot while that packet   | local port and on one VC of zn,  |
|     | in IDLE, which it reaches when the tail's      |          | is in switch allocation. The queue holds | both classes alternating, and    |
|     | switch grant is registered, so each head's VC  |          | the next packet's VC and hands it over   | packets of 2 to 30 flits, each   |
|     | allocation follows the switch allocation of    |          | at the front tail's grant, and gives it  | head needing a new output VC, at |
|     | the packet ahead and a head leaves every third |          | back in the cycle after another input VC | 0.98 flit per cycle or more.     |
|     | cycle (0.334 flit per cycle). Packets of 2 to  |          | asks for it (specification, section      |                                  |
|     | 30 flits lose two cycles each, and a network   |          | 4.4).                                    |                                  |
|     | input on one VC runs at 0.334.                 |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 28  | Four long packets stream on yp, and firmware   | serious  | A released DOWN link grants nothing and  | ``+test=down_clear_waking``,     |
|     | sets OVERRIDE.down and clears it a few cycles  |          | stays in DOWN until its output unit      | OVERRIDE.down cleared 0 to 30    |
|     | later. The link leaves DOWN for WAKING at the  |          | holds no flit, and then enters WAKING    | cycles after it is set with four |
|     | edge at which both bits are clear, and the     |          | with the wake request (specification,    | packets under way, with the link |
|     | switch mask falls at the same edge, so up to   |          | section 4.2).                            | model's check that no flit is    |
|     | three flits granted before it leave in the     |          |                                          | sent while a link is ASLEEP or   |
|     | first cycles of WAKING.                        |          |                                          | WAKING.                          |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+
| 29  | zp VC 0 carries single-flit packets two in a   | serious  | A head behind a one-flit packet that     | ``+test=inherit_turnover_rate``, |
|     | row to each output in turn, so the second of   |          | inherits the front VC asks for its own   | pairs of single-flit packets on  |
|     | each pair inherits the first one's VC and the  |          | VC in the cycle in which the front tail  | every network input VC and both  |
|     | next head needs a new one. That head asks for  |          | is granted, as a head behind a packet    | local classes, and random        |
|     | its VC only once the inheriting packet is at   |          | that holds its next VC does, and takes   | outputs on two network input VCs |
|     | the front, so it loses a cycle: 0.666 to 0.668 |          | the VC over at the inheriting packet's   | and local class 0, each at 0.98  |
|     | flit per cycle on every network input VC and   |          | tail (specification, section 3.3).       | flit per cycle or more.          |
|     | local class, and 0.834 to 0.880 with random    |          |                                          |                                  |
|     | outputs.                                       |          |                                          |                                  |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------------+



2 Figures Used
==============

Findings 4 and 10 rest on figures that the specification derives. The local
credit loop and its floor are in section 4.4 of the specification, and the
macro power in section 9.7. The macro power rests on the typical-only Liberty
of the macros and is an estimate until the sign-off power run has measured it.
