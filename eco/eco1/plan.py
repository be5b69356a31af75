#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plan.py  Patch plan of engineering change 1 on spare cells
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import itertools
import math
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ICG|DHL|DLL|fake)")
OUTPUTS    = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PORTS      = 6


# ---------------------------------------------------------------- cell functions
def cell_functions(flow_home):
    functions = {}
    pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*")
    for path in glob.glob(pattern):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_match.group(2))
                if function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    pins[pin_match.group(1)] = compile(expression.strip(), cell_match.group(1), "eval")
            functions[cell_match.group(1)] = pins
    if not functions:
        sys.exit("plan: no Liberty file found under " + pattern)
    return functions


# ---------------------------------------------------------------- netlist and places
def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()}
        cells[plain(name)] = (master, pins)
    return cells


def read_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[plain(name)] = (int(x), int(y))
    return places


class Design:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.master(name))) or self.master(name).startswith("TIE")

    def is_buffer(self, name):
        return re.match(r"^(BUF|INV|HB)", self.master(name)) is not None

    def output_net(self, name):
        for pin, net in self.cells[name][1].items():
            if pin in OUTPUTS:
                return net
        return None

    def leaf(self, net):
        return net not in self.driver or self.is_sequential(self.driver[net][0])

    def support(self, net):
        found, stack, seen = set(), [net], set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if self.leaf(item):
                found.add(item)
                continue
            name, _ = self.driver[item]
            stack.extend(value for pin, value in self.cells[name][1].items() if pin not in OUTPUTS)
        return found

    def value(self, net, assignment, cache):
        if net in assignment:
            return assignment[net]
        if net not in cache:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {key: self.value(value, assignment, cache) for key, value in pins.items() if key not in OUTPUTS}
            cache[net] = bool(eval(self.functions[master][pin], {}, inputs))
        return cache[net]

    def same_function(self, net, variables, target):
        for values in itertools.product((False, True), repeat=len(variables)):
            assignment = dict(zip(variables, values))
            if self.value(net, assignment, {}) != target(assignment):
                return False
        return True

    def endpoints(self, name):
        found, stack, seen = set(), [name], set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            net = self.output_net(item)
            if net is None:
                continue
            if not self.loads.get(net):
                found.add("port " + net)
            for load, pin in self.loads[net]:
                if self.is_sequential(load):
                    found.add(load + "/" + pin)
                else:
                    stack.append(load)
        return found


