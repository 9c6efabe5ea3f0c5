#!/usr/bin/env python3
"""Wiring of two DEFs of one design compared net by net and mask by mask.

Prints the nets whose pins or wiring differ and, for each metal and cut mask,
the count of shapes that only one of the two has; a via counts on its cut and
on the metal on either side. A report for the release notes: sign-off judges
the layers.
"""
import argparse
import collections
import re
import sys

SECTIONS = ("NETS", "SPECIALNETS")


class DiffError(Exception):
    pass


TECH_VIA = re.compile(r"^(Via([1-4])|TopVia([12]))_")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
               "TopVia2", "TopMetal2"]


def via_layers(name, vias):
    """The masks that a via draws: its cut and the metal on either side."""
    if name in vias:
        return vias[name]
    match = TECH_VIA.match(name)
    if not match:
        raise DiffError(f"via {name} is neither a kit via nor in the DEF's VIAS")
    below = int(match.group(2)) - 1 if match.group(2) else 3 + int(match.group(3))
    return [METALS[below], match.group(1), METALS[below + 1]]


def read_nets(path):
    """{(section, net): (pins, shapes)}, the shapes as (layer, text) items, and the DEF's vias by name."""
    nets = {}
    counts = {}
    vias = {}
    with open(path) as stream:
        section = None
        statement = []
        for line in stream:
            fields = line.split()
            if fields[:1] == ["-"] and "LAYERS" in fields and section is None:
                at = fields.index("LAYERS")
                vias[fields[1]] = fields[at + 1:at + 4]
                continue
            if section is None:
                if fields[:1] and fields[0] in SECTIONS and len(fields) >= 2:
                    section = fields[0]
                    counts[section] = [int(fields[1]), 0]
                continue
            if fields[:2] == ["END", section]:
                if statement:
                    raise DiffError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(fields)
            if statement and statement[-1] == ";":
                name, item = parse_net(statement, path)
                nets[(section, name)] = item
                counts[section][1] += 1
                statement = []
    for section in SECTIONS:
        if section not in counts:
            raise DiffError(f"{path} has no {section} section")
        declared, found = counts[section]
        if declared != found:
            raise DiffError(f"{path}: {section} declares {declared} nets, {found} read")
    return nets, vias


def parse_net(tokens, path):
    if tokens[0] != "-":
        raise DiffError(f"{path}: unparsed net {' '.join(tokens[:6])}")
    name = tokens[1]
    pins = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        close = tokens.index(")", at)
        pins.append(" ".join(tokens[at + 1:close]))
        at = close + 1
    shapes = []
    layer = None
    segment = []
    for token in tokens[at:]:
        if token in ("+", ";") or token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if segment:
                shapes.append((layer, " ".join(segment)))
            segment = []
            layer = None
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = "?"
            continue
        if layer == "?":
            layer = token
            segment = [token]
            continue
        if layer is not None:
            segment.append(token)
    if any(layer == "?" for layer, _ in shapes):
        raise DiffError(f"{path}: net {name} has a wire with no layer")
    return name, (sorted(pins), collections.Counter(shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    try:
        before, vias = read_nets(arguments.before)
        after, vias_after = read_nets(arguments.after)
        vias.update(vias_after)
        changed = []
        by_layer = collections.Counter()
        for key in sorted(set(before) | set(after)):
            old = before.get(key, ([], collections.Counter()))
            new = after.get(key, ([], collections.Counter()))
            if old == new:
                continue
            gone = old[1] - new[1]
            added = new[1] - old[1]
            layers = collections.Counter()
            for (layer, text), count in list(gone.items()) + list(added.items()):
                # a wire's first token is its layer; a via's name follows a point
                layers[layer] += count
                for via in re.findall(r"\)\s+([^\s(]+)", text):
                    if via not in ("RECT", "MASK"):
                        for mask in via_layers(via, vias):
                            layers[mask] += count
            by_layer.update(layers)
            changed.append((key, gone, added, layers))
    except (DiffError, OSError, ValueError) as error:
        print(f"route diff: FAIL {error}")
        return 1

    for key, gone, added, layers in changed:
        old, new = before.get(key), after.get(key)
        state = "added" if old is None else "removed" if new is None else \
            "pins and wiring" if old[0] != new[0] and layers else "pins" if old[0] != new[0] else "wiring"
        print(f"route diff: {key[0].lower()} {key[1]} {state}: {len(gone)} shapes gone, {len(added)} new"
              + (f" on {', '.join(sorted(layers))}" if layers else ""))

    print(f"route diff: {len(changed)} nets differ")
    for layer, count in sorted(by_layer.items(), key=lambda item: LAYER_ORDER.index(item[0]) if item[0] in LAYER_ORDER else 99):
        print(f"route diff: mask {layer}: {count} shapes differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
