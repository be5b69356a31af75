#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_ckr_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------

import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ckr_model as m


def ring_path(start, end, positive, dimension=m.Y):
    # Walk one ring through the torus path function. The long way is forced
    # by a table entry that marks the first link of the shorter direction down.
    source = [0, 0, 0]
    destination = [0, 0, 0]
    source[dimension], destination[dimension] = start, end
    shorter = (end - start) % m.RADIX <= m.RADIX // 2
    down = []
    if positive != shorter:
        lower = list(source)
        lower[dimension] = m.links_used(start, end, shorter)[0]
        down.append((dimension, tuple(lower)))
    return m.torus_path(tuple(source), tuple(destination), down)


def ring_channels(path, dimension=m.Y):
    channels = []
    for hop in path.link_hops:
        positive = m.is_positive(hop.decision.port)
        position = hop.node[dimension]
        link = position if positive else (position - 1) % m.RADIX
        channels.append((link, positive, hop.decision.dateline))
    return channels


def has_cycle(edges):
    graph = {}
    for source, target in edges:
        graph.setdefault(source, set()).add(target)
        graph.setdefault(target, set())
    colour = dict.fromkeys(graph, 0)

    def visit(node):
        colour[node] = 1
        for target in graph[node]:
            if colour[target] == 1 or (colour[target] == 0 and visit(target)):
                return True
        colour[node] = 2
        return False

    return any(colour[node] == 0 and visit(node) for node in list(graph))


def all_ring_paths(dimension=m.Y):
    for start, end in itertools.permutations(range(m.RADIX), 2):
        for positive in (True, False):
            yield start, end, positive, ring_path(start, end, positive, dimension)


# ----------------------------------------------------------------------------
# Route unit
# ----------------------------------------------------------------------------

class RouteUnit(unittest.TestCase):

    def test_eject_at_destination(self):
        decision = m.route((4, 5, 6), (4, 5, 6), m.XN, 1, 1)
        self.assertEqual((decision.port, decision.vc, decision.discard), (m.LOCAL, 1, False))

    def test_dimension_order(self):
        self.assertEqual(m.route((0, 0, 0), (3, 3, 3)).port, m.ZP)
        self.assertEqual(m.route((0, 0, 3), (3, 3, 3), m.ZN).port, m.YP)
        self.assertEqual(m.route((0, 3, 3), (3, 3, 3), m.YN).port, m.XP)

    def test_tie_at_eight_hops_goes_positive(self):
        for position in range(m.RADIX):
            decision = m.route((0, 0, position), (0, 0, (position + 8) % m.RADIX))
            self.assertEqual(decision.port, m.ZP)
        self.assertEqual(m.route((0, 0, 0), (0, 0, 9)).port, m.ZN)
        self.assertEqual(m.route((0, 0, 9), (0, 0, 0)).port, m.ZP)

    def test_tie_from_twelve_crosses_wrap_link(self):
        path = m.torus_path((0, 0, 12), (0, 0, 4))
        datelines = [hop.decision.dateline for hop in path.link_hops]
        self.assertEqual(len(datelines), 8)
        self.assertEqual(datelines, [0, 0, 0, 1, 1, 1, 1, 1])

    def test_long_way_when_shorter_masked(self):
        decision = m.route((0, 4, 0), (0, 8, 0), y_mask=1 << 6)
        self.assertEqual((decision.port, decision.reason), (m.YN, "long way, shorter blocked"))

    def test_long_way_when_first_link_down(self):
        links = list(m.ALL_ACTIVE)
        links[m.XP] = m.DOWN
        decision = m.route((3, 0, 0), (5, 0, 0), link_state=tuple(links))
        self.assertEqual(decision.port, m.XN)

    def test_asleep_first_link_with_policy(self):
        links = list(m.ALL_ACTIVE)
        links[m.ZP] = m.ASLEEP
        hold = m.route((0, 0, 0), (0, 0, 3), link_state=tuple(links), policy=0)
        around = m.route((0, 0, 0), (0, 0, 3), link_state=tuple(links), policy=1)
        self.assertEqual((hold.port, hold.wake), (m.ZP, True))
        self.assertEqual((around.port, around.wake), (m.ZN, False))
        self.assertEqual(around.dateline, 1)

    def test_policy_needs_clear_and_active_long_way(self):
        links = list(m.ALL_ACTIVE)
        links[m.ZP] = m.WAKING
        links[m.ZN] = m.ASLEEP
        decision = m.route((0, 0, 0), (0, 0, 3), link_state=tuple(links), policy=1)
        self.assertEqual((decision.port, decision.wake), (m.ZP, True))
        links[m.ZN] = m.ACTIVE
        masked = m.route((0, 0, 0), (0, 0, 3), link_state=tuple(links), policy=1, z_mask=1 << 9)
        self.assertEqual((masked.port, masked.wake), (m.ZP, True))

    def test_both_directions_blocked_is_discarded(self):
        decision = m.route((0, 2, 0), (0, 6, 0), y_mask=(1 << 3) | (1 << 10))
        self.assertTrue(decision.discard)
        links = list(m.ALL_ACTIVE)
        links[m.YN] = m.DOWN
        decision = m.route((0, 2, 0), (0, 6, 0), link_state=tuple(links), y_mask=1 << 4)
        self.assertTrue(decision.discard)

    def test_down_link_inside_ring_is_discarded(self):
        links = list(m.ALL_ACTIVE)
        links[m.XP] = m.DOWN
        decision = m.route((5, 1, 1), (9, 1, 1), m.XN, link_state=tuple(links))
        self.assertEqual((decision.discard, decision.reason), (True, "down link inside ring"))

    def test_sleeping_link_inside_ring_is_woken(self):
        links = list(m.ALL_ACTIVE)
        links[m.XP] = m.ASLEEP
        decision = m.route((5, 1, 1), (9, 1, 1), m.XN, link_state=tuple(links), policy=1)
        self.assertEqual((decision.port, decision.wake, decision.discard), (m.XP, True, False))

    def test_wrong_dimension_arrival_is_discarded(self):
        self.assertTrue(m.route((1, 1, 1), (1, 1, 5), m.XN).discard)
        self.assertTrue(m.route((1, 1, 1), (1, 4, 5), m.YP).discard)

    def test_masks_of_other_rings_are_ignored(self):
        decision = m.route((0, 0, 0), (0, 0, 3), z_mask=0, y_mask=0xFFFF, x_mask=0xFFFF)
        self.assertEqual(decision.port, m.ZP)


