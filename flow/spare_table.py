#!/usr/bin/env python3
"""Hand-off table of the spare cells and their ties, as placed in the routed DEF."""
import argparse
import re
import sys


def draw_map(arguments, text, units, placed):
    """Cluster types by cell of the given size, north up: G, R, # for SRAMs, . for the rest."""
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = arguments.map
    columns, lines = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    grid = [["."] * columns for _ in range(lines)]
    for name, (master, x, y, orient) in placed.items():
        if master.startswith("RM_IHPSG13"):
            for line in range(int(y / scale), min(lines, int((y + 136.97) / scale) + 1)):
                for column in range(int(x / scale), min(columns, int((x + 702.83) / scale) + 1)):
                    grid[line][column] = "#"
    for line in open(arguments.plan):
        fields = line.split()
        if fields and fields[0] == "cluster":
            grid[int(float(fields[5]) / scale)][int(float(fields[4]) / scale)] = fields[2]
    for row in reversed(grid):
        print("".join(row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", type=float, metavar="UM", help="print a map of the clusters at this scale instead")
    arguments = parser.parse_args()

    planned = []
    for line in open(arguments.plan):
        fields = line.split()
        if fields and fields[0] in ("spare", "tie"):
            planned.append((fields[1], fields[2], fields[3]))
    if not planned:
        sys.exit(f"spare table: no spares in {arguments.plan}")

    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.find("\nCOMPONENTS")
    if start < 0:
        sys.exit(f"spare table: no COMPONENTS in {arguments.def_file}")
    components = text[start:text.index("END COMPONENTS", start)]
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        placed[name] = (master, int(x) / units, int(y) / units, orient)

    if arguments.map:
        draw_map(arguments, text, units, placed)
        return

    print("# written by make spare-handoff from the routed DEF and eco/spare_cells/plan.txt; do not edit")
    print(f"# {'name':<16} {'cell':<18} {'cluster':<8} {'x_um':>9} {'y_um':>9}  orient")
    missing = []
    for name, master, cluster in planned:
        if name not in placed:
            missing.append(name)
            continue
        cell, x, y, orient = placed[name]
        if cell != master:
            sys.exit(f"spare table: {name} is {cell}, planned {master}")
        print(f"{name:<18} {cell:<18} {cluster:<8} {x:9.2f} {y:9.2f}  {orient}")
    if missing:
        sys.exit(f"spare table: {len(missing)} planned cells not placed, {missing[0]} first")


if __name__ == "__main__":
    main()
