#!/usr/bin/env python3
"""Two GDS files of one design compared layer by layer, flattened.

Prints, for every layer and datatype in either file, the area that only one
of the two covers, and passes only where the layers that differ are exactly
the expected ones. Layers are named from the kit's layer map where it names
them: the layer alone for datatype 0, else the layer and its purpose.
"""
import argparse
import sys

import klayout.db as db


def layer_names(path):
    """(layer, datatype) -> name, from a kit .map file of 'NAME PURPOSE LAYER DATATYPE' lines."""
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        try:
            key = (int(fields[2]), int(fields[3]))
        except ValueError:
            continue
        names.setdefault(key, fields[0] if key[1] == 0 else f"{fields[0]}.{fields[1]}")
    return names


def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds diff: FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions, layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--map", help="the kit's layer map, for names")
    parser.add_argument("--expect", required=True, help="comma-separated names of the layers that must differ")
    arguments = parser.parse_args()

    names = layer_names(arguments.map) if arguments.map else {}
    expected = {name for name in arguments.expect.split(",") if name}
    before, dbu = flat_regions(arguments.before)
    after, _ = flat_regions(arguments.after)
    changed = []
    for key in sorted(set(before) | set(after)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        difference = (old ^ new).area() * dbu * dbu
        if difference == 0:
            continue
        changed.append(name)
        print(f"gds diff: {name} ({key[0]}/{key[1]}) differs over {difference:.3f} um2")
    print(f"gds diff: {len(changed)} layers differ: {', '.join(changed) or 'none'}")
    unexpected = sorted(set(changed) - expected)
    unchanged = sorted(expected - set(changed))
    if unexpected:
        print(f"gds diff: FAIL layers differ that are not expected to: {', '.join(unexpected)}")
    if unchanged:
        print(f"gds diff: FAIL layers are expected to differ and do not: {', '.join(unchanged)}")
    if unexpected or unchanged:
        return 1
    print("gds diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