# ----------------------------------------------------------------------------
# Down links
# ----------------------------------------------------------------------------

class DownLinks(unittest.TestCase):

    ROUTE_DISCARDS = {"both directions blocked", "down link inside ring", "dimension order"}

    def random_decisions(self, count, seed):
        generator = random.Random(seed)
        states = (m.ACTIVE, m.DRAINING, m.ASLEEP, m.WAKING, m.DOWN)
        for _ in range(count):
            node = tuple(generator.randrange(m.RADIX) for _ in range(3))
            destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
            links = tuple(generator.choice(states) for _ in range(6))
            in_port = generator.randrange(7)
            policy = generator.randrange(2)
            masks = [generator.choice((0, 1 << generator.randrange(m.RADIX))) for _ in range(3)]
            decision = m.route(node, destination, in_port, generator.randrange(2),
                               generator.randrange(2), links, policy, *masks)
            yield links, decision

    def test_no_head_routed_into_a_down_link(self):
        for links, decision in self.random_decisions(20000, 11):
            if not decision.discard and decision.port != m.LOCAL:
                self.assertNotEqual(links[decision.port], m.DOWN, decision)

    def test_discards_only_at_route_decision(self):
        reasons = set()
        for _, decision in self.random_decisions(20000, 12):
            if decision.discard:
                reasons.add(decision.reason)
                self.assertFalse(decision.wake)
        self.assertEqual(reasons, self.ROUTE_DISCARDS)

    def test_long_way_round_down_link_wakes_asleep_link(self):
        links = list(m.ALL_ACTIVE)
        links[m.YP] = m.DOWN
        links[m.YN] = m.ASLEEP
        decision = m.route((0, 2, 0), (0, 6, 0), link_state=tuple(links), policy=0)
        self.assertEqual((decision.port, decision.wake, decision.discard), (m.YN, True, False))


# ----------------------------------------------------------------------------
# Dateline
# ----------------------------------------------------------------------------

