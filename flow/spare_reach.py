#!/usr/bin/env python3
"""Registers whose paths can take a spare gate from the nearest cluster, by unit.

A register is served when the worse of its D and Q slacks covers the delay that
the farthest nearest spare gate adds, from the what-if envelope, plus the reserve.
"""
import argparse
import re
import sys

# envelope of flow/spare_whatif.tcl at the slow corner, distance to the farther of driver and load
ENVELOPE_NS = 0.11
ENVELOPE_NS_PER_UM = 0.0065
RESERVE_NS = 0.1
GATES = {"sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_buf_8", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1",
         "sg13g2_nor3_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_mux2_1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True, help="register listing of flow/spare_slack.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spares")
    parser.add_argument("--whatif", required=True, help="output of flow/spare_whatif.tcl")
    arguments = parser.parse_args()

    # the envelope must bound every what-if
    points = re.findall(r"^spare what-if: \S+\s+(\S+)\s+\S+\s+load\s+([\d.]+) um\s+driver\s+([\d.]+) um\s+added\s+(-?[\d.]+) ns",
                        open(arguments.whatif).read(), re.M)
    if len(points) < 100:
        sys.exit(f"spare reach: {len(points)} what-ifs in {arguments.whatif}, too few to bound the delay")
    over = [(kind, float(added), max(float(load), float(driver))) for kind, load, driver, added in points
            if float(added) > ENVELOPE_NS + ENVELOPE_NS_PER_UM * max(float(load), float(driver)) + 1e-9]
    if over:
        kind, added, distance = max(over, key=lambda item: item[1])
        sys.exit(f"spare reach: {len(over)} what-ifs above the envelope, {kind} {added:.3f} ns at {distance:.1f} um")
    print(f"spare reach: {len(points)} what-ifs within the envelope")

    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    spares = {}
    for name, master, x, y in re.findall(r"^\s*- (spare_c\d+_\d+) (\S+)[^;(]*\( (-?\d+) (-?\d+) \)", text, re.M):
        spares.setdefault(master, []).append((int(x) / units, int(y) / units))
    if set(spares) < GATES:
        sys.exit(f"spare reach: no spares of {sorted(GATES - set(spares))} in {arguments.def_file}")

    rows = {}
    for line in open(arguments.slack):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"spare reach: unparsed line: {line.strip()}")
        unit, name, d_slack, q_slack, x, y = fields
        slacks = [float(value) for value in (d_slack, q_slack) if value != "INF"]
        if not slacks:
            continue
        x, y = float(x), float(y)
        distance = max(min(abs(x - sx) + abs(y - sy) for sx, sy in spares[kind]) for kind in GATES)
        needed = RESERVE_NS + ENVELOPE_NS + ENVELOPE_NS_PER_UM * distance
        rows.setdefault(unit, []).append((min(slacks), distance, needed, name))
    if not rows:
        sys.exit(f"spare reach: no registers in {arguments.slack}")

    print(f"spare reach: needed slack = {RESERVE_NS} + {ENVELOPE_NS} ns + {ENVELOPE_NS_PER_UM * 1000} ps/um "
          f"x distance to the farthest nearest spare gate")
    for unit, registers in rows.items():
        served = sum(1 for slack, distance, needed, name in registers if slack >= needed)
        farthest = max(distance for slack, distance, needed, name in registers)
        median = sorted(distance for slack, distance, needed, name in registers)[len(registers) // 2]
        print(f"spare reach: {unit:<13} {len(registers):5d} registers, {served:5d} served; nearest gate of "
              f"every kind within {farthest:6.1f} um (median {median:5.1f} um), worst slack "
              f"{min(slack for slack, *rest in registers):6.3f} ns")


if __name__ == "__main__":
    main()
