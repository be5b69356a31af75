#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_fault.py  Netlist copies with one scan fault each
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from scan_trace import Design, read_netlist, read_outputs, trace_chain

CHAIN = 3
POSITION = 500


def written(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, inst, pin, net):
    pattern = re.compile(r"(\s" + re.escape(inst) + r"\s*\([^;]*?\." + pin + r"\()([^()]*)(\))")
    edited, count = pattern.subn(lambda match: match.group(1) + written(net) + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"scan_fault: no pin {pin} on {inst}")
    return edited


def main():
    parser = argparse.ArgumentParser(description="Write netlist copies with one scan fault each")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--top", default="chilkat_rtr")
    parser.add_argument("--out", required=True, help="folder for the faulty netlists")
    args = parser.parse_args()

    ports, aliases, insts = read_netlist(args.netlist, args.top)
    design = Design(ports, aliases, insts, read_outputs(args.models))
    flops, _, problem = trace_chain(design, CHAIN)
    if problem or len(flops) <= POSITION:
        sys.exit(f"scan_fault: chain {CHAIN} does not trace to {POSITION + 1} flops in {args.netlist}")

    text = Path(args.netlist).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    target = flops[POSITION]
    skipped = flops[POSITION - 1]

    # ------------------------------------------------------------ SI moved
    # The flop takes its scan input from the net ahead of the flop before it,
    # which leaves that flop off the chain.
    moved = reconnect(text, target, "SI", design.pin_net(skipped, "SI"))
    (out / "si_moved.v").write_text(moved)
    print(f"scan_fault: si_moved.v  SI of {target} moved to the scan input net of {skipped}")

    # ------------------------------------------------------------ SE low
    held = reconnect(text, target, "SE", "1'b0")
    (out / "se_low.v").write_text(held)
    print(f"scan_fault: se_low.v    SE of {target} tied low")


if __name__ == "__main__":
    main()
