#!/usr/bin/env python3
"""Runs of a testbench that fail, and the checks that fail in them, against an expected list.

Each log in --logs is one run, named RUN.log. A run passes when its last line is BENCH PASS and no line says
BENCH FAIL. The check passes when exactly the runs and messages of --expect fail, each message as often as it is
listed, and every other run passes.
"""
import argparse
import collections
import os
import re
import sys

FAIL_LINE = re.compile(r"^BENCH FAIL \S+: cycle \d+, [^:]*: (.*)$")


def read_expected(path):
    runs = set()
    misses = collections.Counter()
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split(" ", 2)
        if fields[0] == "run" and len(fields) == 2:
            runs.add(fields[1])
        elif fields[0] == "miss" and len(fields) == 3:
            misses[(fields[1], fields[2])] += 1
        else:
            raise SystemExit(f"bench misses: FAIL unparsed line {number} of {path}: {line.strip()}")
    if not runs or not misses:
        raise SystemExit(f"bench misses: FAIL {path} lists no runs or no misses")
    for run, _ in misses:
        if run not in runs:
            raise SystemExit(f"bench misses: FAIL {path} lists a miss of {run}, which it does not list as failing")
    return runs, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--expect", required=True)
    arguments = parser.parse_args()

    runs, misses = read_expected(arguments.expect)
    logs = sorted(name for name in os.listdir(arguments.logs) if name.endswith(".log")) \
        if os.path.isdir(arguments.logs) else []
    if not logs:
        print(f"bench misses: FAIL no run logs in {arguments.logs}")
        return 1

    failed = set()
    found = collections.Counter()
    for name in logs:
        run = name[:-len(".log")]
        lines = open(os.path.join(arguments.logs, name)).read().splitlines()
        passed = bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        if passed:
            print(f"bench misses: {run} passes")
            continue
        failed.add(run)
        messages = [match.group(1) for match in map(FAIL_LINE.match, lines) if match]
        print(f"bench misses: {run} fails, {len(messages)} checks")
        for message in messages:
            found[(run, message)] += 1
            print(f"bench misses:   {message}")

    faults = []
    for run in sorted(failed - runs):
        faults.append(f"{run} fails, and is not listed")
    for run in sorted(runs - failed):
        faults.append(f"{run} passes, and is listed as failing")
    for (run, message), count in sorted((found - misses).items()):
        faults.append(f"{run}: '{message}' fails {count} more time(s) than listed")
    for (run, message), count in sorted((misses - found).items()):
        faults.append(f"{run}: '{message}' fails {count} fewer time(s) than listed")
    for fault in faults:
        print(f"bench misses: FAIL {fault}")
    if faults:
        return 1
    print(f"bench misses: PASS, {len(failed)} runs fail with exactly the {sum(misses.values())} listed checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
