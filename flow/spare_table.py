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
            if not arguments.macro_lef:
                sys.exit("spare table: the map needs --macro-lef for the SRAM's size")
            width, height = (float(value) for value in
                             re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(arguments.macro_lef).read()).groups())
            for line in range(int(y / scale), min(lines, int((y + height) / scale) + 1)):
                for column in range(int(x / scale), min(columns, int((x + width) / scale) + 1)):
                    grid[line][column] = "#"
    for line in open(arguments.plan):
        fields = line.split()
        if fields and fields[0] == "cluster":
            grid[int(float(fields[5]) / scale)][int(float(fields[4]) / scale)] = fields[2]
    for row in reversed(grid):
        print("".join(row))


def driven_pins(text, used):
    """For each used spare: its output net and the pins on it, from the DEF's NETS."""
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit("spare table: no NETS in the DEF")
    nets = text[start:text.index("END NETS", start)]
    result = {}
    for name, pins in used.items():
        outputs = [(pin, net) for pin, net in pins.items() if pin in ("X", "Y", "Q")]
        if len(outputs) != 1:
            sys.exit(f"spare table: {name} lists {len(outputs)} outputs")
        pin, net = outputs[0]
        match = re.search(rf"^\s*- {re.escape(net)} ((?:\( \S+ \S+ \) ?)+)", nets, re.M)
        if not match:
            sys.exit(f"spare table: net {net} of {name} is not in the DEF")
        loads = [f"{instance.replace(chr(92), '')}/{load}" for instance, load in re.findall(r"\( (\S+) (\S+) \)", match.group(1))
                 if (instance, load) != (name, pin)]
        result[name] = f"{pin} drives {net} into {', '.join(loads)}"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", type=float, metavar="UM", help="print a map of the clusters at this scale instead")
    parser.add_argument("--macro-lef", help="the SRAM's LEF, for its size on the map")
    parser.add_argument("--used", help="spares that a metal change takes; the table then gives what each drives")
    parser.add_argument("--written-by", default="make handoff from the routed DEF and the placement's spare plan")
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

    used = {}
    if arguments.used:
        for line in open(arguments.used):
            fields = line.split()
            if fields[:1] == ["used"]:
                used[fields[1]] = dict(item.split("=", 1) for item in fields[3:])
        if not used:
            sys.exit(f"spare table: no spares in {arguments.used}")
        drives = driven_pins(text, used)

    print(f"# written by {arguments.written_by}; do not edit")
    print(f"# {'name':<16} {'cell':<18} {'cluster':<8} {'x_um':>9} {'y_um':>9}  orient" + ("  use" if used else ""))
    missing = []
    for name, master, cluster in planned:
        if name not in placed:
            missing.append(name)
            continue
        cell, x, y, orient = placed[name]
        if cell != master:
            sys.exit(f"spare table: {name} is {cell}, planned {master}")
        line = f"{name:<18} {cell:<18} {cluster:<8} {x:9.2f} {y:9.2f}  {orient}"
        if name in used:
            line += f"{'':<{3 - len(orient)}}  used: " + drives[name]
        elif used:
            line += f"{'':<{3 - len(orient)}}  {'tie' if master.startswith('sg13g2_tie') else 'free'}"
        print(line)
    if missing:
        sys.exit(f"spare table: {len(missing)} planned cells not placed, {missing[0]} first")


if __name__ == "__main__":
    main()
