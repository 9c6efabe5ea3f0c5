#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

CLASSES = ["gate_enable", "tied_held", "sram_blocked", "clock_tree", "spare", "shift", "other"]
METHODS = ["capture", "unload_link", "unload_stuck"]


def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) < 5 or words[2] not in ("sa0", "sa1") or words[3] not in ("detected", "undetected"):
            sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
        if words[3] == "detected" and words[4] not in METHODS or words[3] == "undetected" and words[4] not in CLASSES:
            sys.exit(f"{path}:{number}: unknown verdict {words[4]}")
        faults.append(((words[0], words[1], words[2]), words[3], words[4]))
    if not faults:
        sys.exit(f"{path}: no faults")
    return faults


def counts(faults):
    result = Counter()
    for _, status, what in faults:
        result[status] += 1
        result[what] += 1
    return result


def compare(args):
    first, second = read_faults(args.first), read_faults(args.second)
    if [key for key, _, _ in first] != [key for key, _, _ in second]:
        missing = set(key for key, _, _ in first) ^ set(key for key, _, _ in second)
        sys.exit(f"results: the fault lists differ ({len(first)} and {len(second)} faults, "
                 f"{len(missing)} in one only, e.g. {sorted(missing)[:3]})")
    a, b = counts(first), counts(second)
    total = len(first)
    names = args.names
    print(f"{'':26}{names[0]:>12}{names[1]:>12}{'change':>10}")
    rows = [("detected", "detected")] + [(f"  by {m}", m) for m in METHODS] + [("undetected", "undetected")] + \
        [(f"  {c}", c) for c in CLASSES]
    for label, key in rows:
        print(f"{label:26}{a[key]:>12}{b[key]:>12}{b[key] - a[key]:>+10}")
    print(f"{'faults':26}{total:>12}{total:>12}")
    ca, cb = 100.0 * a["detected"] / total, 100.0 * b["detected"] / total
    print(f"{'coverage %':26}{ca:>12.2f}{cb:>12.2f}{cb - ca:>+10.2f}")

    moves = Counter()
    for (key, status_a, what_a), (_, status_b, what_b) in zip(first, second):
        before = "detected" if status_a == "detected" else what_a
        after = "detected" if status_b == "detected" else what_b
        if before != after:
            moves[(before, after)] += 1
    print(f"\nfaults whose verdict changes from {names[0]} to {names[1]}: {sum(moves.values())}")
    for (before, after), count in sorted(moves.items(), key=lambda item: -item[1]):
        print(f"  {before:14} -> {after:14}{count:>8}")


def expect(args):
    faults = {key: (status, what) for key, status, what in read_faults(args.faults)}
    checked, wrong = 0, 0
    for number, line in enumerate(open(args.expect), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6:
            sys.exit(f"{args.expect}:{number}: unreadable line: {line.rstrip()}")
        tag, instance, pin, stuck, status, what = words
        if tag not in (args.tag, "both"):
            continue
        key = (instance, pin, stuck)
        if key not in faults:
            sys.exit(f"{args.expect}:{number}: no fault {' '.join(key)} in {args.faults}")
        checked += 1
        got = faults[key]
        if got != (status, what):
            wrong += 1
            print(f"expect: {' '.join(key)}: {' '.join(got)}, wanted {status} {what}")
    if not checked:
        sys.exit(f"{args.expect}: nothing expected for {args.tag}")
    print(f"expect: {args.tag}: {checked - wrong} of {checked} faults as expected")
    if wrong:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    both = commands.add_parser("compare")
    both.add_argument("first")
    both.add_argument("second")
    both.add_argument("--names", nargs=2, default=["4.0", "4.1"])
    case = commands.add_parser("expect")
    case.add_argument("faults")
    case.add_argument("expect")
    case.add_argument("--tag", required=True)
    args = parser.parse_args()
    compare(args) if args.command == "compare" else expect(args)


if __name__ == "__main__":
    main()
