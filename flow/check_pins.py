#!/usr/bin/env python3
"""Holds a new abstract's pins to a released one: names, sides, layers and the order along each side,
and with --positions every pin's shapes as well where the two outlines are the same.

Exit status 1 on any difference or pin fault, 2 on a LEF with a line that cannot be parsed.
"""
import argparse
import re
import sys
from decimal import Decimal

SIDES = ("north", "east", "south", "west")
SUPPLIES = {"POWER", "GROUND"}
NAME = r"(\S+)"
VALUE = r"-?\d+(?:\.\d+)?"
NUMBER = f"({VALUE})"


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.shapes = []
        self.side = None
        self.position = None

    @property
    def supply(self):
        return self.use in SUPPLIES

    @property
    def layers(self):
        return "+".join(sorted({shape[0] for shape in self.shapes}))


class Macro:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.size = None
        self.pins = {}
        self.faults = []

    def outline(self):
        return f"{self.size[0]} x {self.size[1]} um"

    def side_pins(self, side):
        pins = [pin for pin in self.pins.values() if not pin.supply and pin.side == side]
        return [pin.name for pin in sorted(pins, key=lambda pin: (pin.position, pin.name))]

    def counts(self):
        parts = [f"{side} {len(self.side_pins(side))}" for side in SIDES]
        parts.append(f"supply {sum(pin.supply for pin in self.pins.values())}")
        sideless = sum(not pin.supply and pin.side is None for pin in self.pins.values())
        if sideless:
            parts.append(f"no side {sideless}")
        return ", ".join(parts)


# statements allowed in each block
STATEMENTS = {
    "top": [
        (r"VERSION \S+ ;", None),
        (r"BUSBITCHARS \"\S+\" ;", None),
        (r"DIVIDERCHAR \"\S+\" ;", None),
        (r"UNITS", "units"),
        (rf"MACRO {NAME}", "macro"),
        (r"END LIBRARY", "done"),
    ],
    "units": [
        (r"DATABASE MICRONS \d+ ;", None),
        (r"END UNITS", "top"),
    ],
    "macro": [
        (rf"FOREIGN \S+( {VALUE} {VALUE}( F?[NSEW])?)? ;", None),
        (r"CLASS (BLOCK|CORE|PAD|COVER|RING|ENDCAP)( \w+)? ;", None),
        (rf"ORIGIN {NUMBER} {NUMBER} ;", "origin"),
        (rf"SIZE {NUMBER} BY {NUMBER} ;", "size"),
        (r"SYMMETRY( [XY]| R90)+ ;", None),
        (r"SITE \S+ ;", None),
        (rf"PIN {NAME}", "pin"),
        (r"OBS", "obs"),
        (rf"END {NAME}", "end macro"),
    ],
    "pin": [
        (r"DIRECTION (INPUT|OUTPUT( TRISTATE)?|INOUT|FEEDTHRU) ;", None),
        (r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;", "use"),
        (r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;", None),
        (r"ANTENNAMODEL OXIDE\d ;", None),
        (rf"ANTENNA[A-Z]+ {VALUE}( LAYER \S+)? ;", None),
        (r"PORT", "port"),
        (rf"END {NAME}", "end pin"),
    ],
    "port": [
        (r"CLASS (NONE|CORE|BUMP) ;", None),
        (rf"LAYER {NAME} ;", "layer"),
        (rf"RECT (?:MASK \d+ )?{NUMBER} {NUMBER} {NUMBER} {NUMBER} ;", "rect"),
        (r"END", "end port"),
    ],
    "obs": [
        (rf"LAYER \S+( (SPACING|DESIGNRULEWIDTH) {VALUE})? ;", None),
        (rf"RECT (MASK \d+ )?{VALUE} {VALUE} {VALUE} {VALUE} ;", None),
        (r"END", "end obs"),
    ],
    "done": [],
}


def read_lef(path):
    macros = []
    macro = pin = layer = None
    block = "top"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    for line, raw in enumerate(lines, 1):
        where = f"{path}:{line}"
        text = " ".join(raw.split("#", 1)[0].split())
        if not text:
            continue
        for pattern, action in STATEMENTS[block]:
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            raise LefError(f"{where}: cannot parse in {block}: {raw.strip()}")

        if action is None:
            continue
        if action in ("units", "top", "done", "obs"):
            block = action
        elif action == "macro":
            macro = Macro(match.group(1), path)
            macros.append(macro)
            block = "macro"
        elif action == "end obs":
            block = "macro"
        elif action == "origin":
            if Decimal(match.group(1)) != 0 or Decimal(match.group(2)) != 0:
                raise LefError(f"{where}: ORIGIN other than 0 0 is not handled: {raw.strip()}")
        elif action == "size":
            macro.size = (Decimal(match.group(1)), Decimal(match.group(2)))
        elif action == "end macro":
            if match.group(1) != macro.name:
                raise LefError(f"{where}: END {match.group(1)} inside MACRO {macro.name}")
            if macro.size is None:
                raise LefError(f"{where}: MACRO {macro.name} has no SIZE")
            block = "top"
        elif action == "pin":
            if match.group(1) in macro.pins:
                raise LefError(f"{where}: pin {match.group(1)} is defined twice")
            pin = Pin(match.group(1), line)
            macro.pins[pin.name] = pin
            block = "pin"
        elif action == "use":
            pin.use = match.group(1)
        elif action == "port":
            layer = None
            block = "port"
        elif action == "end pin":
            if match.group(1) != pin.name:
                raise LefError(f"{where}: END {match.group(1)} inside PIN {pin.name}")
            block = "macro"
        elif action == "layer":
            layer = match.group(1)
        elif action == "rect":
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER in pin {pin.name}")
            x0, y0, x1, y1 = (Decimal(value) for value in match.groups())
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), line))
        elif action == "end port":
            block = "pin"

    if block == "top":
        raise LefError(f"{path}: ends without END LIBRARY")
    if block != "done":
        raise LefError(f"{path}: ends inside a {block} block")
    if len(macros) != 1:
        raise LefError(f"{path}: holds {len(macros)} macros, not one")
    return macros[0]