class Dateline(unittest.TestCase):

    def test_turn_onto_wrap_link(self):
        for arriving in (0, 1):
            for port in (m.ZP, m.ZN):
                decision = m.route((2, 0, 5), (2, 13, 5), port, 0, arriving)
                self.assertEqual((decision.port, decision.dateline, decision.vc), (m.YN, 1, 1))

    def test_turn_clears_arriving_bit(self):
        decision = m.route((2, 4, 5), (2, 6, 5), m.ZN, 1, 1)
        self.assertEqual((decision.port, decision.dateline, decision.vc), (m.YP, 0, 2))

    def test_injection_onto_wrap_link(self):
        self.assertEqual(m.route((15, 0, 0), (2, 0, 0)).dateline, 1)
        self.assertEqual(m.route((0, 0, 0), (14, 0, 0)).dateline, 1)
        self.assertEqual(m.route((1, 0, 0), (14, 0, 0)).dateline, 0)

    def test_bit_kept_inside_ring(self):
        self.assertEqual(m.route((1, 0, 0), (4, 0, 0), m.XN, 0, 1).dateline, 1)
        self.assertEqual(m.route((1, 0, 0), (4, 0, 0), m.XN, 0, 0).dateline, 0)

    def test_review_case_through_torus(self):
        path = m.torus_path((2, 0, 9), (2, 13, 5), traffic_class=1)
        turn = next(hop for hop in path.hops if hop.node == (2, 0, 5))
        self.assertEqual((turn.decision.port, turn.decision.vc), (m.YN, 3))

    def test_ring_paths_cross_wrap_link_at_most_once(self):
        for dimension, (start, end, positive, path) in (
                (d, walk) for d in (m.X, m.Y, m.Z) for walk in all_ring_paths(d)):
            self.assertFalse(path.discarded)
            channels = ring_channels(path, dimension)
            self.assertEqual(all(link_positive == positive for _, link_positive, _ in channels), True)
            wraps = [index for index, (link, _, _) in enumerate(channels) if link == m.WRAP_LINK]
            self.assertLessEqual(len(wraps), 1, (start, end, positive))
            expected = [int(bool(wraps) and index >= wraps[0]) for index in range(len(channels))]
            self.assertEqual([dateline for _, _, dateline in channels], expected)

    def test_ring_dependency_graph_is_acyclic(self):
        for dimension in (m.X, m.Y, m.Z):
            edges = set()
            for _, _, _, path in all_ring_paths(dimension):
                channels = ring_channels(path, dimension)
                edges.update(zip(channels, channels[1:]))
            self.assertFalse(has_cycle(edges), m.DIMENSION_NAME[dimension])

    def test_dependency_check_finds_cycle_without_dateline(self):
        edges = set()
        for _, _, _, path in all_ring_paths():
            channels = [(link, positive, 0) for link, positive, _ in ring_channels(path)]
            edges.update(zip(channels, channels[1:]))
        self.assertTrue(has_cycle(edges))

    def test_wrap_hops_carry_dateline_across_torus(self):
        generator = random.Random(7)
        for _ in range(3000):
            source = tuple(generator.randrange(m.RADIX) for _ in range(3))
            destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
            down = [(generator.randrange(3), tuple(generator.randrange(m.RADIX) for _ in range(3)))
                    for _ in range(generator.randrange(3))]
            path = m.torus_path(source, destination, down, traffic_class=generator.randrange(2))
            previous = None
            crossed = False
            for hop in path.link_hops:
                dimension = m.dimension_of(hop.decision.port)
                if previous is not None:
                    self.assertGreaterEqual(m.ROUTE_ORDER.index(dimension),
                                            m.ROUTE_ORDER.index(previous))
                if dimension != previous:
                    crossed = False
                crossed |= m.crosses_wrap(hop.node[dimension], m.is_positive(hop.decision.port))
                self.assertEqual(hop.decision.dateline, int(crossed))
                previous = dimension


# ----------------------------------------------------------------------------
# Torus paths
# ----------------------------------------------------------------------------

