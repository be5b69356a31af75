#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ckr_model.py  Reference model of routing, datelines, lost links and latency
# ----------------------------------------------------------------------------

import argparse
import itertools
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

RADIX          = 16
DIMENSIONS     = 3
WRAP_LINK      = RADIX - 1
CYCLE_PS       = 941
ROUTER_CYCLES  = 6
SOURCE_CYCLES  = 8
SINK_CYCLES    = 7

# One cycle per hop for the wire and the link-layer controllers is assumed,
# not designed. The latency command takes another value.
LINK_CYCLES    = 1

X, Y, Z        = 0, 1, 2
ROUTE_ORDER    = (Z, Y, X)
DIMENSION_NAME = "xyz"

XP, XN, YP, YN, ZP, ZN, LOCAL = range(7)
PORT_NAMES     = ("xp", "xn", "yp", "yn", "zp", "zn", "local")

ACTIVE, DRAINING, ASLEEP, WAKING, DOWN = range(5)
STATE_NAMES    = ("active", "draining", "asleep", "waking", "down")
ROUTABLE       = (ACTIVE, DRAINING)
SLEEPING       = (ASLEEP, WAKING)

ALL_ACTIVE     = (ACTIVE,) * 6

RELEASES       = ("1.2", "1.3", "2.0")
RELEASE        = "2.0"
REVISION       = {"1.2": "A", "1.3": "A", "2.0": "B"}
CHIP_ID        = {"A": 0x434B5201, "B": 0x434B5202}

# NODE after a core reset
RESET_NODE     = (0, 0, 0)

LINK_VCS         = 4

# OVERRIDE.lost, counted from the clk_core edge W at which the write takes
# effect
LOST_ROUTE_CYCLE = 2
LOST_DOWN_EDGE   = 4

# At a fall the output unit drops the flits granted at the edge before the
# first low sample, at that edge and at the next. Revision A drops the last
# two only, and sends the first.
FALL_STAGES      = {"A": 2, "B": 3}

# Revision A passes flush events through a backlog of this many bits
FLUSH_BACKLOG    = 4


@dataclass(frozen=True)
class Decision:
    port: int
    traffic_class: int
    dateline: int
    discard: bool
    wake: bool
    reason: str
    held: bool = False

    @property
    def vc(self):
        if self.held:
            return None
        if self.port == LOCAL:
            return self.traffic_class
        return (self.traffic_class << 1) | self.dateline


@dataclass
class Hop:
    node: tuple
    in_port: int
    decision: Decision


@dataclass
class Path:
    source: tuple
    destination: tuple
    hops: list = field(default_factory=list)
    discarded: bool = False
    held: bool = False
    circled: bool = False
    waits: bool = False
    reason: str = ""

    @property
    def link_hops(self):
        return [hop for hop in self.hops
                if hop.decision.port not in (LOCAL, None) and not hop.decision.discard]

    @property
    def outcome(self):
        if self.discarded:
            return "discarded"
        if self.held:
            return "held"
        if self.circled:
            return "circles"
        if self.waits:
            return "waits"
        if self.hops[-1].node != self.destination:
            return "delivered at {}".format(self.hops[-1].node)
        return "delivered"


# ----------------------------------------------------------------------------
# Ports and ring links
# ----------------------------------------------------------------------------

def port_of(dimension, positive):
    return 2 * dimension + (0 if positive else 1)


def dimension_of(port):
    return None if port == LOCAL else port // 2


def is_positive(port):
    return port % 2 == 0


def opposite(port):
    return port ^ 1


def crosses_wrap(position, positive):
    return position == WRAP_LINK if positive else position == 0


def links_used(start, end, positive):
    if positive:
        return [(start + step) % RADIX for step in range((end - start) % RADIX)]
    return [(start - 1 - step) % RADIX for step in range((start - end) % RADIX)]


def neighbour(node, port):
    dimension = dimension_of(port)
    step = 1 if is_positive(port) else -1
    moved = list(node)
    moved[dimension] = (node[dimension] + step) % RADIX
    return tuple(moved)


# ----------------------------------------------------------------------------
# Head flit fields
# ----------------------------------------------------------------------------

def pack_head(destination, y_mask=0, x_mask=0, payload=0, reserved=0):
    x, y, z = destination
    word = x | (y << 4) | (z << 8) | ((reserved & 0xF) << 12)
    word |= (y_mask & 0xFFFF) << 16
    word |= (x_mask & 0xFFFF) << 32
    word |= (payload & ((1 << 80) - 1)) << 48
    return word