def touched(shape, width, height):
    _, x0, y0, x1, y1, _ = shape
    sides = set()
    if y1 == height:
        sides.add("north")
    if x1 == width:
        sides.add("east")
    if y0 == 0:
        sides.add("south")
    if x0 == 0:
        sides.add("west")
    return sides


def place_pins(macro):
    width, height = macro.size
    for pin in macro.pins.values():
        for layer, x0, y0, x1, y1, line in pin.shapes:
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                macro.faults.append(f"outline: {macro.path}:{line}: pin {pin.name} on {layer} reaches past the outline")
        if pin.supply:
            if not pin.shapes:
                macro.faults.append(f"edge: {macro.path}: supply pin {pin.name} has no shape")
            continue

        edge_shapes = [shape for shape in pin.shapes if touched(shape, width, height)]
        sides = set().union(*(touched(shape, width, height) for shape in edge_shapes))
        if len(sides) != 1:
            where = f"{macro.path}:{pin.line}"
            if sides:
                macro.faults.append(f"edge: {where}: pin {pin.name} touches {' and '.join(sorted(sides))}")
            else:
                macro.faults.append(f"edge: {where}: pin {pin.name} touches no edge")
            continue
        pin.side = sides.pop()
        if pin.side in ("north", "south"):
            pin.position = (min(s[1] for s in edge_shapes) + max(s[3] for s in edge_shapes)) / 2
        else:
            pin.position = (min(s[2] for s in edge_shapes) + max(s[4] for s in edge_shapes)) / 2