class TorusPath(unittest.TestCase):

    def test_minimal_hops_without_faults(self):
        generator = random.Random(3)
        for _ in range(2000):
            source = tuple(generator.randrange(m.RADIX) for _ in range(3))
            destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
            path = m.torus_path(source, destination)
            self.assertFalse(path.discarded)
            self.assertEqual(len(path.link_hops), m.hop_count(source, destination))
            self.assertEqual(path.hops[-1].node, destination)

    def test_down_link_in_table_goes_long_way(self):
        path = m.torus_path((3, 4, 7), (3, 8, 7), [(m.Y, (3, 5, 7))])
        self.assertFalse(path.discarded)
        self.assertEqual(len(path.link_hops), 12)
        self.assertTrue(all(hop.decision.port == m.YN for hop in path.link_hops))

    def test_stale_table_discards_inside_ring(self):
        path = m.torus_path((3, 4, 7), (3, 8, 7), stale=[(m.Y, (3, 5, 7))])
        self.assertTrue(path.discarded)
        self.assertEqual(path.hops[-1].node, (3, 5, 7))
        self.assertEqual(path.reason, "down link inside ring")

    def test_down_link_in_both_directions_discards_at_entry(self):
        down = [(m.X, (4, 2, 2)), (m.X, (1, 2, 2))]
        path = m.torus_path((2, 0, 0), (6, 2, 2), down)
        self.assertTrue(path.discarded)
        self.assertEqual(path.hops[-1].node, (2, 2, 2))

    def test_table_entry_layout(self):
        down = [(m.Y, (3, 5, 7)), (m.X, (9, 8, 7))]
        entry = m.table_entry((3, 0, 0), (0, 8, 7), down)
        self.assertEqual(entry, (1 << 5) | (1 << (16 + 9)))
        self.assertEqual(m.table_index((0, 8, 7)), 7 * 16 + 8)

    def test_head_fields(self):
        word = m.pack_head((1, 2, 3), 0xA5A5, 0x0F0F, payload=0x1234, reserved=0x9)
        self.assertEqual(word & 0xFFFF, 0x9321)
        self.assertEqual(m.unpack_head(word), ((1, 2, 3), 0xA5A5, 0x0F0F))
        self.assertEqual(word >> 48, 0x1234)


# ----------------------------------------------------------------------------
# Router not yet configured after a core reset
# ----------------------------------------------------------------------------

class CoreReset(unittest.TestCase):

    NODE = (3, 5, 7)

    def test_release_1_2_discards_transit_head(self):
        decision = m.route(self.NODE, (9, 5, 7), m.XN, configured=False, release="1.2")
        self.assertEqual((decision.discard, decision.reason), (True, "dimension order"))
        decision = m.route(self.NODE, (9, 5, 7), m.XN)
        self.assertEqual((decision.port, decision.discard), (m.XP, False))

    def test_release_1_2_sends_local_packet_long_way(self):
        path = m.torus_path(self.NODE, (3, 5, 9), unconfigured=[self.NODE], release="1.2")
        self.assertEqual(path.outcome, "delivered")
        self.assertEqual(len(path.link_hops), 14)
        self.assertTrue(all(hop.decision.port == m.ZN for hop in path.link_hops))
        self.assertEqual(path.link_hops[0].decision.dateline, 1)

        # z = 7 is not on the wrap link
        self.assertFalse(m.crosses_wrap(self.NODE[m.Z], False))

        path = m.torus_path(self.NODE, (3, 5, 9))
        self.assertEqual([hop.decision.vc for hop in path.link_hops], [0, 0])
        self.assertTrue(all(hop.decision.port == m.ZP for hop in path.link_hops))

    def test_release_1_2_ignores_table_and_masks(self):
        decision = m.route(self.NODE, (3, 5, 9), z_mask=0xFFFF, y_mask=0xFFFF, policy=1,
                           configured=False, release="1.2")
        self.assertEqual((decision.port, decision.discard), (m.ZN, False))

    def test_release_1_2_head_for_unconfigured_router_circles(self):
        path = m.torus_path((3, 5, 4), self.NODE, unconfigured=[self.NODE], release="1.2")
        self.assertEqual(path.outcome, "circles")

    def test_release_1_2_ejects_heads_for_reset_node(self):
        path = m.torus_path(self.NODE, (0, 0, 0), unconfigured=[self.NODE], release="1.2")
        self.assertEqual(path.outcome, "delivered at (3, 5, 7)")

    def test_release_1_3_accepts_no_flit(self):
        for release, in_port in itertools.product(("1.3", "2.0"), range(7)):
            decision = m.route(self.NODE, (9, 5, 7), in_port, configured=False, release=release)
            self.assertEqual((decision.held, decision.discard, decision.vc), (True, False, None))
        path = m.torus_path(self.NODE, (3, 5, 9), unconfigured=[self.NODE])
        self.assertEqual((path.outcome, len(path.link_hops)), ("held", 0))
        path = m.torus_path((1, 5, 7), (9, 5, 7), unconfigured=[self.NODE])
        self.assertEqual((path.outcome, path.hops[-1].node, path.hops[-1].in_port),
                         ("held", self.NODE, m.XN))

    def test_release_1_3_paths_stop_short_of_unconfigured_routers(self):
        generator = random.Random(5)
        held = 0
        for _ in range(2000):
            source = tuple(generator.randrange(m.RADIX) for _ in range(3))
            destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
            configured = m.torus_path(source, destination)
            unconfigured = [tuple(generator.randrange(m.RADIX) for _ in range(3))]
            if generator.randrange(2):
                unconfigured.append(generator.choice(configured.hops).node)
            path = m.torus_path(source, destination, unconfigured=unconfigured)
            held += path.held
            if path.held:
                self.assertIn(path.hops[-1].node, unconfigured)
                self.assertEqual([hop.node for hop in path.hops],
                                 [hop.node for hop in configured.hops[:len(path.hops)]])
                self.assertEqual(path.hops[:-1], configured.hops[:len(path.hops) - 1])
            else:
                self.assertEqual(path, configured)
                self.assertTrue(all(hop.node not in unconfigured for hop in path.hops))
        self.assertGreater(held, 900)

    def test_release_only_matters_before_ctrl(self):
        generator = random.Random(6)
        for _ in range(500):
            source = tuple(generator.randrange(m.RADIX) for _ in range(3))
            destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
            paths = [m.torus_path(source, destination, release=release) for release in m.RELEASES]
            self.assertTrue(all(path == paths[0] for path in paths))

    def test_unknown_release(self):
        with self.assertRaises(ValueError):
            m.route(self.NODE, (9, 5, 7), release="1.1")
        with self.assertRaises(ValueError):
            m.lost_port([], release="2.1")