def unpack_head(word):
    destination = (word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF)
    return destination, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF


def table_index(destination):
    return destination[Z] * RADIX + destination[Y]


# ----------------------------------------------------------------------------
# Route unit
# ----------------------------------------------------------------------------

def revision(release):
    if release not in RELEASES:
        raise ValueError("release {} unknown".format(release))
    return REVISION[release]


def chip_id(release=RELEASE):
    return CHIP_ID[revision(release)]


def route(node, destination, in_port=LOCAL, traffic_class=0, dateline=0,
          link_state=ALL_ACTIVE, policy=0, z_mask=0, y_mask=0, x_mask=0,
          configured=True, release=RELEASE, lost=0):
    revision(release)

    # Until firmware's first CTRL write after a core reset, releases 1.3 and 2.0
    # return no credit and keep the local link down, so no flit reaches the
    # router.
    # Release 1.2 routes with the reset values of NODE, Z_MASK and CTRL.
    if not configured:
        if release != "1.2":
            return Decision(None, traffic_class, 0, False, False, "CTRL not written", True)
        node, policy, z_mask = RESET_NODE, 0, 0
        if in_port == LOCAL:
            y_mask = x_mask = 0

    # Revision B shows a link with OVERRIDE.lost set to the route units as
    # DOWN. Revision A has no such field.
    if lost and revision(release) == "B":
        link_state = tuple(DOWN if (lost >> port) & 1 else state
                           for port, state in enumerate(link_state))

    dimension = next((d for d in ROUTE_ORDER if destination[d] != node[d]), None)
    if dimension is None:
        return Decision(LOCAL, traffic_class, 0, False, False, "eject")

    arrived = dimension_of(in_port)

    # inside a ring
    if arrived == dimension:
        out = opposite(in_port)
        if link_state[out] == DOWN:
            return Decision(out, traffic_class, 0, True, False, "down link inside ring")
        crossing = crosses_wrap(node[dimension], is_positive(out))
        return Decision(out, traffic_class, int(crossing or bool(dateline)), False,
                        link_state[out] in SLEEPING, "ring")

    # A head that arrives in a later dimension than the one it still needs has no
    # crosspoint in the crossbar, so it is discarded like a blocked head.
    if arrived is not None and ROUTE_ORDER.index(arrived) > ROUTE_ORDER.index(dimension):
        return Decision(in_port, traffic_class, 0, True, False, "dimension order")

    # ring entry
    mask = {Z: z_mask, Y: y_mask, X: x_mask}[dimension]
    position = node[dimension]
    target = destination[dimension]
    shorter = (target - position) % RADIX <= RADIX // 2

    def blocked(positive):
        if any((mask >> link) & 1 for link in links_used(position, target, positive)):
            return True
        return link_state[port_of(dimension, positive)] == DOWN

    def first_state(positive):
        return link_state[port_of(dimension, positive)]

    if blocked(shorter):
        if blocked(not shorter):
            return Decision(port_of(dimension, shorter), traffic_class, 0, True, False,
                            "both directions blocked")
        chosen, reason = not shorter, "long way, shorter blocked"
    elif first_state(shorter) in ROUTABLE:
        chosen, reason = shorter, "shorter"
    elif policy and not blocked(not shorter) and first_state(not shorter) in ROUTABLE:
        chosen, reason = not shorter, "long way, shorter asleep"
    else:
        chosen, reason = shorter, "shorter, wake"

    out = port_of(dimension, chosen)
    crossing = crosses_wrap(position, chosen)
    return Decision(out, traffic_class, int(crossing), False, link_state[out] in SLEEPING, reason)


# ----------------------------------------------------------------------------
# Whole torus
# ----------------------------------------------------------------------------

def link_name(text):
    dimension, coordinates = text.split(":")
    node = tuple(int(value) for value in coordinates.split(","))
    return DIMENSION_NAME.index(dimension.lower()), node


def ring_mask(dimension, fixed_node, links):
    mask = 0
    for link_dimension, lower in links:
        if link_dimension != dimension:
            continue
        if all(lower[d] == fixed_node[d] for d in range(DIMENSIONS) if d != dimension):
            mask |= 1 << lower[dimension]
    return mask


