#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ckr_model.py  Reference model of routing, datelines and latency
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

RELEASES       = ("1.2", "1.3")
RELEASE        = "1.3"

# NODE after a core reset
RESET_NODE     = (0, 0, 0)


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

def route(node, destination, in_port=LOCAL, traffic_class=0, dateline=0,
          link_state=ALL_ACTIVE, policy=0, z_mask=0, y_mask=0, x_mask=0,
          configured=True, release=RELEASE):
    if release not in RELEASES:
        raise ValueError("release {} unknown".format(release))

    # Until firmware's first CTRL write after a core reset, release 1.3 returns
    # no credit and keeps the local link down, so no flit reaches the router.
    # Release 1.2 routes with the reset values of NODE, Z_MASK and CTRL.
    if not configured:
        if release != "1.2":
            return Decision(None, traffic_class, 0, False, False, "CTRL not written", True)
        node, policy, z_mask = RESET_NODE, 0, 0
        if in_port == LOCAL:
            y_mask = x_mask = 0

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


def link_states_at(node, down):
    states = []
    for port in range(6):
        dimension = dimension_of(port)
        lower = node if is_positive(port) else neighbour(node, port)
        states.append(DOWN if (dimension, lower) in down else ACTIVE)
    return tuple(states)


def torus_path(source, destination, down=(), stale=(), traffic_class=0, policy=0,
               unconfigured=(), release=RELEASE):
    table = set(down)
    down = table | set(stale)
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
                         link_states_at(node, down), policy,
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
        node, in_port, dateline = neighbour(node, decision.port), opposite(decision.port), decision.dateline
    path.circled, path.reason = True, "circles"
    return path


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


def head_latency_cycles(hops, link_cycles=LINK_CYCLES):
    return ROUTER_CYCLES * (hops + 1) + link_cycles * hops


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
                     not arguments.unconfigured, arguments.release)
    print(describe(decision))


def command_path(arguments):
    down = [link_name(text) for text in arguments.down]
    stale = [link_name(text) for text in arguments.stale]
    path = torus_path(arguments.src, arguments.dst, down, stale, arguments.traffic_class,
                      arguments.policy, arguments.unconfigured, arguments.release)
    for hop in path.hops:
        print("{:12s} in {:5s}  {}".format(str(hop.node), PORT_NAMES[hop.in_port],
                                           describe(hop.decision)))
    print("hops {}  {}".format(len(path.link_hops), path.outcome))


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
    path_parser.set_defaults(handler=command_path)

    latency_parser = commands.add_parser("latency", help="zero-load torus latency")
    latency_parser.add_argument("--flits", type=int, default=5)
    latency_parser.add_argument("--link-cycles", type=int, default=LINK_CYCLES)
    latency_parser.set_defaults(handler=command_latency)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
