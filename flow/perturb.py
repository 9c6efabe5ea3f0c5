#!/usr/bin/env python3
"""Bad copies of the routed design's files for the own checks, which must fail on them."""
import re
import sys


def shift_slice_register(def_in, def_out, register, axis, rows):
    text = open(def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- " + re.escape(register) + r"\S* \S+.*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)", re.M)
    step = round(rows * 3.78 * units)

    def shifted(match):
        x, y = int(match.group(2)), int(match.group(3))
        return match.group(1) + (f"{x + step} {y}" if axis == "x" else f"{x} {y + step}")

    text, count = pattern.subn(shifted, text, count=1)
    if count != 1:
        raise SystemExit(f"perturb: {register} not found in {def_in}")
    open(def_out, "w").write(text)


def load_clock_trunk(spef_in, spef_out, net, factor):
    names = {net}
    for line in open(spef_in):
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
            names.add(fields[0])
        if line.startswith("*D_NET"):
            break
    out = open(spef_out, "w")
    inside = False
    section = ""
    found = False
    for line in open(spef_in):
        if line.startswith("*D_NET "):
            inside = line.split()[1] in names
            found = found or inside
        if inside and line.startswith("*"):
            section = line.split()[0]
        fields = line.split()
        if inside and section == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
    out.close()
    if not found:
        raise SystemExit(f"perturb: net {net} not in {spef_in}")


def bad_config(config_in, config_out):
    text = open(config_in).read()
    text, count = re.subn(r"^export DIE_ASPECT = .*$", "export DIE_ASPECT = 1.2", text, flags=re.M)
    if count != 1:
        raise SystemExit("perturb: no DIE_ASPECT line")
    open(config_out, "w").write(text)


def core_first(def_in, def_out, aspect):
    """The die that a core derived at the aspect gives, for the same core area
    and margin: the floorplan's DIEAREA is replaced, rows and cells stay."""
    text = open(def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    ys = sorted({int(row[1]) for row in rows})
    row_height = ys[1] - ys[0]
    site = int(rows[0][4])
    y1 = ys[-1] + row_height
    area = (x1 - x0) * (y1 - y0)
    height = round((area / aspect) ** 0.5 / row_height) * row_height
    width = round(area / height / site) * site
    die = f"DIEAREA ( 0 0 ) ( {width + 2 * x0} {height + 2 * y0} ) ;"
    text, count = re.subn(r"^DIEAREA .*;$", die, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"perturb: no DIEAREA in {def_in}")
    open(def_out, "w").write(text)
    print(f"perturb: die of a {aspect}:1 core, {(width + 2 * x0) / units:.2f} x {(height + 2 * y0) / units:.2f} um")


def main():
    action = sys.argv[1]
    if action == "slice":
        shift_slice_register(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]))
    elif action == "spef":
        load_clock_trunk(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif action == "config":
        bad_config(sys.argv[2], sys.argv[3])
    elif action == "core_first":
        core_first(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    else:
        raise SystemExit(f"perturb: unknown action {action}")


if __name__ == "__main__":
    main()
