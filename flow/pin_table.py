#!/usr/bin/env python3
"""Pin tables of the routed block for the integration notes, in reStructuredText."""
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("north", "east", "south", "west")


def read_def(path):
    units = die = None
    pins = {}
    inside = False
    pin = port = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
        if match:
            units = int(match.group(1))
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
        if match:
            die = tuple(int(value) for value in match.groups())
        if re.match(r"^PINS \d+ ;$", text):
            inside = True
            continue
        if text == "END PINS":
            break
        if not inside or not text or text == ";":
            continue
        match = re.match(r"^- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\w+)( \+ USE (\w+))?( ;)?$", text)
        if match:
            pin = {"direction": match.group(3).lower(), "use": (match.group(5) or "SIGNAL").lower(), "ports": []}
            pins[match.group(1)] = pin
            port = None
            continue
        if text == "+ PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue
        match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
        if match:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
            continue
        match = re.match(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)( ;)?$", text)
        if match and port is not None and match.group(4) in ORIENTATIONS:
            port["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
            continue
        raise SystemExit(f"pin table: unparsed line {number} of {path}: {text}")
    if units is None or die is None or not pins:
        raise SystemExit(f"pin table: no units, die area or pins in {path}")
    return units, die, pins


def shapes_of(name, pin, scale):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise SystemExit(f"pin table: pin {name} has a port without a placement")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, (x + min(ax, bx)) / scale, (y + min(ay, by)) / scale,
                           (x + max(ax, bx)) / scale, (y + max(ay, by)) / scale))
    return shapes


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"pin table: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef")
    arguments = parser.parse_args()

    scale, (x0, y0, x1, y1), pins = read_def(arguments.def_file)
    width, height = (x1 - x0) / scale, (y1 - y0) / scale
    if arguments.lef:
        size = lef_size(arguments.lef)
        if abs(size[0] - width) > 1e-6 or abs(size[1] - height) > 1e-6:
            raise SystemExit(f"pin table: the LEF's {size[0]} x {size[1]} um differs from the DEF's die")

    signal_rows = []
    supply_rows = []
    for name, pin in pins.items():
        shapes = shapes_of(name, pin, scale)
        if pin["use"] in ("power", "ground"):
            for layer in sorted({shape[0] for shape in shapes}):
                on_layer = [shape for shape in shapes if shape[0] == layer]
                upright = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in on_layer)
                across = sorted(((shape[1] + shape[3]) / 2 if upright else (shape[2] + shape[4]) / 2) for shape in on_layer)
                widths = {round(shape[3] - shape[1] if upright else shape[4] - shape[2], 3) for shape in on_layer}
                steps = {round(b - a, 3) for a, b in zip(across, across[1:])}
                pitch = "" if not steps else (f"{min(steps):.2f}" if len(steps) == 1 else f"{min(steps):.2f} to {max(steps):.2f}")
                supply_rows.append((f"``{name}``", pin["use"], layer, "vertical" if upright else "horizontal",
                                    len(on_layer), "/".join(f"{value:.2f}" for value in sorted(widths)), pitch,
                                    f"{across[0]:.2f}", f"{across[-1]:.2f}"))
            continue
        if len(shapes) != 1:
            raise SystemExit(f"pin table: signal pin {name} has {len(shapes)} shapes")
        layer, left, bottom, right, top = shapes[0]
        gaps = {"west": left - x0 / scale, "east": x1 / scale - right,
                "south": bottom - y0 / scale, "north": y1 / scale - top}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 1e-6:
            raise SystemExit(f"pin table: pin {name} does not touch the die edge")
        position = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
        signal_rows.append((edge, position, f"``{name}``", pin["direction"], layer))

    signal_rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))
    print(f".. generated by flow/pin_table.py from the routed DEF{' and the LEF' if arguments.lef else ''}; do not edit")
    print()
    counts = {edge: sum(1 for row in signal_rows if row[0] == edge) for edge in EDGES}
    placed = ", ".join(f"{counts[edge]} on the {edge}" for edge in EDGES if counts[edge])
    print(f"The die is {width:.2f} x {height:.2f} um with its origin at the south-west corner. "
          f"Its {len(signal_rows)} signal pins lie on the edges ({placed}). "
          f"The position is the pin centre in um, along x on the north and south edges "
          f"and along y on the east and west edges.")
    print()
    print(table(("edge", "pin", "direction", "layer", "position"),
                [(edge, name, direction, layer, f"{position:.2f}") for edge, position, name, direction, layer in signal_rows]))
    if supply_rows:
        print()
        print("The supply pins are straps across the block. The first and last give the centre of the outermost "
              "straps in um, along x for vertical straps and along y for horizontal ones.")
        print()
        print(table(("pin", "use", "layer", "straps", "count", "width", "pitch", "first", "last"), supply_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
