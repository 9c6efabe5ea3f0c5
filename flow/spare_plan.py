#!/usr/bin/env python3
"""Spare-cell plan of the globally placed layout.

Writes the cluster points and every spare with the tie level of each input,
in the format of the release 1.2 plan. The pitch, the reach and the mix are
derived in the physical design document, section Spare cells.
"""
import argparse
import bisect
import re
import sys

PITCH_UM = 125.0
REACH_UM = 165.0
RADIUS_UM = 40.0
NUDGE_UM = 30.0
EDGE_KEEP_UM = 10.0
HALO_UM = 10.0
BIN_UM = 5.0
DENSE_UNITS = (("cfg", ("u_cfg_regs.", "u_cfg_port.")), ("cache", ("u_cache_ctrl.",)))
DENSE_QUANTILES = (0.1, 0.9)

# cluster kinds: kit cell, count and the tie level of each input pin
# Inputs sit at their non-controlling level, so a spare used with fewer inputs
# leaves the rest where they are, and each tie cell carries exactly 8.
MIX = {
    "G": [
        ("sg13g2_inv_1", 2, {"A": "lo"}),
        ("sg13g2_buf_2", 1, {"A": "lo"}),
        ("sg13g2_nand2_1", 1, {"A": "hi", "B": "hi"}),
        ("sg13g2_nor2_1", 1, {"A": "lo", "B": "lo"}),
        ("sg13g2_nand3_1", 1, {"A": "hi", "B": "hi", "C": "hi"}),
        ("sg13g2_a21oi_1", 1, {"A1": "lo", "A2": "hi", "B1": "lo"}),
        ("sg13g2_o21ai_1", 1, {"A1": "hi", "A2": "lo", "B1": "hi"}),
    ],
    "R": [
        ("sg13g2_sdfrbpq_1", 1, {"CLK": "lo", "D": "lo", "SCD": "lo", "SCE": "lo", "RESET_B": "hi"}),
        ("sg13g2_mux2_1", 1, {"A0": "hi", "A1": "lo", "S": "hi"}),
        ("sg13g2_buf_8", 1, {"A": "hi"}),
        ("sg13g2_xor2_1", 1, {"A": "hi", "B": "hi"}),
        ("sg13g2_xnor2_1", 1, {"A": "hi", "B": "hi"}),
        ("sg13g2_nor3_1", 1, {"A": "lo", "B": "lo", "C": "lo"}),
    ],
}
TIE_FANOUT = 8
TRUNK_CELL = "sg13g2_buf_8"

NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
IS_MACRO = re.compile(r"RM_IHPSG13")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
        site = step / units
    if not rows:
        sys.exit(f"plan: no rows in {path}")

    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"plan: no COMPONENTS in {path}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;(]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             text[start:end], re.M):
        name, master, status, x, y = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, status != "PLACED"))
    if len(cells) != declared:
        sys.exit(f"plan: {path} declares {declared} components, {len(cells)} of them placed")

    # hard placement blockages, the floorplan's own keep-outs
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        if not statement.strip().startswith("- PLACEMENT") or "+ SOFT" in statement or "+ PARTIAL" in statement:
            continue
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append(tuple(int(value) / units for value in match.groups()))

    clock = re.search(r"^\s*- clk \+ NET clk [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not clock:
        sys.exit(f"plan: no placed clk pin in {path}")
    clock_pin = (int(clock.group(1)) / units, int(clock.group(2)) / units)
    return rows, site, cells, blockages, clock_pin


class Room:
    """Free row area in bins of one row height, after keep-outs and placed cells."""

    def __init__(self, rows, row_height, keepouts, cells, sizes):
        self.row_height = row_height
        self.levels = sorted({round(y, 3) for x0, y, x1 in rows})
        self.free = {}
        for x0, y, x1 in rows:
            for index in range(int(x0 // BIN_UM), int((x1 - 1e-6) // BIN_UM) + 1):
                left, right = max(x0, index * BIN_UM), min(x1, (index + 1) * BIN_UM)
                key = (index, round(y, 3))
                self.free[key] = self.free.get(key, 0.0) + (right - left) * row_height
        for bx0, by0, bx1, by1 in keepouts:
            for y in self.rows_of(by0, by1):
                height = min(by1, y + row_height) - max(by0, y)
                for index in range(int(bx0 // BIN_UM), int(bx1 // BIN_UM) + 1):
                    overlap = min(bx1, (index + 1) * BIN_UM) - max(bx0, index * BIN_UM)
                    if overlap > 0 and (index, y) in self.free:
                        self.free[(index, y)] -= overlap * height
        for name, master, x, y, fixed in cells:
            if fixed or master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = sizes[master]
            rows = self.rows_of(y + height / 2, y + height / 2 + 1e-6)
            key = (int((x + width / 2) // BIN_UM), rows[0] if rows else None)
            if key in self.free:
                self.free[key] -= width * height

    def rows_of(self, y0, y1):
        first = bisect.bisect_right(self.levels, y0 - self.row_height)
        last = bisect.bisect_left(self.levels, y1)
        return [y for y in self.levels[first:last] if y < y1 and y + self.row_height > y0]

    def around(self, x, y):
        """Bins whose centre lies within the radius, with their free area."""
        found = []
        for row in self.rows_of(y - RADIUS_UM, y + RADIUS_UM):
            reach = RADIUS_UM - abs(row + self.row_height / 2 - y)
            if reach < 0:
                continue
            for index in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
                if abs((index + 0.5) * BIN_UM - x) <= reach and (index, row) in self.free:
                    found.append(((index, row), max(self.free[(index, row)], 0.0)))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="globally placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs, for sizes")
    arguments = parser.parse_args()

    lef = "".join(open(path).read() for path in arguments.lef)
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.S)}
    row_height = sizes["sg13g2_inv_1"][1]
    rows, site, cells, blockages, clock_pin = read_def(arguments.def_file)
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[1] for row in rows) + row_height

    # macros with halo, the floorplan's hard blockages (the gutter among them),
    # and the clock trunk's two buffers where the tree stage will put them
    macros = []
    for name, master, x, y, fixed in cells:
        if IS_MACRO.match(master):
            width, height = sizes[master]
            macros.append((x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM))
    if not macros:
        sys.exit("plan: no SRAM macros in the layout")
    blocked = macros + blockages
    trunk_width, trunk_height = sizes[TRUNK_CELL]
    trunk = [(clock_pin[0], core_y0 + 2 * trunk_height), ((core_x0 + core_x1) / 2, (core_y0 + core_y1) / 2)]
    for name, master, x, y, fixed in cells:
        if name.startswith("u_clk_trunk"):
            trunk.append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
    for x, y in trunk:
        blocked.append((x - trunk_width / 2 - HALO_UM, y - trunk_height / 2 - HALO_UM,
                        x + trunk_width / 2 + HALO_UM, y + trunk_height / 2 + HALO_UM))

    # keep-outs of the spares themselves: the above, the held slice registers
    # with room for the larger capture flop and a site each side, the core edge
    keepouts = list(blocked)
    held = 0
    for name, master, x, y, fixed in cells:
        if fixed and not IS_MACRO.match(master):
            keepouts.append((x - site, y, x + sizes["sg13g2_sdfrbpq_2"][0] + site, y + row_height))
            held += 1
    keepouts += [(core_x0 - 1, core_y0 - 1, core_x0 + EDGE_KEEP_UM, core_y1 + 1),
                 (core_x1 - EDGE_KEEP_UM, core_y0 - 1, core_x1 + 1, core_y1 + 1),
                 (core_x0 - 1, core_y0 - 1, core_x1 + 1, core_y0 + EDGE_KEEP_UM),
                 (core_x0 - 1, core_y1 - EDGE_KEEP_UM, core_x1 + 1, core_y1 + 1)]
    room = Room(rows, row_height, keepouts, cells, sizes)

    def allowed(x, y):
        margin = EDGE_KEEP_UM + 5.0
        if not (core_x0 + margin < x < core_x1 - margin and core_y0 + margin < y < core_y1 - margin):
            return False
        return not any(x0 - 5.0 < x < x1 + 5.0 and y0 - 5.0 < y < y1 + 5.0 for x0, y0, x1, y1 in blocked)

    # Global placement leaves some cells over a macro, its halo or the gutter,
    # where legalization will not keep them, so these count at the nearest
    # free point of the core.
    hard = macros + blockages

    def legal(x, y):
        if not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in hard):
            return x, y
        candidates = []
        for x0, y0, x1, y1 in hard:
            if x0 < x < x1 and y0 < y < y1:
                candidates += [(x0, y), (x1, y), (x, y0), (x, y1)]
        candidates = [(px, py) for px, py in candidates if core_x0 <= px <= core_x1 - site
                      and core_y0 <= py <= core_y1 - row_height
                      and not any(x0 < px < x1 and y0 < py < y1 for x0, y0, x1, y1 in hard)]
        if not candidates:
            sys.exit(f"plan: no free point of the core near {x:.2f} {y:.2f}")
        return min(candidates, key=lambda point: abs(point[0] - x) + abs(point[1] - y))

    logic = []
    moved = 0
    for name, master, x, y, fixed in cells:
        if not NOT_LOGIC.match(master) and not IS_MACRO.match(master):
            logic.append((name, *legal(x, y)))
            moved += logic[-1][1:] != (x, y)

    # base checkerboard over the core outside the macros and keep-outs: each
    # kind alone is a square lattice turned by 45 degrees, whose farthest point
    # is one pitch away
    column_x = min(box[0] for box in macros)
    clusters = []
    columns = int((core_x1 - core_x0) / PITCH_UM) + 1
    lines = int((core_y1 - core_y0) / PITCH_UM) + 1
    # points one step outside the region are moved onto its edge
    low_x, high_x = core_x0 + EDGE_KEEP_UM + 5.0, core_x1 - EDGE_KEEP_UM - 5.0
    low_y, high_y = core_y0 + EDGE_KEEP_UM + 5.0, core_y1 - EDGE_KEEP_UM - 5.0
    for j in range(-1, lines + 1):
        for i in range(-1, columns + 1):
            x = min(max(core_x0 + (i + 0.5) * PITCH_UM, low_x), high_x)
            y = min(max(core_y0 + (j + 0.5) * PITCH_UM, low_y), high_y)
            kind = "GR"[(i + j) % 2]
            twin = any(k == kind and abs(x - cx) + abs(y - cy) < PITCH_UM / 2 for o, k, cx, cy in clusters)
            if allowed(x, y) and not twin:
                clusters.append(["base", kind, x, y])

    # channels between facing macros: rows along each channel at half the
    # pitch, kinds alternating, two rows where the channel is taller than the
    # pitch; the lattice serves the bands by the core edges
    edges = sorted([core_y0 - HALO_UM] + [box[1] for box in macros] + [box[3] for box in macros] + [core_y1 + HALO_UM])
    for bottom, top in zip(edges[0::2], edges[1::2]):
        height = top - bottom
        if height < 20.0 or bottom == core_y0 - HALO_UM or top == core_y1 + HALO_UM:
            continue
        centres = [bottom + height / 2] if height <= PITCH_UM else [bottom + height / 4, top - height / 4]
        for line, y in enumerate(centres):
            for i in range(int((core_x1 - column_x) / (PITCH_UM / 2)) + 1):
                x = column_x + 5.0 + (i + 0.5 * line) * PITCH_UM / 2
                if allowed(x, y):
                    clusters.append(["channel", "GR"[(i + line) % 2], x, y])

    # no cluster where no logic cell is within a pitch
    clusters = [item for item in clusters
                if any(abs(item[2] - x) + abs(item[3] - y) <= PITCH_UM for name, x, y in logic)]

    # denser where late changes are likeliest: the half-offset lattice over the unit's cells
    for label, prefixes in DENSE_UNITS:
        xs = sorted(x for name, x, y in logic if name.startswith(prefixes))
        ys = sorted(y for name, x, y in logic if name.startswith(prefixes))
        if not xs:
            sys.exit(f"plan: no cells of {', '.join(prefixes)} in the layout")
        low, high = DENSE_QUANTILES
        box = (xs[int(low * len(xs))], ys[int(low * len(ys))], xs[int(high * len(xs))], ys[int(high * len(ys))])
        for j in range(lines):
            for i in range(columns):
                x = core_x0 + (i + 1.0) * PITCH_UM
                y = core_y0 + (j + 1.0) * PITCH_UM
                inside = box[0] - PITCH_UM / 2 <= x <= box[2] + PITCH_UM / 2 and box[1] - PITCH_UM / 2 <= y <= box[3] + PITCH_UM / 2
                if inside and allowed(x, y):
                    clusters.append([label, "GR"[(i + j) % 2], x, y])

    # cover what the grid leaves beyond a pitch near the macros and the edges
    pitch_reach = PITCH_UM
    grid_x = [core_x0 + 5 * k for k in range(int((core_x1 - core_x0) / 5))]
    grid_y = [core_y0 + 5 * k for k in range(int((core_y1 - core_y0) / 5))]
    for kind in "GR":
        beyond = None
        while True:
            points = [(x, y) for origin, k, x, y in clusters if k == kind]
            far = [(min(abs(x - px) + abs(y - py) for px, py in points), name, x, y) for name, x, y in logic]
            far = [item for item in far if item[0] > pitch_reach]
            if not far:
                break
            # an edge point that takes no cell in moves nothing further
            if beyond is not None and len(far) >= beyond:
                sys.exit(f"plan: {len(far)} logic cells stay beyond {pitch_reach} um of a {kind} cluster")
            beyond = len(far)
            distance, name, x, y = max(far)
            near = [(fx, fy) for d, n, fx, fy in far if abs(fx - x) + abs(fy - y) <= pitch_reach / 2]
            cx = sum(p[0] for p in near) / len(near)
            cy = sum(p[1] for p in near) / len(near)
            candidates = sorted(((abs(cx - gx) + abs(cy - gy), gx, gy)
                                 for gx in grid_x for gy in [cy] if allowed(gx, gy)), key=lambda item: item[0])
            if not candidates or candidates[0][0] > pitch_reach / 2:
                candidates = sorted(((abs(cx - gx) + abs(cy - gy), gx, gy)
                                     for gx in grid_x for gy in grid_y if allowed(gx, gy)), key=lambda item: item[0])
            if not candidates:
                sys.exit(f"plan: no place for a {kind} cluster near {name}")
            clusters.append(["edge", kind, candidates[0][1], candidates[0][2]])

    # Cells are not legal yet, so a cluster must find its own area free within
    # the radius of its point, after the placed cells and the clusters before
    # it. Where not, the point moves by the least distance that gives it room.
    def area(kind):
        total = sum(sizes[f"sg13g2_tie{level}"][0] * row_height for level in ("lo", "hi"))
        return total + sum(sizes[master][0] * sizes[master][1] for master, count, pins in MIX[kind] for _ in range(count))

    steps = [(dx, dy) for dx in range(-int(NUDGE_UM), int(NUDGE_UM) + 1, 5)
             for dy in range(-int(NUDGE_UM), int(NUDGE_UM) + 1, 5) if abs(dx) + abs(dy) <= NUDGE_UM]
    steps.sort(key=lambda step: (abs(step[0]) + abs(step[1]), step))
    least_room = None
    for cluster in clusters:
        origin, kind, x, y = cluster
        need = area(kind)
        for dx, dy in steps:
            if not allowed(x + dx, y + dy):
                continue
            bins = room.around(x + dx, y + dy)
            free = sum(value for key, value in bins)
            if free >= need:
                # the cluster takes its area from the freest bins first
                for key, value in sorted(bins, key=lambda item: -item[1]):
                    taken = min(value, need)
                    room.free[key] -= taken
                    need -= taken
                    if need <= 0:
                        break
                if least_room is None or free < least_room[0]:
                    least_room = (free, area(kind))
                if dx or dy:
                    cluster[0] = origin + "-moved"
                cluster[2], cluster[3] = x + dx, y + dy
                break
        else:
            sys.exit(f"plan: no room for a {kind} cluster within {NUDGE_UM} um of {x:.2f} {y:.2f}")

    # names and spares
    print("# generated by flow/spare_plan.py from the globally placed layout; do not edit")
    print(f"reach_um {REACH_UM}")
    print(f"pitch_um {PITCH_UM}")
    print(f"radius_um {RADIUS_UM}")
    spare_count = 0
    for index, (origin, kind, x, y) in enumerate(clusters):
        print(f"cluster c{index:03d} {kind} {origin} {x:.2f} {y:.2f}")
    for index, (origin, kind, x, y) in enumerate(clusters):
        cluster = f"c{index:03d}"
        load = {"lo": 0, "hi": 0}
        number = 0
        for master, count, pins in MIX[kind]:
            for _ in range(count):
                ties = " ".join(f"{pin}={level}" for pin, level in pins.items())
                print(f"spare spare_{cluster}_{number:02d} {master} {cluster} {ties}")
                for level in pins.values():
                    load[level] += 1
                number += 1
                spare_count += 1
        for level in ("lo", "hi"):
            if load[level] > TIE_FANOUT:
                sys.exit(f"plan: cluster {cluster} ties {load[level]} inputs {level}, over {TIE_FANOUT}")
            print(f"tie tie_{cluster}_{level} sg13g2_tie{level} {cluster} spare_{cluster}_{level} {load[level]}")

    origins = {}
    for origin, kind, x, y in clusters:
        origins[origin] = origins.get(origin, 0) + 1
    print(f"plan: {len(clusters)} clusters ({', '.join(f'{key} {value}' for key, value in sorted(origins.items()))}), "
          f"{spare_count} spares, {2 * len(clusters)} tie cells; {len(logic)} logic cells ({moved} off the macros "
          f"and blockages), {held} held cells, "
          f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um; least room {least_room[0]:.0f} um2 "
          f"for {least_room[1]:.0f} um2", file=sys.stderr)


if __name__ == "__main__":
    main()
