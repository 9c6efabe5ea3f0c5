#!/usr/bin/env python3
"""Sorts setup paths into classes by their start and end groups.

Reads the JSON written by flow/path_classes.tcl (one worst path per endpoint)
and prints, for each class of start group and end group: the number of
endpoints, the worst slack, the logic levels of the worst path, its share of
wire delay, and the cell that takes the largest single delay on it.

A group is the unit and register name without bit index and the synthesis
suffix, or the macro pin without bit index. Exit status 2 on a file that
cannot be read or a path without the expected fields.
"""
import argparse
import collections
import json
import re
import sys


def group(pin):
    inst, _, port = pin.rpartition("/")
    if not inst:
        return re.sub(r"\[\d+\]$", "", pin) + " (port)"
    if re.search(r"\$_[A-Z0-9_]+_$", inst) or "_DFF" in inst:
        name = re.sub(r"\$_.*$", "", inst)
        return re.sub(r"\[\d+\]", "", name)
    if port.startswith(("A_", "B_")):
        return re.sub(r"\[\d+\]", "", inst) + "/" + re.sub(r"\[\d+\]$", "", port)
    name = re.sub(r"\[\d+\]", "", inst)
    return name + "/" + port


def walk(check):
    """Levels, wire delay, cell delay and the slowest cell of the data path."""
    points = check["source_path"]
    levels = 0
    wire = cell = 0.0
    slowest = (0.0, "")
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before.get("instance") and before.get("instance") == after.get("instance"):
            cell += step
            levels += 1
            if step > slowest[0]:
                slowest = (step, after.get("cell", ""))
        else:
            wire += step
    return levels, wire, cell, slowest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("json")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        with open(args.json) as handle:
            # the timer may print a message line into the report
            text = "".join(line for line in handle if not line.startswith("[INFO"))
        checks = json.loads(text)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"path_classes: cannot read {args.json}: {error}", file=sys.stderr)
        return 2
    classes = collections.defaultdict(list)
    for check in checks:
        try:
            key = (group(check["startpoint"]), group(check["endpoint"]))
            classes[key].append((check["slack"] * 1e9, walk(check)))
        except (KeyError, TypeError) as error:
            print(f"path_classes: path without {error}", file=sys.stderr)
            return 2
    if args.title:
        print(args.title)
    print(f"{len(checks)} endpoints in {len(classes)} classes")
    print(f"{'start group':44} {'end group':52} {'count':>5} {'worst':>7} {'levels':>6} {'wire':>5}  slowest cell")
    ordered = sorted(classes.items(), key=lambda item: min(slack for slack, _ in item[1]))
    for (start, end), paths in ordered:
        slack, (levels, wire, cell, slowest) = min(paths, key=lambda path: path[0])
        share = wire / (wire + cell) if wire + cell > 0 else 0.0
        print(f"{start[:44]:44} {end[:52]:52} {len(paths):5d} {slack:7.3f} {levels:6d} {share:5.0%}  "
              f"{slowest[1]} {slowest[0] * 1e9:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
