#!/usr/bin/env python3
"""Writes altered copies of an abstract: bad ones that check_pins.py must fail, and a shrunk one that it must pass."""
import argparse
import re
import sys
from decimal import Decimal

import check_pins as pins

OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
INSET_UM = 1
SHRINK = (Decimal("0.8"), Decimal("0.9"))


class Copy:
    def __init__(self, path):
        self.macro = pins.read_lef(path)
        pins.place_pins(self.macro)
        if self.macro.faults:
            raise SystemExit(f"perturb_pins: {path} has pin faults already: {self.macro.faults[0]}")
        self.lines = open(path).read().splitlines(keepends=True)
        self.original = list(self.lines)

    def signal(self, name=None):
        found = [pin for pin in self.macro.pins.values() if not pin.supply and (name is None or pin.name == name)]
        if name and not found:
            raise SystemExit(f"perturb_pins: no signal pin {name}")
        for pin in found:
            if len(pin.shapes) != 1:
                raise SystemExit(f"perturb_pins: pin {pin.name} has {len(pin.shapes)} shapes, not one")
        return found

    def rect(self, pin, box):
        line = pin.shapes[0][-1]
        indent = re.match(r"\s*", self.lines[line - 1]).group(0)
        self.lines[line - 1] = f"{indent}RECT  {' '.join(str(value) for value in box)} ;\n"

    def layer_line(self, pin):
        line = pin.shapes[0][-1] - 1
        while not re.match(r"\s*LAYER ", self.lines[line - 1]):
            line -= 1
        return line

    def write(self, path, changed):
        count = sum(old != new for old, new in zip(self.original, self.lines))
        if count != changed or len(self.lines) != len(self.original):
            raise SystemExit(f"perturb_pins: {count} lines changed, expected {changed}")
        open(path, "w").write("".join(self.lines))


def box(pin):
    return list(pin.shapes[0][1:5])


def swap(copy, names):
    if names:
        first, second = (copy.signal(name)[0] for name in names)
        if (first.side, first.layers) != (second.side, second.layers):
            raise SystemExit(f"perturb_pins: {first.name} and {second.name} differ in side or layer")
    else:
        seen = {}
        for pin in copy.signal():
            key = (pin.side, pin.layers)
            if key in seen and seen[key].position != pin.position:
                first, second = seen[key], pin
                break
            seen.setdefault(key, pin)
        else:
            raise SystemExit("perturb_pins: no two signal pins share a side and a layer")
    if first.position == second.position:
        raise SystemExit(f"perturb_pins: {first.name} and {second.name} stand at the same place")
    first_box, second_box = box(first), box(second)
    copy.rect(first, second_box)
    copy.rect(second, first_box)
    print(f"perturb_pins: swap: {first.name} and {second.name} ({first.side}, {first.layers}) exchange shapes")
    return 2


def mirrored(copy, pin):
    width, height = copy.macro.size
    x0, y0, x1, y1 = box(pin)
    if pin.side in ("east", "west"):
        return [width - x1, y0, width - x0, y1]
    return [x0, height - y1, x1, height - y0]


def clear(copy, pin, target):
    for other in copy.macro.pins.values():
        for layer, x0, y0, x1, y1, _ in other.shapes:
            if other is not pin and layer == pin.layers and \
                    x0 < target[2] and target[0] < x1 and y0 < target[3] and target[1] < y1:
                return False
    return True


def side(copy, names):
    candidates = copy.signal(names[0] if names else None)
    for pin in candidates:
        target = mirrored(copy, pin)
        if clear(copy, pin, target):
            copy.rect(pin, target)
            print(f"perturb_pins: side: {pin.name} moves from {pin.side} to {OPPOSITE[pin.side]} on {pin.layers}")
            return 1
    raise SystemExit("perturb_pins: no pin can move to the opposite side without overlapping another")


def layer(copy, names):
    pin = copy.signal(names[0] if names else None)[0]
    match = re.fullmatch(r"Metal(\d)", pin.layers)
    if not match:
        raise SystemExit(f"perturb_pins: pin {pin.name} is on {pin.layers}, not one of Metal1 to Metal5")
    level = int(match.group(1))
    # two levels away keeps the preferred direction of the edge
    target = f"Metal{level + 2 if level + 2 <= 5 else level - 2}"
    line = copy.layer_line(pin)
    copy.lines[line - 1] = copy.lines[line - 1].replace(pin.layers, target)
    print(f"perturb_pins: layer: {pin.name} moves from {pin.layers} to {target}")
    return 1


