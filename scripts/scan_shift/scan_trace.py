#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_trace.py  Trace the scan chains of a gate-level netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
APB_CHAINS = {15}
TESTBENCH_PORTS = {"clk_core", "clk_apb", "rst_core_n", "rst_apb_n",
                   "scan_en", "scan_mode", "scan_in", "scan_out"}

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
FALLING_FLOP = re.compile(r"^SDFL\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


# ---------------------------------------------------------------- netlist
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan_trace: no module {top} in {path}")

    ports = []
    aliases = []
    insts = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if len(words) < 2:
            continue
        keyword, rest = words
        if keyword in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if width:
                ports.append((keyword, int(width.group(1)), int(width.group(2)), width.group(3).strip()))
            else:
                ports.append((keyword, None, None, rest.strip()))
        elif keyword == "assign":
            left, right = rest.split("=", 1)
            aliases.append((net_name(left), net_name(right)))
        elif keyword != "wire" and "(" in rest:
            if rest.startswith("\\"):
                name, body = rest.split(None, 1)
            else:
                name, body = rest.split("(", 1)
                body = "(" + body
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            insts[name.strip()] = (keyword, pins)
    return ports, aliases, insts


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for module, header, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            names = set()
            direction = None
            for item in header.split(","):
                words = re.findall(r"\w+", item)
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction == "output":
                    names.add(words[-1])
            for declared in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[.*?\]\s*)?([^;]*);", body, re.M):
                names.update(name.strip() for name in declared.split(","))
            outputs[re.sub(r"_ASAP7_75t_\w+$", "", module)] = names
    return outputs


# ---------------------------------------------------------------- connectivity
class Design:
    def __init__(self, ports, aliases, insts, outputs):
        self.insts = insts
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in ports:
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.loads = defaultdict(list)
        self.driver = {}
        self.unknown_cells = set()
        for left, right in aliases:
            self.loads[right].append(("assign", left))
            self.driver[left] = ("assign", right)
        for name, (master, pins) in insts.items():
            cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
            if cell not in outputs:
                self.unknown_cells.add(master)
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0]

    def pin_net(self, name, pin):
        return self.insts[name][1].get(pin)

    def chain_ends(self, net):
        """Scan inputs and scan outputs fed by a net through buffers and inverters."""
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                ends.append(("port", net, parity))
            for name, pin in self.loads[net]:
                if name == "assign":
                    pending.append((pin, parity))
                    continue
                master = self.master(name)
                if pin == "SI" and SCAN_FLOP.match(master):
                    ends.append(("flop", name, parity))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((self.pin_net(name, "Y"), parity))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((self.pin_net(name, "Y"), parity ^ 1))
        return ends

    def clock_root(self, name):
        """Clock port behind a flop, through buffers, inverters and clock gates."""
        net = self.pin_net(name, "CLK")
        inverted = 0
        for _ in range(1000):
            if net is None:
                return "unconnected", inverted
            if net in self.inputs:
                return net, inverted
            source = self.driver.get(net)
            if source is None:
                return "undriven", inverted
            driver, pin = source
            if driver == "assign":
                net = pin
                continue
            master = self.master(driver)
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net(driver, "CLK")
            elif BUFFER.match(master):
                net = self.pin_net(driver, "A")
            elif INVERTER.match(master):
                net = self.pin_net(driver, "A")
                inverted ^= 1
            else:
                return f"logic ({driver})", inverted
        return "loop", inverted


