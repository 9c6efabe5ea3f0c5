#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit, without buffers and tie cells."""
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^sg13g2_(buf|tiehi|tielo)")
REGISTER = re.compile(r"^sg13g2_s?dfr")
INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_counts.py NETLIST LIBERTY")
    netlist, liberty = sys.argv[1:]
    areas = liberty_areas(liberty)
    text = open(netlist).read()
    instances = INSTANCE.findall(text)
    if not instances:
        sys.exit(f"{netlist}: no cell instances found")

    counts = defaultdict(lambda: [0, 0, 0.0])
    buffers = 0
    macros = 0
    for master, name in instances:
        if master.startswith("RM_"):
            macros += 1
            continue
        if BUFFER.match(master):
            buffers += 1
            continue
        if master not in areas:
            sys.exit(f"{master} has no area in {liberty}")
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        counts[unit][0] += 1
        counts[unit][1] += bool(REGISTER.match(master))
        counts[unit][2] += areas[master]

    print(f"{'unit':<16}{'cells':>8}{'registers':>11}{'area_um2':>12}")
    for unit in sorted(counts, key=lambda key: -counts[key][0]):
        cells, registers, area = counts[unit]
        print(f"{unit:<16}{cells:>8}{registers:>11}{area:>12.0f}")
    total = [sum(values[index] for values in counts.values()) for index in range(3)]
    print(f"{'total':<16}{total[0]:>8}{total[1]:>11}{total[2]:>12.0f}")
    print(f"buffers and tie cells left out: {buffers}; macros: {macros}")


if __name__ == "__main__":
    main()