def table_entry(source, destination, links):
    y_ring = (source[X], 0, destination[Z])
    x_ring = (0, destination[Y], destination[Z])
    return ring_mask(Y, y_ring, links) | (ring_mask(X, x_ring, links) << 16)


def link_of(node, port):
    lower = node if is_positive(port) else neighbour(node, port)
    return dimension_of(port), lower


def link_states_at(node, down, waking=()):
    states = []
    for port in range(6):
        link = link_of(node, port)
        states.append(DOWN if link in down else WAKING if link in waking else ACTIVE)
    return tuple(states)


# A lost link has OVERRIDE.lost set at both ends and is not yet in the
# tables. Revision B routes round it as round a down link. Revision A has
# no lost bit, so the link stays in WAKING and a head routed to it waits.
def torus_path(source, destination, down=(), stale=(), traffic_class=0, policy=0,
               unconfigured=(), release=RELEASE, lost=()):
    table = set(down)
    down = table | set(stale)
    lost = set(lost)
    if revision(release) == "B":
        down |= lost
        waking = set()
    else:
        waking = lost
    unconfigured = {tuple(node) for node in unconfigured}
    entry = table_entry(source, destination, table)
    y_mask, x_mask = entry & 0xFFFF, entry >> 16
    z_mask = ring_mask(Z, source, table)
    if tuple(source) in unconfigured:
        y_mask = x_mask = 0

    # A head held by an unconfigured router waits on the link into it, or in
    # the bridge at the source. A walk that comes back to a port with the same
    # dateline bit circles for as long as the routers stay as they are.
    path = Path(tuple(source), tuple(destination))
    node, in_port, dateline = tuple(source), LOCAL, 0
    visited = set()
    while (node, in_port, dateline) not in visited:
        visited.add((node, in_port, dateline))
        decision = route(node, destination, in_port, traffic_class, dateline,
                         link_states_at(node, down, waking), policy,
                         z_mask if node == tuple(source) else 0, y_mask, x_mask,
                         node not in unconfigured, release)
        path.hops.append(Hop(node, in_port, decision))
        if decision.held:
            path.held, path.reason = True, decision.reason
            return path
        if decision.discard:
            path.discarded, path.reason = True, decision.reason
            return path
        if decision.port == LOCAL:
            return path
        if link_of(node, decision.port) in waking:
            path.waits, path.reason = True, "lost link"
            return path
        node, in_port, dateline = neighbour(node, decision.port), opposite(decision.port), decision.dateline
    path.circled, path.reason = True, "circles"
    return path


# ----------------------------------------------------------------------------
# One output port under OVERRIDE.lost
# ----------------------------------------------------------------------------

# Where a packet for the port stands at the edge W of the write: its head
# routed to the port and waiting for a VC, holding a VC with nothing granted,
# holding a VC with flits granted, or its head reaching route decision in
# cycle route_cycle after W.
QUEUED, ALLOCATED, STARTED, ROUTING = "queued", "allocated", "started", "routing"

# The PHY of the link from W on
PHY_UP, PHY_FALLS, PHY_RETRAINS = "up", "falls", "retrains"
PHY_CASES = (PHY_UP, PHY_FALLS, PHY_RETRAINS)

ACCOUNTED = ("delivered", "flushed", "discarded", "rerouted")


@dataclass(frozen=True)
class PortPacket:
    stage: str
    route_cycle: int = 0
    other_way: bool = False


@dataclass
class PortResult:
    outcomes: list
    delivered: int = 0
    flushed: int = 0
    route_discards: int = 0
    link_state: int = ACTIVE
    wake_req: bool = False
    held_vcs: int = 0

    @property
    def accounted(self):
        return all(outcome in ACCOUNTED for outcome in self.outcomes)


