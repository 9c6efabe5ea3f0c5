#!/usr/bin/env python3
"""Points at which an equivalence run found the two designs to differ, against the list that a change expects.

Passes only for a proved difference (exit 1 of the run, verdict NOT-EQUIVALENT) in which every output that
differs and every register that the diagnosis names as differing is on the list. In a listed name, * stands for
any run of characters, since the checker names only some of the bits that differ.
"""
import argparse
import json
import re
import sys


def read_expected(path):
    expected = {"output": set(), "register": set()}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or fields[0] not in expected:
            raise SystemExit(f"equivalence points: FAIL unparsed line {number} of {path}: {line.strip()}")
        expected[fields[0]].add(re.compile(re.escape(fields[1]).replace(r"\*", ".*")))
    if not expected["output"] or not expected["register"]:
        raise SystemExit(f"equivalence points: FAIL {path} lists no outputs or no registers")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the equivalence run, with report.json")
    parser.add_argument("--log", required=True, help="make's log of the run, with the exit line")
    parser.add_argument("--expect", required=True)
    arguments = parser.parse_args()

    expected = read_expected(arguments.expect)
    try:
        log = open(arguments.log).read()
        report = json.load(open(f"{arguments.run}/report.json"))
        status = re.findall(r"^eqcheck exit (\d+)$", log, re.M)
        verdict = report["verdict"]
        differences = report["comparison"]["differences"]
        failing = report["diagnosis"]["failing"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equivalence points: FAIL no readable run: {error}")
        return 1
    if status != ["1"] or verdict != "NOT-EQUIVALENT":
        print(f"equivalence points: FAIL the run ended {verdict} (exit {', '.join(status) or 'not logged'}), "
              f"not with a proved difference")
        return 1

    faults = []
    outputs = [item["candidate"] for item in differences]
    registers = [re.sub(r":data$", "", item["candidate"]) for item in failing]
    if not outputs:
        faults.append("the run names no output that differs")
    for name in outputs:
        print(f"equivalence points: output {name} differs")
        if not any(pattern.fullmatch(name) for pattern in expected["output"]):
            faults.append(f"output {name} differs, and the change does not list it")
    for name in registers:
        print(f"equivalence points: register {name} differs")
        if not any(pattern.fullmatch(name) for pattern in expected["register"]):
            faults.append(f"register {name} differs, and the change does not list it")
    for fault in faults:
        print(f"equivalence points: FAIL {fault}")
    if faults:
        return 1
    print(f"equivalence points: PASS, {len(outputs)} outputs and {len(registers)} registers differ, all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