# ----------------------------------------------------------------------------
# Lost links
# ----------------------------------------------------------------------------

def random_lost_decisions(count, seed, release):
    generator = random.Random(seed)
    states = (m.ACTIVE, m.DRAINING, m.ASLEEP, m.WAKING, m.DOWN)
    for _ in range(count):
        node = tuple(generator.randrange(m.RADIX) for _ in range(3))
        destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
        links = tuple(generator.choice(states) for _ in range(6))
        lost = generator.randrange(64)
        arguments = (node, destination, generator.randrange(7), generator.randrange(2),
                     generator.randrange(2), links, generator.randrange(2),
                     *[generator.choice((0, 1 << generator.randrange(m.RADIX))) for _ in range(3)])
        yield arguments, lost, m.route(*arguments, release=release, lost=lost)


class LostRouting(unittest.TestCase):

    def test_chip_id(self):
        self.assertEqual(m.chip_id("1.2"), 0x434B5201)
        self.assertEqual(m.chip_id("1.3"), 0x434B5201)
        self.assertEqual(m.chip_id(), 0x434B5202)

    def test_ring_entry_takes_the_other_way(self):
        decision = m.route((3, 0, 0), (5, 0, 0), lost=1 << m.XP)
        self.assertEqual((decision.port, decision.discard), (m.XN, False))
        decision = m.route((3, 0, 0), (5, 0, 0), lost=(1 << m.XP) | (1 << m.XN))
        self.assertEqual((decision.discard, decision.reason), (True, "both directions blocked"))

    def test_inside_ring_is_discarded(self):
        decision = m.route((5, 1, 1), (9, 1, 1), m.XN, lost=1 << m.XP)
        self.assertEqual((decision.discard, decision.reason), (True, "down link inside ring"))

    def test_revision_a_has_no_lost_bit(self):
        for release in ("1.2", "1.3"):
            decision = m.route((5, 1, 1), (9, 1, 1), m.XN, release=release, lost=1 << m.XP)
            self.assertEqual((decision.port, decision.discard), (m.XP, False))

    def test_lost_is_down_to_the_route_unit(self):
        for arguments, lost, decision in random_lost_decisions(20000, 21, "2.0"):
            links = tuple(m.DOWN if (lost >> port) & 1 else state
                          for port, state in enumerate(arguments[5]))
            self.assertEqual(decision, m.route(*arguments[:5], links, *arguments[6:]))
            if not decision.discard and decision.port != m.LOCAL:
                self.assertFalse((lost >> decision.port) & 1, decision)

    def test_revision_a_ignores_lost(self):
        for arguments, _, decision in random_lost_decisions(5000, 22, "1.3"):
            self.assertEqual(decision, m.route(*arguments, release="1.3"))

    def test_path_into_lost_link(self):
        link = (m.Y, (3, 5, 7))
        path = m.torus_path((3, 4, 7), (3, 8, 7), lost=[link])
        self.assertEqual((path.outcome, path.reason, path.hops[-1].node),
                         ("discarded", "down link inside ring", (3, 5, 7)))
        path = m.torus_path((3, 4, 7), (3, 8, 7), lost=[link], release="1.3")
        self.assertEqual((path.outcome, path.hops[-1].node), ("waits", (3, 5, 7)))

    def test_lost_first_link_goes_long_way(self):
        link = (m.Y, (3, 4, 7))
        path = m.torus_path((3, 4, 7), (3, 8, 7), lost=[link])
        self.assertEqual((path.outcome, len(path.link_hops)), ("delivered", 12))
        path = m.torus_path((3, 4, 7), (3, 8, 7), lost=[link], release="1.3")
        self.assertEqual(path.outcome, "waits")
        path = m.torus_path((3, 4, 7), (3, 8, 7), lost=[link], policy=1, release="1.3")
        self.assertEqual((path.outcome, len(path.link_hops)), ("delivered", 12))

    def test_tables_rewritten_after_lost(self):
        generator = random.Random(23)
        for _ in range(1000):
            source = tuple(generator.randrange(m.RADIX) for _ in range(3))
            destination = tuple(generator.randrange(m.RADIX) for _ in range(3))
            link = (generator.randrange(3), tuple(generator.randrange(m.RADIX) for _ in range(3)))
            self.assertEqual(m.torus_path(source, destination, [link], lost=[link]),
                             m.torus_path(source, destination, [link]))


