#!/usr/bin/env python3
"""Spare-cell plan of release 1.2, from the routed layout of release 1.1.

Writes the cluster points and every spare with the tie level of each input.
The derivation of the pitch, the reach and the mix is in the physical design
document, section Spare cells.
"""
import argparse
import re
import sys

PITCH_UM = 125.0
REACH_UM = 165.0
RADIUS_UM = 40.0
NUDGE_UM = 30.0
EDGE_KEEP_UM = 10.0
HALO_UM = 10.0
DENSE_UNITS = (("cfg", ("u_cfg_regs.", "u_cfg_port.")), ("cache", ("u_cache_ctrl.",)))
DENSE_QUANTILES = (0.1, 0.9)

# cluster kinds: kit cell, count and the tie level of each input pin
# Inputs sit at their non-controlling level (NAND inputs high, NOR inputs low,
# the AND-OR and OR-AND side input so that the gate reduces to a NAND or NOR),
# so a spare used with fewer inputs leaves the rest where they are. Each tie
# cell then carries exactly 8, the fanout limit.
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

NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|tie)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;(]*\( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units))
    return rows, cells


def fill_runs(cells, sizes, keepouts):
    """Runs of abutting fill cells by row, split at the keep-outs."""
    by_row = {}
    for name, master, x, y in cells:
        if master.startswith("sg13g2_fill_"):
            width, height = sizes[master]
            if not any(x < bx1 and x + width > bx0 and y < by1 and y + height > by0 for bx0, by0, bx1, by1 in keepouts):
                by_row.setdefault(round(y, 2), []).append((round(x, 2), round(x + width, 2)))
    runs = {}
    for y, spans in by_row.items():
        spans.sort()
        merged = [list(spans[0])]
        for x0, x1 in spans[1:]:
            if abs(x0 - merged[-1][1]) < 0.001:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        runs[y] = merged
    return runs


