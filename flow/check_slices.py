#!/usr/bin/env python3
"""Every slice register of the plan within two row heights of its planned site, across and up, in a placed or routed DEF."""
import argparse
import re
import sys

ROW_HEIGHT = 3.78
ROWS = 2


def plan_names(path):
    names = re.findall(r"^\s*\{([^}]+)\}\s+\S+\s+-?[\d.]+\s+-?[\d.]+\s*$", open(path).read(), re.M)
    if not names:
        raise SystemExit(f"slice check: no registers in {path}")
    return names


def planned_sites(path):
    sites = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"slice check: unparsed line in {path}: {line.strip()}")
        sites[fields[0]] = (float(fields[1]), float(fields[2]))
    return sites


def placed(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"slice check: no components in {path}")
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                 section.group(1), re.M):
        key = re.sub(r"\$.*$", "", name.replace("\\", ""))
        places[key] = (int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    names = plan_names(arguments.plan)
    sites = planned_sites(arguments.sites)
    places = placed(arguments.def_file)
    faults = []
    shifts_x = []
    shifts_y = []
    for name in names:
        if name not in sites:
            faults.append(f"{name} has no planned site")
            continue
        if name not in places:
            faults.append(f"{name} is not in the layout")
            continue
        dx = places[name][0] - sites[name][0]
        dy = places[name][1] - sites[name][1]
        shifts_x.append(abs(dx))
        shifts_y.append(abs(dy))
        if max(abs(dx), abs(dy)) > ROWS * ROW_HEIGHT + 1e-6:
            faults.append(f"{name} lies {dx:+.2f} um across and {dy:+.2f} um up from its site "
                          f"({dx / ROW_HEIGHT:+.1f} and {dy / ROW_HEIGHT:+.1f} row heights)")
    for fault in faults[:20]:
        print(f"slice check: FAIL {fault}")
    if shifts_y:
        print(f"slice check: {len(names)} registers, in row heights of {ROW_HEIGHT} um: across largest "
              f"{max(shifts_x) / ROW_HEIGHT:.2f}, mean {sum(shifts_x) / len(shifts_x) / ROW_HEIGHT:.2f}; up largest "
              f"{max(shifts_y) / ROW_HEIGHT:.2f}, mean {sum(shifts_y) / len(shifts_y) / ROW_HEIGHT:.2f}; limit {ROWS} both ways")
    if faults:
        print(f"slice check: FAIL {len(faults)} of {len(names)} registers")
        return 1
    print("slice check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