def lost_port(packets, phy=PHY_UP, release=RELEASE):
    if phy not in PHY_CASES:
        raise ValueError("PHY case {} unknown".format(phy))
    result = PortResult([])
    fallen = phy != PHY_UP

    for packet in packets:
        stale = packet.stage != ROUTING or packet.route_cycle < LOST_ROUTE_CYCLE
        if revision(release) == "A":
            # The write has no effect. A packet under way is flushed by a
            # fall, and the others wait for a link that may not come back.
            if packet.stage == STARTED and fallen:
                outcome = "flushed"
            elif phy == PHY_FALLS:
                outcome = "waits"
            else:
                outcome = "delivered"
        elif not stale:
            outcome = "rerouted" if packet.other_way else "discarded"
        elif packet.stage == STARTED:
            outcome = "flushed" if fallen else "delivered"
        else:
            outcome = "flushed"
        result.outcomes.append(outcome)

    result.delivered = result.outcomes.count("delivered")
    result.flushed = result.outcomes.count("flushed")
    result.route_discards = result.outcomes.count("discarded")

    # state at the bound
    if revision(release) == "B":
        result.link_state = DOWN
        result.held_vcs = 0 if fallen else sum(packet.stage == STARTED for packet in packets)
    elif phy == PHY_FALLS:
        result.link_state, result.wake_req = WAKING, True
        result.held_vcs = min(result.outcomes.count("waits"), LINK_VCS)
    return result


# Edge, counted from W, from which LINK_STATE reads DOWN, wake_req is low and
# only a packet under way holds a VC. fall is the edge at which the sample of
# phy_active first reads low, if it does.
def lost_bound(fall=None):
    return max(0, fall or 0) + LOST_DOWN_EDGE


# Flits granted to an output in the FALL_STAGES cycles at a fall never reach
# the pins. A packet whose tail is among them has released its VC, so no VC
# queue flushes it. Revision B counts it from the output unit, and revision A
# counts it nowhere. Any other packet among them is flushed by its VC queue.
def fall_drops(granted, release=RELEASE):
    stages = FALL_STAGES[revision(release)]
    if len(granted) > stages:
        raise ValueError("at most {} flits are dropped at a fall".format(stages))
    ending = {packet for packet, kind in granted if kind in ("tail", "single")}
    outcomes = {}
    for packet, _ in granted:
        if packet not in ending:
            outcomes[packet] = "flushed"
        else:
            outcomes[packet] = "flushed" if revision(release) == "B" else "uncounted"
    return outcomes


# FLUSHED for a run of events per cycle. Revision A passes them through a
# 4-bit backlog at one a cycle, which wraps past 15, and revision B adds every
# event of a cycle.
def flushed_counter(events, release=RELEASE):
    if revision(release) == "B":
        return sum(events)
    limit = 1 << FLUSH_BACKLOG
    backlog = count = 0
    for amount in events:
        taken = int(backlog != 0)
        count += taken
        backlog = (backlog + amount - taken) % limit
    return count + backlog


def hop_count(source, destination):
    total = 0
    for d in range(DIMENSIONS):
        offset = (destination[d] - source[d]) % RADIX
        total += min(offset, RADIX - offset)
    return total


# ----------------------------------------------------------------------------
# Hop statistics and latency
# ----------------------------------------------------------------------------

def ring_distance(source, destination, bidirectional=True):
    offset = (destination - source) % RADIX
    return min(offset, RADIX - offset) if bidirectional else offset


def hop_statistics(bidirectional=True):
    # Every ordered pair of the 4,096 nodes is counted. The three ring distances
    # are independent, so the pair histogram is the convolution of the
    # histograms over the 256 coordinate pairs of one ring.
    ring = {}
    for source, destination in itertools.product(range(RADIX), repeat=2):
        distance = ring_distance(source, destination, bidirectional)
        ring[distance] = ring.get(distance, 0) + 1
    histogram = {0: 1}
    for _ in range(DIMENSIONS):
        step = {}
        for hops, count in histogram.items():
            for distance, ring_count in ring.items():
                step[hops + distance] = step.get(hops + distance, 0) + count * ring_count
        histogram = step
    pairs = sum(histogram.values())
    total = sum(hops * count for hops, count in histogram.items())
    return {
        "pairs":          pairs,
        "average":        total / pairs,
        "average_remote": total / (pairs - RADIX ** DIMENSIONS),
        "worst":          max(histogram),
        "histogram":      dict(sorted(histogram.items())),
    }


def enumerated_hops_from(source=(0, 0, 0)):
    hops = []
    for destination in itertools.product(range(RADIX), repeat=DIMENSIONS):
        path = torus_path(source, destination)
        hops.append(len(path.link_hops))
    return hops


def reference_hops():
    return DIMENSIONS * (RADIX - 1) / 2