def rename(copy, names):
    pin = copy.signal(names[0] if names else None)[0]
    new_name = f"renamed_{pin.name}"
    start = pin.line - 1
    end = next(index for index in range(start, len(copy.lines)) if copy.lines[index].split() == ["END", pin.name])
    copy.lines[start] = copy.lines[start].replace(pin.name, new_name)
    copy.lines[end] = copy.lines[end].replace(pin.name, new_name)
    print(f"perturb_pins: rename: {pin.name} becomes {new_name}")
    return 2


def inset(copy, names):
    pin = copy.signal(names[0] if names else None)[0]
    x0, y0, x1, y1 = box(pin)
    step = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[pin.side]
    copy.rect(pin, [x0 + step[0] * INSET_UM, y0 + step[1] * INSET_UM, x1 + step[0] * INSET_UM, y1 + step[1] * INSET_UM])
    print(f"perturb_pins: inset: {pin.name} moves {INSET_UM} um in from {pin.side}")
    return 1


def stretch(copy, names):
    pin = copy.signal(names[0] if names else None)[0]
    x0, y0, x1, y1 = box(pin)
    if pin.side in ("east", "west"):
        target, corner = [x0, 0, x1, y1], "south"
    else:
        target, corner = [0, y0, x1, y1], "west"
    copy.rect(pin, target)
    print(f"perturb_pins: stretch: {pin.name} on {pin.side} reaches the {corner} edge")
    return 1


def bad_rect(copy, names):
    pin = copy.signal(names[0] if names else None)[0]
    line = pin.shapes[0][-1]
    copy.lines[line - 1] = re.sub(r" \S+ ;$", " ;", copy.lines[line - 1].rstrip("\n")) + "\n"
    print(f"perturb_pins: bad_rect: the RECT of {pin.name} on line {line} loses its last value")
    return 1


def slide(copy, names):
    # one pitch along its edge, onto a free place: side, layer and order stay, the position does not
    for pin in copy.signal(names[0] if names else None):
        x0, y0, x1, y1 = box(pin)
        step = (Decimal("0.48"), 0) if pin.side in ("north", "south") else (0, Decimal("0.42"))
        for sign in (1, -1):
            target = [x0 + sign * step[0], y0 + sign * step[1], x1 + sign * step[0], y1 + sign * step[1]]
            same_side = [other.position for other in copy.macro.pins.values()
                         if other is not pin and not other.supply and other.side == pin.side]
            along = (target[0] + target[2]) / 2 if pin.side in ("north", "south") else (target[1] + target[3]) / 2
            between = any(min(pin.position, along) <= position <= max(pin.position, along) for position in same_side)
            if not between and clear(copy, pin, target):
                copy.rect(pin, target)
                print(f"perturb_pins: slide: {pin.name} moves one pitch along {pin.side}")
                return 1
    raise SystemExit("perturb_pins: no pin can slide one pitch without passing or overlapping another")


def plain(value):
    return format(value.normalize(), "f")


def shrink(copy, names):
    # every shape and the outline scale exactly, so pins keep their edges and order
    changed = 0
    for index, text in enumerate(copy.lines):
        match = re.fullmatch(r"(\s*)(RECT +)" + " ".join([pins.NUMBER] * 4) + r"( ;\s*)", text)
        size = re.fullmatch(rf"(\s*)(SIZE ){pins.NUMBER} BY {pins.NUMBER}( ;\s*)", text)
        if match:
            values = [Decimal(value) * SHRINK[position % 2] for position, value in enumerate(match.groups()[2:6])]
            copy.lines[index] = match.group(1) + match.group(2) + " ".join(map(plain, values)) + match.group(7)
        elif size:
            width, height = Decimal(size.group(3)) * SHRINK[0], Decimal(size.group(4)) * SHRINK[1]
            copy.lines[index] = f"{size.group(1)}{size.group(2)}{plain(width)} BY {plain(height)}{size.group(5)}"
        changed += copy.lines[index] != text
    print(f"perturb_pins: shrink: outline and shapes scaled by {SHRINK[0]} in x and {SHRINK[1]} in y")
    return changed


CASES = {"swap": swap, "side": side, "layer": layer, "rename": rename, "inset": inset, "stretch": stretch,
         "bad_rect": bad_rect, "shrink": shrink, "slide": slide}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pins", nargs="+", default=[])
    arguments = parser.parse_args()
    wanted = {"swap": 2, "shrink": 0}.get(arguments.case, 1)
    if arguments.pins and len(arguments.pins) != wanted:
        raise SystemExit(f"perturb_pins: {arguments.case} takes {wanted or 'no'} pin names")

    try:
        copy = Copy(arguments.lef)
    except pins.LefError as error:
        raise SystemExit(f"perturb_pins: {error}")
    changed = CASES[arguments.case](copy, arguments.pins)
    copy.write(arguments.output, changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