# ---------------------------------------------------------------- trace
def trace_chain(design, chain):
    flops = []
    parity = 0
    net = f"scan_in[{chain}]"
    if net not in design.inputs:
        return flops, parity, f"no input port {net}"
    visited = set()
    while True:
        ends = design.chain_ends(net)
        if len(ends) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            return flops, parity, f"net {net} after {len(flops)} flops reaches {found}"
        kind, name, step_parity = ends[0]
        parity ^= step_parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, parity, f"chain reaches {name}"
            return flops, parity, None
        if name in visited:
            return flops, parity, f"loop at {name}"
        visited.add(name)
        flops.append(name)
        parity ^= 1
        net = design.pin_net(name, "QN")
        if net is None:
            return flops, parity, f"{name} has no QN net"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--top", default="chilkat_rtr")
    parser.add_argument("--out", required=True, help="folder for the chain table and testbench includes")
    args = parser.parse_args()

    ports, aliases, insts = read_netlist(args.netlist, args.top)
    design = Design(ports, aliases, insts, read_outputs(args.models))
    failures = []
    if design.unknown_cells:
        failures.append("no model of " + ", ".join(sorted(design.unknown_cells)))

    chains = []
    for chain in range(CHAINS):
        flops, parity, problem = trace_chain(design, chain)
        # The bench shifts every chain on the rising edge of one clock, so a
        # chain with a falling-edge flop fails here rather than in simulation.
        clocks = defaultdict(int)
        for name in flops:
            root, inverted = design.clock_root(name)
            falling = inverted ^ bool(FALLING_FLOP.match(design.master(name)))
            clocks[root + (" falling" if falling else "")] += 1
        clock = "/".join(sorted(clocks)) or "none"
        wanted = "clk_apb" if chain in APB_CHAINS else "clk_core"
        if problem is None and not flops:
            problem = "length 0"
        if problem is None and clock != wanted:
            problem = f"clocked by {clock}, not {wanted}"
        if problem:
            failures.append(f"chain {chain}: {problem}")
        chains.append((chain, clock, flops, parity, problem))

    in_chains = [name for _, _, flops, _, _ in chains for name in flops]
    scan_flops = [name for name, (master, _) in insts.items() if SCAN_FLOP.match(master)]
    repeated = len(in_chains) - len(set(in_chains))
    unchained = sorted(set(scan_flops) - set(in_chains))
    if repeated:
        failures.append(f"{repeated} flops on more than one chain")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    # ------------------------------------------------------------ reports
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write(f"{'chain':>5}  {'clock':<10}  {'length':>6}  {'inverted':>8}  first / last flop\n")
        for chain, clock, flops, inverted, problem in chains:
            ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
            table.write(f"{chain:>5}  {clock:<10}  {len(flops):>6}  {inverted:>8}  {ends}\n")
        table.write(f"{len(scan_flops)} scan flops, {len(in_chains)} on chains\n")
        for failure in failures:
            table.write(f"FAIL {failure}\n")
    with open(out / "chain_list.txt", "w") as listing:
        for chain, _, flops, _, _ in chains:
            listing.write(f"chain {chain} {len(flops)}\n")
            listing.writelines(f"  {name}\n" for name in flops)

    lengths = ", ".join(f"16'd{len(flops)}" for _, _, flops, _, _ in reversed(chains))
    inverted = "".join(str(bit) for _, _, _, bit, _ in reversed(chains))
    on_apb = "".join("1" if clock == "clk_apb" else "0" for _, clock, _, _, _ in reversed(chains))
    with open(out / "chains.svh", "w") as params:
        params.write(f"localparam [{16 * CHAINS - 1}:0] CHAIN_LENGTH = {{{lengths}}};\n")
        params.write(f"localparam [{CHAINS - 1}:0] CHAIN_INVERTED = {CHAINS}'b{inverted};\n")
        params.write(f"localparam [{CHAINS - 1}:0] CHAIN_ON_APB = {CHAINS}'b{on_apb};\n")

    # Functional inputs are held low, and outputs are left open.
    with open(out / "ports.svh", "w") as decls:
        for direction, msb, lsb, name in ports:
            if name in TESTBENCH_PORTS:
                continue
            width = "" if msb is None else f" [{msb}:{lsb}]"
            value = " = '0" if direction == "input" else ""
            decls.write(f"wire{width} {name}{value};\n")

    for chain, clock, flops, inverted, problem in chains:
        print(f"scan_trace: chain {chain:>2}  {clock:<8}  {len(flops):>4} flops  inverted {inverted}"
              + (f"  FAIL {problem}" if problem else ""))
    print(f"scan_trace: {len(scan_flops)} scan flops, {len(in_chains)} on chains")
    for failure in failures:
        print(f"scan_trace: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