class LostPort(unittest.TestCase):

    STAGES = [m.PortPacket(m.QUEUED), m.PortPacket(m.ALLOCATED), m.PortPacket(m.STARTED),
              m.PortPacket(m.ROUTING, 1), m.PortPacket(m.ROUTING, 2),
              m.PortPacket(m.ROUTING, 3, True)]

    def test_revision_b_with_phy_up(self):
        result = m.lost_port(self.STAGES, m.PHY_UP)
        self.assertEqual(result.outcomes, ["flushed", "flushed", "delivered", "flushed",
                                           "discarded", "rerouted"])
        self.assertEqual((result.delivered, result.flushed, result.route_discards), (1, 3, 1))
        self.assertEqual((result.link_state, result.wake_req, result.held_vcs), (m.DOWN, False, 1))

    def test_revision_b_at_a_fall(self):
        for phy in (m.PHY_FALLS, m.PHY_RETRAINS):
            result = m.lost_port(self.STAGES, phy)
            self.assertEqual(result.outcomes[:4], ["flushed"] * 4)
            self.assertEqual((result.link_state, result.wake_req, result.held_vcs),
                             (m.DOWN, False, 0))

    def test_revision_a_erratum(self):
        packets = [m.PortPacket(m.ALLOCATED)] * 3 + [m.PortPacket(m.QUEUED)] * 3
        result = m.lost_port(packets + [m.PortPacket(m.STARTED)], m.PHY_FALLS, "1.3")
        self.assertEqual(result.outcomes, ["waits"] * 6 + ["flushed"])
        self.assertFalse(result.accounted)
        self.assertEqual((result.link_state, result.wake_req, result.held_vcs),
                         (m.WAKING, True, m.LINK_VCS))
        self.assertEqual(m.lost_port(packets, m.PHY_UP, "1.3").outcomes, ["delivered"] * 6)
        self.assertEqual(m.lost_port(packets, m.PHY_RETRAINS, "1.3").outcomes, ["delivered"] * 6)

    def test_every_packet_accounted_in_revision_b(self):
        generator = random.Random(24)
        stages = (m.QUEUED, m.ALLOCATED, m.STARTED, m.ROUTING)
        for _ in range(2000):
            packets = [m.PortPacket(generator.choice(stages), generator.randrange(-2, 6),
                                    bool(generator.randrange(2)))
                       for _ in range(generator.randrange(30))]
            phy = generator.choice(m.PHY_CASES)
            result = m.lost_port(packets, phy)
            self.assertTrue(result.accounted)
            self.assertEqual(result.delivered + result.flushed + result.route_discards +
                             result.outcomes.count("rerouted"), len(packets))
            if phy != m.PHY_UP:
                self.assertEqual(result.held_vcs, 0)

    def test_bound(self):
        self.assertEqual(m.lost_bound(), 4)
        self.assertEqual(m.lost_bound(-7), 4)
        self.assertEqual(m.lost_bound(9), 13)

    def test_stale_route_window(self):
        outcomes = [m.lost_port([m.PortPacket(m.ROUTING, cycle)]).outcomes[0]
                    for cycle in range(-1, 5)]
        self.assertEqual(outcomes, ["flushed"] * 3 + ["discarded"] * 3)
        self.assertEqual(m.LOST_ROUTE_CYCLE, 2)

    def test_unknown_phy_case(self):
        with self.assertRaises(ValueError):
            m.lost_port([], "asleep")


