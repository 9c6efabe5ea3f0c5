#!/usr/bin/env python3
"""Utilization and outline of the floorplan and the placement against 53% and the release's outline target."""
import argparse
import re
import sys

PLANNED = 0.53
ROW = 3.78
SITE = 0.48

# Release 4.1 meets the specification's 3:2 core; release 5.0 fills the
# second chip's 2:1 slot, which fixes the die.
OUTLINES = {
    "4.1": ("core", 1.5, "the specification's 3:2 core"),
    "5.0": ("die", 2.0, "the second chip's 2:1 slot"),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = float(width) * float(height)
    if not sizes:
        raise SystemExit("utilization check: no cell sizes in the LEFs")
    return sizes


def def_areas(path, sizes):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise SystemExit(f"utilization check: no DIEAREA in {path}")
    die = [int(value) / units for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"utilization check: no rows in {path}")
    x0 = min(int(row[0]) for row in rows) / units
    y0 = min(int(row[1]) for row in rows) / units
    x1 = max((int(row[0]) + int(row[2]) * int(row[4])) for row in rows) / units
    row_pitch = sorted({int(row[1]) for row in rows})
    y1 = (row_pitch[-1] + (row_pitch[1] - row_pitch[0])) / units
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = 0.0
    macros = 0.0
    count = 0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        if master not in sizes:
            raise SystemExit(f"utilization check: no size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master.startswith("RM_IHPSG13"):
            macros += sizes[master]
        else:
            cells += sizes[master]
            count += 1
    return (die[2] - die[0], die[3] - die[1]), (x1 - x0, y1 - y0), cells, macros, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-tolerance", type=float, default=0.005)
    parser.add_argument("--growth-limit", type=float, default=0.05)
    arguments = parser.parse_args()

    config = open(arguments.config).read()

    def setting(name):
        match = re.search(rf"^export {name} = (\S+)", config, re.M)
        if not match:
            raise SystemExit(f"utilization check: no {name} in {arguments.config}")
        return match.group(1)

    target = float(setting("CORE_UTILIZATION_TARGET"))
    release = setting("OUTLINE_RELEASE")
    if release not in OUTLINES:
        raise SystemExit(f"utilization check: no outline target for release {release}")
    basis, aspect, source = OUTLINES[release]
    configured = float(setting("DIE_ASPECT"))
    faults = []
    if abs(target - PLANNED) > 1e-9:
        faults.append(f"CORE_UTILIZATION_TARGET is {target}, the plan is {PLANNED}")
    if abs(configured - aspect) > 1e-9:
        faults.append(f"DIE_ASPECT is {configured}, release {release} targets {aspect} ({source})")

    sizes = lef_sizes(arguments.lef)
    die, core, start_cells, start_macros, start_count = def_areas(arguments.floorplan, sizes)
    _, _, placed_cells, placed_macros, placed_count = def_areas(arguments.placed, sizes)
    core_area = core[0] * core[1]
    start = (start_cells + start_macros) / core_area
    placed = (placed_cells + placed_macros) / core_area
    width, height = die if basis == "die" else core
    print(f"utilization check: release {release}, outline target {basis} {aspect}:1 ({source})")
    print(f"utilization check: die {die[0]:.2f} x {die[1]:.2f} um ({die[0] / die[1]:.4f}:1), "
          f"core {core[0]:.2f} x {core[1]:.2f} um ({core[0] / core[1]:.4f}:1)")
    print(f"utilization check: floorplan {start_count} cells {start_cells:.0f} um2 + macros {start_macros:.0f} um2, "
          f"{100 * start:.2f} % (plan {100 * PLANNED:.0f} %)")
    print(f"utilization check: placed {placed_count} cells {placed_cells:.0f} um2 + macros {placed_macros:.0f} um2, "
          f"{100 * placed:.2f} %, {100 * (placed - PLANNED):+.2f} points over the plan (limit +{100 * arguments.growth_limit:.0f})")
    # rounding of the core to whole rows and sites
    off = abs(width - aspect * height)
    if off > ROW + SITE:
        faults.append(f"{basis} ratio {width / height:.4f} is not {aspect}: {width:.2f} um wide against "
                      f"{aspect * height:.2f} um, {off:.2f} um off")
    if abs(start - PLANNED) > arguments.start_tolerance:
        faults.append(f"floorplan utilization {100 * start:.2f} % is not {100 * PLANNED:.0f} %")
    if placed < start - 1e-6 or placed - PLANNED > arguments.growth_limit:
        faults.append(f"placed utilization {100 * placed:.2f} % lies outside {100 * start:.2f} to "
                      f"{100 * (PLANNED + arguments.growth_limit):.0f} %")
    for fault in faults:
        print(f"utilization check: FAIL {fault}")
    if faults:
        return 1
    print("utilization check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