# Network to network in each transit router, local to network at the source
# and network to local at the destination. With no hop the two ends are one
# router, local to local, which the same sum gives (9 cycles).
def head_latency_cycles(hops, link_cycles=LINK_CYCLES):
    return ROUTER_CYCLES * (hops - 1) + SOURCE_CYCLES + SINK_CYCLES + link_cycles * hops


def packet_latency_cycles(hops, flits, link_cycles=LINK_CYCLES):
    return head_latency_cycles(hops, link_cycles) + flits - 1


def reference_latency_cycles(hops, flits, link_cycles=LINK_CYCLES):
    return hops * (ROUTER_CYCLES + link_cycles) + flits


def latency_table(flits, link_cycles=LINK_CYCLES):
    bidirectional = hop_statistics(True)
    rows = [
        ("reference formula n(k-1)/2", reference_hops()),
        ("unidirectional rings, enumerated", hop_statistics(False)["average"]),
        ("average, all ordered pairs", bidirectional["average"]),
        ("average, distinct pairs", bidirectional["average_remote"]),
        ("worst case", float(bidirectional["worst"])),
    ]
    table = []
    for name, hops in rows:
        packet = packet_latency_cycles(hops, flits, link_cycles)
        reference = reference_latency_cycles(hops, flits, link_cycles)
        table.append((name, hops, head_latency_cycles(hops, link_cycles), packet,
                      packet * CYCLE_PS / 1000, reference, reference * CYCLE_PS / 1000))
    return table


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def coordinates(text):
    values = tuple(int(value, 0) for value in text.split(","))
    if len(values) != DIMENSIONS or not all(0 <= value < RADIX for value in values):
        raise argparse.ArgumentTypeError("expected x,y,z in 0..15")
    return values


def port_argument(text):
    return PORT_NAMES.index(text.lower())


def link_states_argument(text):
    states = []
    for word in text.split(","):
        word = word.strip().lower()
        states.append(int(word) if word.isdigit() else
                      next(i for i, name in enumerate(STATE_NAMES) if name.startswith(word)))
    if len(states) != 6:
        raise argparse.ArgumentTypeError("expected six link states xp..zn")
    return tuple(states)


def describe(decision):
    if decision.held:
        return "held     ({})".format(decision.reason)
    if decision.discard:
        return "discard  ({})".format(decision.reason)
    return "port {:5s}  vc {} (class {}, dateline {})  wake {}  ({})".format(
        PORT_NAMES[decision.port], decision.vc, decision.traffic_class, decision.dateline,
        int(decision.wake), decision.reason)


def command_route(arguments):
    decision = route(arguments.node, arguments.dest, arguments.in_port, arguments.traffic_class,
                     arguments.dateline, arguments.links, arguments.policy,
                     arguments.z_mask, arguments.y_mask, arguments.x_mask,
                     not arguments.unconfigured, arguments.release, arguments.lost)
    print(describe(decision))


def command_path(arguments):
    down = [link_name(text) for text in arguments.down]
    stale = [link_name(text) for text in arguments.stale]
    lost = [link_name(text) for text in arguments.lost]
    path = torus_path(arguments.src, arguments.dst, down, stale, arguments.traffic_class,
                      arguments.policy, arguments.unconfigured, arguments.release, lost)
    for hop in path.hops:
        print("{:12s} in {:5s}  {}".format(str(hop.node), PORT_NAMES[hop.in_port],
                                           describe(hop.decision)))
    print("hops {}  {}".format(len(path.link_hops), path.outcome))


def command_lost(arguments):
    packets = ([PortPacket(QUEUED)] * arguments.queued +
               [PortPacket(ALLOCATED)] * arguments.allocated +
               [PortPacket(STARTED)] * arguments.started +
               [PortPacket(ROUTING, cycle, arguments.other_way) for cycle in arguments.routing])
    result = lost_port(packets, arguments.phy, arguments.release)
    for packet, outcome in zip(packets, result.outcomes):
        cycle = " cycle {}".format(packet.route_cycle) if packet.stage == ROUTING else ""
        print("{:10s}{:9s} {}".format(packet.stage, cycle, outcome))
    print("delivered {}  flushed {}  route discards {}  waiting {}".format(
        result.delivered, result.flushed, result.route_discards, result.outcomes.count("waits")))
    print("at the bound: state {}  wake_req {}  VCs held {}".format(
        STATE_NAMES[result.link_state], int(result.wake_req), result.held_vcs))


