#!/usr/bin/env python3
"""Points at which a run at test_mode 1 may tell clock gates whose test enable
is scan_en from gates whose test enable is test_mode: the gates' latches,
every register clocked from a gate's output in a synthesized netlist, and any
output. Prints a list for tools/eq_points.py."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--gates", type=int, required=True, help="clock gates the netlist must hold")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    gated = {}
    flops = []
    for cell, instance, pins in CELL.findall(text):
        connections = {pin: name(net) for pin, net in PIN.findall(pins)}
        if cell.startswith("sg13g2_slgcp_"):
            if "GCLK" not in connections:
                raise SystemExit(f"gated points: {name(instance)} has no GCLK connection")
            gated[connections["GCLK"]] = name(instance)
        elif cell.startswith(("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_", "sg13g2_dfrbp_")):
            flops.append((name(instance), connections.get("CLK")))
    if len(gated) != arguments.gates:
        raise SystemExit(f"gated points: {len(gated)} clock gates in {arguments.netlist}, expected {arguments.gates}")

    behind = collections.defaultdict(list)
    for instance, clock in flops:
        if clock in gated:
            behind[gated[clock]].append(instance)
    empty = sorted(set(gated.values()) - set(behind))
    if empty:
        raise SystemExit(f"gated points: no register behind {', '.join(empty)}")

    print(f"# written by tests/capture/gated_points.py from {arguments.netlist}")
    print(f"# the latches of {len(behind)} clock gates and the {sum(len(items) for items in behind.values())} registers"
          " behind them; any output may show their difference")
    print("output *")
    for gate in sorted(behind):
        print(f"register {gate}:input")
        for instance in sorted(behind[gate]):
            print(f"register {instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
