#!/usr/bin/env python3
"""Bad copies of the routed design's files for the own checks, which must fail on them."""
import re
import sys

ROW = 3.78
SITE = 0.48
TARGET = 0.53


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


def core_first(def_in, def_out, aspect, outline):
    """The die that a core derived at the aspect from the netlist's area at the
    target utilization gives, as the floorplan derived it before 5.0: the
    floorplan's DIEAREA is replaced, rows and cells stay."""
    text = open(def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    report = dict(line.split(None, 1) for line in open(outline) if line.strip())
    area = (float(report["cell_area_um2"]) + float(report["macro_area_um2"])) / TARGET
    margin = float(report["core_area"].split()[0])
    height = round((area / aspect) ** 0.5 / ROW) * ROW
    width = round(area / height / SITE) * SITE
    die = (width + 2 * margin, height + 2 * margin)
    line = f"DIEAREA ( 0 0 ) ( {round(die[0] * units)} {round(die[1] * units)} ) ;"
    text, count = re.subn(r"^DIEAREA .*;$", line, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"perturb: no DIEAREA in {def_in}")
    open(def_out, "w").write(text)
    print(f"perturb: die of a {aspect}:1 core, {die[0]:.2f} x {die[1]:.2f} um")


def main():
    action = sys.argv[1]
    if action == "slice":
        shift_slice_register(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]))
    elif action == "spef":
        load_clock_trunk(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif action == "config":
        bad_config(sys.argv[2], sys.argv[3])
    elif action == "core_first":
        core_first(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
    else:
        raise SystemExit(f"perturb: unknown action {action}")


if __name__ == "__main__":
    main()