def command_latency(arguments):
    print("cycle {} ps, router {} cycles, link {} cycles, packet {} flits".format(
        CYCLE_PS, ROUTER_CYCLES, arguments.link_cycles, arguments.flits))
    print("{:34s} {:>8s} {:>8s} {:>9s} {:>9s} {:>10s} {:>10s}".format(
        "hop count", "hops", "head", "packet", "packet", "reference", "reference"))
    print("{:34s} {:>8s} {:>8s} {:>9s} {:>9s} {:>10s} {:>10s}".format(
        "", "", "cycles", "cycles", "ns", "cycles", "ns"))
    for name, hops, head, packet, packet_ns, reference, reference_ns in latency_table(
            arguments.flits, arguments.link_cycles):
        print("{:34s} {:8.4f} {:8.2f} {:9.2f} {:9.2f} {:10.2f} {:10.2f}".format(
            name, hops, head, packet, packet_ns, reference, reference_ns))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ckr_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    route_parser = commands.add_parser("route", help="one route unit decision")
    route_parser.add_argument("--node", type=coordinates, required=True)
    route_parser.add_argument("--dest", type=coordinates, required=True)
    route_parser.add_argument("--in-port", type=port_argument, default=LOCAL)
    route_parser.add_argument("--class", dest="traffic_class", type=int, default=0)
    route_parser.add_argument("--dateline", type=int, default=0)
    route_parser.add_argument("--links", type=link_states_argument, default=ALL_ACTIVE)
    route_parser.add_argument("--policy", type=int, default=0)
    route_parser.add_argument("--z-mask", type=lambda text: int(text, 0), default=0)
    route_parser.add_argument("--y-mask", type=lambda text: int(text, 0), default=0)
    route_parser.add_argument("--x-mask", type=lambda text: int(text, 0), default=0)
    route_parser.add_argument("--unconfigured", action="store_true",
                              help="CTRL not written since the core reset")
    route_parser.add_argument("--release", choices=RELEASES, default=RELEASE)
    route_parser.add_argument("--lost", type=lambda text: int(text, 0), default=0,
                              help="OVERRIDE.lost bits, bit p for link p")
    route_parser.set_defaults(handler=command_route)

    path_parser = commands.add_parser("path", help="path of one packet across the torus")
    path_parser.add_argument("--src", type=coordinates, required=True)
    path_parser.add_argument("--dst", type=coordinates, required=True)
    path_parser.add_argument("--down", action="append", default=[], help="link, e.g. y:3,5,7")
    path_parser.add_argument("--stale", action="append", default=[],
                             help="down link that the tables do not show yet")
    path_parser.add_argument("--class", dest="traffic_class", type=int, default=0)
    path_parser.add_argument("--policy", type=int, default=0)
    path_parser.add_argument("--unconfigured", type=coordinates, action="append", default=[],
                             help="router whose CTRL is not written since its core reset")
    path_parser.add_argument("--release", choices=RELEASES, default=RELEASE)
    path_parser.add_argument("--lost", action="append", default=[],
                             help="link with OVERRIDE.lost set at both ends, not yet in the tables")
    path_parser.set_defaults(handler=command_path)

    lost_parser = commands.add_parser("lost", help="packets of one output port under OVERRIDE.lost")
    lost_parser.add_argument("--queued", type=int, default=0, help="heads waiting for a VC")
    lost_parser.add_argument("--allocated", type=int, default=0, help="VCs held, nothing granted")
    lost_parser.add_argument("--started", type=int, default=0, help="VCs held, flits granted")
    lost_parser.add_argument("--routing", default=[],
                             type=lambda text: [int(value) for value in text.split(",")],
                             help="route decision cycles after the write, e.g. 0,1,2")
    lost_parser.add_argument("--other-way", action="store_true",
                             help="heads at ring entry with the other direction open")
    lost_parser.add_argument("--phy", choices=PHY_CASES, default=PHY_UP)
    lost_parser.add_argument("--release", choices=RELEASES, default=RELEASE)
    lost_parser.set_defaults(handler=command_lost)

    latency_parser = commands.add_parser("latency", help="zero-load torus latency")
    latency_parser.add_argument("--flits", type=int, default=5)
    latency_parser.add_argument("--link-cycles", type=int, default=LINK_CYCLES)
    latency_parser.set_defaults(handler=command_latency)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