def take_span(runs, tx, ty, width, site):
    """The nearest free span to (tx, ty) as the ECO takes it, removed from the runs; its distance."""
    best = None
    for y, spans in runs.items():
        if abs(y - ty) > RADIUS_UM:
            continue
        for index, (x0, x1) in enumerate(spans):
            if x1 - x0 < width - 0.001:
                continue
            x = min(max(tx, x0), x1 - width)
            x = x0 + int((x - x0) / site + 1e-6) * site
            cost = abs(x - tx) + abs(y - ty)
            if best is None or cost < best[0]:
                best = (cost, y, index, x)
    if best is None or best[0] > RADIUS_UM:
        return None
    cost, y, index, x = best
    x0, x1 = runs[y][index]
    runs[y][index:index + 1] = [span for span in ([x0, x], [x + width, x1]) if span[1] - span[0] > 0.001]
    return cost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs, for sizes")
    arguments = parser.parse_args()

    lef = "".join(open(path).read() for path in arguments.lef)
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.S)}
    row_height = sizes["sg13g2_inv_1"][1]
    rows, cells = read_def(arguments.def_file)
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[1] for row in rows) + row_height

    # macros with halo, and the gutter east of the column
    blocked = []
    for name, master, x, y in cells:
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            blocked.append((x - HALO_UM, y - HALO_UM, core_x1, y + height + HALO_UM))
    for name, master, x, y in cells:
        if name.startswith("u_clk_trunk"):
            width, height = sizes[master]
            blocked.append((x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM))

    # keep-outs of the spares themselves: the above, planned slice sites with
    # room for the larger capture flop and a site each side, the core edge
    site = 0.48
    keepouts = list(blocked)
    for line in open(arguments.sites):
        name, x, y = line.split()
        x, y = float(x), float(y)
        keepouts.append((x - site, y, x + sizes["sg13g2_sdfrbpq_2"][0] + site, y + row_height))
    keepouts += [(core_x0 - 1, core_y0 - 1, core_x0 + EDGE_KEEP_UM, core_y1 + 1),
                 (core_x1 - EDGE_KEEP_UM, core_y0 - 1, core_x1 + 1, core_y1 + 1),
                 (core_x0 - 1, core_y0 - 1, core_x1 + 1, core_y0 + EDGE_KEEP_UM),
                 (core_x0 - 1, core_y1 - EDGE_KEEP_UM, core_x1 + 1, core_y1 + 1)]
    runs = fill_runs(cells, sizes, keepouts)

    def allowed(x, y):
        margin = EDGE_KEEP_UM + 5.0
        if not (core_x0 + margin < x < core_x1 - margin and core_y0 + margin < y < core_y1 - margin):
            return False
        return not any(x0 - 5.0 < x < x1 + 5.0 and y0 - 5.0 < y < y1 + 5.0 for x0, y0, x1, y1 in blocked)

    logic = [(name, x, y) for name, master, x, y in cells
             if not NOT_LOGIC.match(master) and not master.startswith("RM_IHPSG13")]

    # base checkerboard west of the column: each kind alone is a square
    # lattice turned by 45 degrees, whose farthest point is one pitch away
    column_x = min(x for name, master, x, y in cells if master.startswith("RM_IHPSG13")) - HALO_UM
    clusters = []
    columns = int((column_x - core_x0) / PITCH_UM) + 1
    lines = int((core_y1 - core_y0) / PITCH_UM) + 1
    # points one step outside the region are moved onto its edge
    low_x, high_x = core_x0 + EDGE_KEEP_UM + 5.0, column_x - 5.0
    low_y, high_y = core_y0 + EDGE_KEEP_UM + 5.0, core_y1 - EDGE_KEEP_UM - 5.0
    for j in range(-1, lines + 1):
        for i in range(-1, columns + 1):
            x = min(max(core_x0 + (i + 0.5) * PITCH_UM, low_x), high_x)
            y = min(max(core_y0 + (j + 0.5) * PITCH_UM, low_y), high_y)
            kind = "GR"[(i + j) % 2]
            twin = any(k == kind and abs(x - cx) + abs(y - cy) < PITCH_UM / 2 for o, k, cx, cy in clusters)
            if allowed(x, y) and not twin:
                clusters.append(["base", kind, x, y])

    # channels beside the column: rows along each channel at half the pitch,
    # kinds alternating, two rows where the channel is taller than the pitch
    macros = [box for box in blocked if box[2] == core_x1]
    edges = sorted([core_y0 - HALO_UM] + [box[1] for box in macros] + [box[3] for box in macros] + [core_y1 + HALO_UM])
    for bottom, top in zip(edges[0::2], edges[1::2]):
        height = top - bottom
        if height < 20.0:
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
    for kind in "GR":
        while True:
            points = [(x, y) for origin, k, x, y in clusters if k == kind]
            far = [(min(abs(x - px) + abs(y - py) for px, py in points), name, x, y) for name, x, y in logic]
            far = [item for item in far if item[0] > pitch_reach]
            if not far:
                break
            distance, name, x, y = max(far)
            near = [(fx, fy) for d, n, fx, fy in far if abs(fx - x) + abs(fy - y) <= pitch_reach / 2]
            cx = sum(p[0] for p in near) / len(near)
            cy = sum(p[1] for p in near) / len(near)
            candidates = sorted(((abs(cx - gx) + abs(cy - gy), gx, gy)
                                 for gx in [core_x0 + 5 * k for k in range(int((core_x1 - core_x0) / 5))]
                                 for gy in [cy] if allowed(gx, gy)), key=lambda item: item[0])
            if not candidates or candidates[0][0] > pitch_reach / 2:
                candidates = sorted(((abs(cx - gx) + abs(cy - gy), gx, gy)
                                     for gx in [core_x0 + 5 * k for k in range(int((core_x1 - core_x0) / 5))]
                                     for gy in [core_y0 + 5 * k for k in range(int((core_y1 - core_y0) / 5))]
                                     if allowed(gx, gy)), key=lambda item: item[0])
            clusters.append(["edge", kind, candidates[0][1], candidates[0][2]])

    # every cluster must fit in the fill runs within the radius of its point,
    # ties first and then the widest cells, as the ECO takes them; where not,
    # the point moves by the least distance that makes it fit
    def fits(kind, x, y, trial):
        widths = [sizes[f"sg13g2_tie{level}"][0] for level in ("lo", "hi")]
        widths += sorted((sizes[master][0] for master, count, pins in MIX[kind] for _ in range(count)), reverse=True)
        return all(take_span(trial, x, y, width, site) is not None for width in widths)

    steps = [(dx, dy) for dx in range(-int(NUDGE_UM), int(NUDGE_UM) + 1, 5)
             for dy in range(-int(NUDGE_UM), int(NUDGE_UM) + 1, 5) if abs(dx) + abs(dy) <= NUDGE_UM]
    steps.sort(key=lambda step: (abs(step[0]) + abs(step[1]), step))
    for cluster in clusters:
        origin, kind, x, y = cluster
        for dx, dy in steps:
            trial = {row: [list(span) for span in spans] for row, spans in runs.items()
                     if abs(row - (y + dy)) <= RADIUS_UM}
            if allowed(x + dx, y + dy) and fits(kind, x + dx, y + dy, trial):
                runs.update(trial)
                if dx or dy:
                    cluster[0] = origin + "-moved"
                cluster[2], cluster[3] = x + dx, y + dy
                break
        else:
            sys.exit(f"plan: no room for a {kind} cluster within {NUDGE_UM} um of {x:.2f} {y:.2f}")

    # names and spares
    print("# generated by eco/spare_cells/plan.py from the routed layout of release 1.1; do not edit")
    print(f"reach_um {REACH_UM}")
    print(f"pitch_um {PITCH_UM}")
    print(f"radius_um {RADIUS_UM}")
    spare_count = 0
    for index, (origin, kind, x, y) in enumerate(clusters):
        cluster = f"c{index:03d}"
        print(f"cluster {cluster} {kind} {origin} {x:.2f} {y:.2f}")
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
    print(f"# {len(clusters)} clusters, {spare_count} spares, {2 * len(clusters)} tie cells, "
          f"{len(logic)} logic cells", file=sys.stderr)


if __name__ == "__main__":
    main()