def kept_in_order(reference, new):
    # longest common subsequence; the pins outside it are the ones out of order
    rank = {name: index for index, name in enumerate(new)}
    sequence = [rank[name] for name in reference]
    lengths = [1] * len(sequence)
    previous = [-1] * len(sequence)
    for i in range(len(sequence)):
        for j in range(i):
            if sequence[j] < sequence[i] and lengths[j] + 1 > lengths[i]:
                lengths[i], previous[i] = lengths[j] + 1, j
    kept = set()
    index = max(range(len(sequence)), key=lambda i: lengths[i]) if sequence else -1
    while index >= 0:
        kept.add(reference[index])
        index = previous[index]
    return kept


def neighbours(names, name):
    index = names.index(name)
    before = names[index - 1] if index > 0 else "the corner"
    after = names[index + 1] if index + 1 < len(names) else "the corner"
    return f"{before} and {after}"


def compare(reference, new):
    differences = []
    if reference.name != new.name:
        differences.append(f"macro: the reference is {reference.name}, the new LEF {new.name}")

    for name in sorted(set(reference.pins) - set(new.pins)):
        differences.append(f"missing: pin {name} is not in the new LEF")
    for name in sorted(set(new.pins) - set(reference.pins)):
        differences.append(f"extra: pin {name} is not in the reference")

    common = sorted(set(reference.pins) & set(new.pins))
    for name in common:
        old, now = reference.pins[name], new.pins[name]
        if old.supply != now.supply:
            differences.append(f"use: pin {name} is {old.use} in the reference, {now.use} in the new LEF")
            continue
        if old.layers != now.layers:
            differences.append(f"layer: pin {name} is on {old.layers} in the reference, {now.layers} in the new LEF")
        if not old.supply and old.side and now.side and old.side != now.side:
            differences.append(f"side: pin {name} is on {old.side} in the reference, {now.side} in the new LEF")

    # order over the pins that stand on the same side in both
    for side in SIDES:
        shared = {name for name in common if reference.pins[name].side == side and new.pins[name].side == side}
        old_order = [name for name in reference.side_pins(side) if name in shared]
        new_order = [name for name in new.side_pins(side) if name in shared]
        if old_order == new_order:
            continue
        kept = kept_in_order(old_order, new_order)
        for name in old_order:
            if name not in kept:
                differences.append(f"order: {side}: pin {name} lies between {neighbours(old_order, name)} "
                                   f"in the reference, between {neighbours(new_order, name)} in the new LEF")
    return differences


def compare_positions(reference, new):
    # a kept footprint keeps every signal pin where it was, shape for shape
    if reference.size != new.size:
        return [], f"positions not compared: the outline is {reference.outline()} in the reference, {new.outline()} in the new LEF"
    differences = []
    for name in sorted(set(reference.pins) & set(new.pins)):
        old, now = reference.pins[name], new.pins[name]
        if old.supply or now.supply:
            continue
        old_shapes = sorted(shape[:5] for shape in old.shapes)
        new_shapes = sorted(shape[:5] for shape in now.shapes)
        if old_shapes != new_shapes:
            describe = lambda shapes: "; ".join(f"{layer} {x0} {y0} {x1} {y1}" for layer, x0, y0, x1, y1 in shapes)
            differences.append(f"position: pin {name} is at {describe(old_shapes)} in the reference, "
                               f"at {describe(new_shapes)} in the new LEF")
    return differences, "positions compared: the outline is the same"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--positions", action="store_true",
                        help="where the outlines are the same, every signal pin must keep its shapes")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        new = read_lef(arguments.lef)
    except LefError as error:
        print(f"error: {error}")
        print("pin check: FAIL (unreadable LEF)")
        return 2

    place_pins(reference)
    place_pins(new)
    faults = reference.faults + new.faults + compare(reference, new)
    note = ""
    if arguments.positions:
        moved, note = compare_positions(reference, new)
        faults += moved
    for text in faults:
        print(text)
    if note:
        print(note)
    print(f"pin check: {'FAIL' if faults else 'PASS'} ({len(faults)} difference{'' if len(faults) == 1 else 's'}); "
          f"reference {reference.outline()} ({reference.counts()}); new {new.outline()} ({new.counts()})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