class FallCounts(unittest.TestCase):

    def test_tails_dropped_at_a_fall(self):
        granted = [("P", "tail"), ("Q", "single")]
        self.assertEqual(m.fall_drops(granted, "1.3"), {"P": "uncounted", "Q": "uncounted"})
        self.assertEqual(m.fall_drops(granted), {"P": "flushed", "Q": "flushed"})

    def test_packet_still_holding_its_vc(self):
        for release in m.RELEASES:
            self.assertEqual(m.fall_drops([("P", "head"), ("Q", "body")], release),
                             {"P": "flushed", "Q": "flushed"})
        self.assertEqual(m.fall_drops([("P", "body"), ("P", "tail")], "1.2"), {"P": "uncounted"})
        self.assertEqual(m.fall_drops([("P", "body"), ("P", "tail")]), {"P": "flushed"})

    def test_stages_per_revision(self):
        singles = [("P", "single"), ("Q", "single"), ("R", "single")]
        self.assertEqual(m.fall_drops(singles), {"P": "flushed", "Q": "flushed", "R": "flushed"})
        self.assertEqual(m.fall_drops([("P", "tail"), ("Q", "head"), ("Q", "body")]),
                         {"P": "flushed", "Q": "flushed"})
        with self.assertRaises(ValueError):
            m.fall_drops(singles + [("S", "single")])
        for release in ("1.2", "1.3"):
            with self.assertRaises(ValueError):
                m.fall_drops(singles, release)

    def test_flushed_counter(self):
        self.assertEqual(m.flushed_counter([22]), 22)
        self.assertEqual(m.flushed_counter([22, 7, 7, 0, 7]), 43)
        self.assertEqual(m.flushed_counter([4, 0, 0, 4], "1.3"), 8)
        self.assertEqual(m.flushed_counter([15], "1.3"), 15)
        self.assertEqual(m.flushed_counter([16], "1.3"), 0)
        self.assertEqual(m.flushed_counter([22], "1.3"), 6)
        self.assertEqual(m.flushed_counter([10, 10], "1.3"), 4)


# ----------------------------------------------------------------------------
# Hop counts and latency
# ----------------------------------------------------------------------------

class Latency(unittest.TestCase):

    def test_hop_statistics(self):
        statistics = m.hop_statistics()
        self.assertEqual(statistics["pairs"], 4096 * 4096)
        self.assertEqual(statistics["average"], 12.0)
        self.assertAlmostEqual(statistics["average_remote"], 12.0 * 4096 / 4095)
        self.assertEqual(statistics["worst"], 24)

    def test_enumerated_paths_match_statistics(self):
        hops = m.enumerated_hops_from((5, 11, 2))
        self.assertEqual(sum(hops) / len(hops), 12.0)
        self.assertEqual(max(hops), 24)

    def test_reference_formula_counts_unidirectional_rings(self):
        self.assertEqual(m.reference_hops(), 22.5)
        self.assertEqual(m.hop_statistics(bidirectional=False)["average"], 22.5)

    def test_zero_load_latency(self):
        self.assertEqual(m.head_latency_cycles(0), 9)
        self.assertEqual(m.head_latency_cycles(1, link_cycles=1), 16)
        self.assertEqual(m.packet_latency_cycles(24, 5, link_cycles=1), 181)
        self.assertEqual(m.reference_latency_cycles(12, 5, link_cycles=1), 89)
        rows = {row[0]: row for row in m.latency_table(5, 1)}
        self.assertAlmostEqual(rows["worst case"][4], 181 * 0.941)
        self.assertAlmostEqual(rows["average, distinct pairs"][3], 97.0, places=1)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=2).result
    failed = len(result.failures) + len(result.errors)
    print("{} passed, {} failed".format(result.testsRun - failed, failed))
    sys.exit(1 if failed else 0)