def register(design, prefix):
    names = [name for name in design.cells if name.startswith(prefix + "$") and design.is_sequential(name)]
    if len(names) != 1:
        sys.exit(f"plan: {len(names)} registers named {prefix}")
    return names[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


# ---------------------------------------------------------------- analysis
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = Design(read_netlist(arguments.netlist), cell_functions(arguments.flow_home))
    places = read_places(arguments.def_file)
    spares = {}
    with open(arguments.spares) as handle:
        for line in handle:
            name, master, x, y, _ = line.split()
            spares[name] = (master, (int(x), int(y)))
    report = []

    # Address decode of CTRL
    address = [register(design, f"table_index[{bit}]") for bit in range(8)]
    address += [register(design, f"u_regs.u_reg_file.core_addr[{bit}]") for bit in (8, 9)]
    address_qn = [design.cells[name][1]["QN"] for name in address]
    qn_set = set(address_qn)

    def is_ctrl(assignment):
        word = sum((not assignment[qn]) << bit for bit, qn in enumerate(address_qn))
        return word == 5

    select = []
    for net in design.driver:
        if design.leaf(net):
            continue
        if design.support(net) == qn_set and design.same_function(net, address_qn, is_ctrl):
            select.append(net)
    if not select:
        sys.exit("plan: no net decodes the CTRL address")

    # Core reset, asserted high
    distributed = register(design, "u_core_reset.distributed")
    distributed_qn = design.cells[distributed][1]["QN"]
    reset_variables = [distributed_qn, "scan_mode"]

    def in_reset(assignment):
        return assignment[distributed_qn] and not assignment["scan_mode"]

    resets = []
    for net in design.driver:
        if design.leaf(net):
            continue
        if design.support(net) == set(reset_variables) and design.same_function(net, reset_variables, in_reset):
            resets.append(net)
    if not resets:
        sys.exit("plan: no net carries the inverted core reset")

    # Configuration write enable
    gate = "u_regs.u_reg_file.u_config_gate.u_icg"
    if gate not in design.cells:
        sys.exit("plan: configuration clock gate not found")
    config_enable = design.cells[gate][1]["ENA"]

    # ---------------------------------------------------------------- credit logic of each input
    # Every pin on the buffer tree of the phy_up register is given to the
    # credit logic of its input when everything it reaches is that input's
    # rx_credit or owed registers, and stays otherwise. A buffer whose loads
    # all go is moved as one pin.
    moves = []
    for port in range(PORTS):
        flop = register(design, f"g_input[{port}].u_input.phy_up")
        credit = re.compile(rf"^g_input\[{port}\]\.u_input\.(rx_credit|owed)(\[\d+\])+\$\S*/D$")

        def classify(name, pin, inverted, moves_here):
            if design.is_buffer(name):
                flip = inverted ^ design.master(name).startswith("INV")
                child_moves = []
                kinds = set()
                for load, load_pin in design.loads[design.output_net(name)]:
                    kinds.add(classify(load, load_pin, flip, child_moves))
                if kinds == {"credit"}:
                    moves_here.append((name, pin, inverted))
                    return "credit"
                moves_here.extend(child_moves)
                return "mixed" if "credit" in kinds or "mixed" in kinds else "other"
            if design.is_sequential(name):
                return "other"
            reached = design.endpoints(name)
            if reached and all(credit.match(item) for item in reached):
                moves_here.append((name, pin, inverted))
                return "credit"
            if any(credit.match(item) for item in reached):
                sys.exit(f"plan: {name}/{pin} reaches the credit registers and other logic")
            return "other"

        # The register holds the sample in QN, inverted
        port_moves = []
        for load, load_pin in design.loads[design.cells[flop][1]["QN"]]:
            classify(load, load_pin, True, port_moves)
        if not port_moves:
            sys.exit(f"plan: no credit logic found behind {flop}")
        for name, pin, inverted in port_moves:
            net = design.cells[name][1][pin]
            moves.append((port, name, pin, net, inverted))
        report.append(f"input {port}: {len(port_moves)} pins of the credit logic move off {flop}")

    # ---------------------------------------------------------------- spare cells
    used = set()

    def nearest(kind, point, clock=None):
        best = None
        for name, (master, place) in spares.items():
            if name in used or f"_{kind}_" not in name:
                continue
            if clock and clock_root(design, name) != clock:
                continue
            if best is None or distance(place, point) < distance(spares[best][1], point):
                best = name
        if best is None:
            sys.exit(f"plan: no free spare {kind} near {point}")
        used.add(best)
        return best

    def place_of(name):
        if name not in places:
            sys.exit(f"plan: {name} has no place in the DEF")
        return places[name]

    ready = register(design, "router_ready")
    register_block = centroid([place for name, place in places.items() if name.startswith("u_regs.u_reg_file.")])
    flop = nearest("flop", register_block, "clk_core")
    flop_place = spares[flop][1]
    ctrl_nand = nearest("nand", flop_place)
    set_aoi = nearest("aoi", flop_place)
    ready_nor = nearest("nor", place_of(ready))

    # Each input gets its own sample of phy_active, gated by the configured
    # bit, in a spare flop beside the link state machines' sample, so that
    # both see the same hold-repaired D net and nearly the same clock.
    samples = {}
    for port in range(PORTS):
        active = register(design, f"g_input[{port}].u_input.phy_up")
        loads = centroid([place_of(name) for p, name, _, _, _ in moves if p == port])
        middle = centroid([loads, place_of(active)])
        sample = nearest("flop", middle, "clk_core")
        point = spares[sample][1]
        samples[port] = (active, sample, nearest("inv", point), nearest("nor", point), nearest("inv", point),
                         nearest("buf", point))

    # An x1 inverter cannot drive more than four of the credit logic's true
    # loads over the distance from the sample group (run 20's first sign-off:
    # 351 ps of slew on the yn sample's eight loads, against 320 ps). The
    # inverter then drives a BUFx2 of the next group, which takes the loads.
    repeaters = {}
    for port in range(PORTS):
        true_loads = [name for p, name, _, _, inverted in moves if p == port and not inverted]
        if len(true_loads) > 4:
            repeaters[port] = nearest("buf", spares[samples[port][1]][1])

    # The configured bit fans out to the whole block, so the flop drives one
    # buffer for each pair of inputs on an edge (X west, Y north, Z east).
    buffers = {}
    for pair in ((0, 1), (2, 3), (4, 5)):
        buffers[pair] = nearest("buf", flop_place)

    def nearest_net(nets, point):
        return min(nets, key=lambda net: distance(place_of(design.driver[net][0]), point))

    select_net = nearest_net(select, spares[ctrl_nand][1])
    reset_for_flop = nearest_net(resets, spares[set_aoi][1])
    reset_for_ready = nearest_net(resets, spares[ready_nor][1])
    ready_d = design.cells[ready][1]["D"]

    # ---------------------------------------------------------------- output
    lines = [
        "# Generated by eco/eco1/plan.py from the release 1.2 final database;",
        "# regenerate with make eco1-plan, do not edit by hand.",
        "",
        "# role          spare cell",
    ]
    roles = [("configured", flop), ("ctrl_write_n", ctrl_nand), ("configured_next", set_aoi),
             ("router_ready_next", ready_nor)]
    roles += [(f"buffer_{'xyz'[index]}", buffers[pair]) for index, pair in enumerate(buffers)]
    for port in range(PORTS):
        _, sample, active_inverter, gate, sample_inverter, sample_buffer = samples[port]
        roles += [(f"credit_sample_{port}", sample), (f"phy_active_n_{port}", active_inverter),
                  (f"credit_sample_next_{port}", gate), (f"credit_sample_true_{port}", sample_inverter),
                  (f"credit_sample_n_{port}", sample_buffer)]
        if port in repeaters:
            roles.append((f"credit_sample_repeat_{port}", repeaters[port]))
    for role, name in roles:
        lines.append(f"spare {role:<18} {name}")

    lines += ["", "# spare pin connections: cell pin net"]
    connections = [
        (flop, "D", "eco1_configured_next"), (flop, "QN", "eco1_configured_n"),
        (ctrl_nand, "A", config_enable), (ctrl_nand, "B", select_net), (ctrl_nand, "Y", "eco1_ctrl_write_n"),
        (set_aoi, "A1", "eco1_configured_n"), (set_aoi, "A2", "eco1_ctrl_write_n"),
        (set_aoi, "B1", reset_for_flop), (set_aoi, "B2", reset_for_flop), (set_aoi, "Y", "eco1_configured_next"),
        (ready_nor, "A", reset_for_ready), (ready_nor, "B", "eco1_configured_n"),
        (ready_nor, "Y", "eco1_router_ready_next"),
    ]
    for index, pair in enumerate(buffers):
        edge = "xyz"[index]
        connections += [(buffers[pair], "A", "eco1_configured_n"), (buffers[pair], "Y", f"eco1_configured_n_{edge}")]
    for port in range(PORTS):
        active, sample, active_inverter, gate, sample_inverter, sample_buffer = samples[port]
        edge = "xyz"[port // 2]
        connections += [
            (active_inverter, "A", design.cells[active][1]["D"]),
            (active_inverter, "Y", f"eco1_phy_active_n_{port}"),
            (gate, "A", f"eco1_phy_active_n_{port}"), (gate, "B", f"eco1_configured_n_{edge}"),
            (gate, "Y", f"eco1_credit_sample_next_{port}"),
            (sample, "D", f"eco1_credit_sample_next_{port}"), (sample, "QN", f"eco1_credit_sample_qn_{port}"),
            (sample_inverter, "A", f"eco1_credit_sample_qn_{port}"),
            (sample_buffer, "A", f"eco1_credit_sample_qn_{port}"),
            (sample_buffer, "Y", f"eco1_credit_sample_n_{port}"),
        ]
        if port in repeaters:
            connections += [(sample_inverter, "Y", f"eco1_credit_sample_inv_{port}"),
                            (repeaters[port], "A", f"eco1_credit_sample_inv_{port}"),
                            (repeaters[port], "Y", f"eco1_credit_sample_{port}")]
        else:
            connections += [(sample_inverter, "Y", f"eco1_credit_sample_{port}")]
    for cell, pin, net in connections:
        lines.append(f"connect {cell:<22} {pin:<3} {{{net}}}")

    lines += ["", "# pins moved: cell pin from-net to-net"]
    lines.append(f"move {ready:<40} D   {{{ready_d}}} {{eco1_router_ready_next}}")
    for port, name, pin, net, inverted in moves:
        target = f"eco1_credit_sample_n_{port}" if inverted else f"eco1_credit_sample_{port}"
        lines.append(f"move {name:<40} {pin:<3} {{{net}}} {{{target}}}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Every net that gains or loses a pin is routed again: the new nets, the
    # nets that the spares join or the moved pins leave, and the tie nets that
    # the used spare inputs leave.
    changed = set()
    for cell, pin, net in connections:
        changed.add(net)
        if pin in design.cells[cell][1]:
            changed.add(design.cells[cell][1][pin])
    for name, pin, net in [(ready, "D", ready_d)] + [(name, pin, net) for _, name, pin, net, _ in moves]:
        changed.add(net)
    changed.update(target for target in re.findall(r"\{(eco1_[^}]+)\}", "\n".join(lines)))

    for line in report:
        print("plan:", line)
    print(f"plan: CTRL decode {select_net} (of {len(select)}), inverted reset {reset_for_flop} and"
          f" {reset_for_ready} (of {len(resets)}), write enable {config_enable}")
    print(f"plan: {len(roles)} spare cells, {len(connections)} spare pins, {len(moves) + 1} pins moved,"
          f" {len(changed)} nets changed")


def clock_root(design, name):
    net = design.cells[name][1].get("CLK")
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        driver, _ = design.driver[net]
        pins = design.cells[driver][1]
        net = pins.get("A", pins.get("CLK"))
    return net


if __name__ == "__main__":
    main()
