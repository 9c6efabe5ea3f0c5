#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py --build build/flow --config flow/config.mk [--def FILE] [--plan FILE]
Exit status 1 on any fault; every check that cannot run is a fault too.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
# outline target of each release: the specification's 3:2 core, or the
# second chip's 2:1 slot, which fixes the die
OUTLINES = {"4.1": ("core", 1.5), "5.0": ("die", 2.0)}
HALO = 10.0
GUTTER = (35.0, 45.0)
ORIENTATIONS = {0: "N", 1: "FS", 2: "N", 3: "FS"}
CHAINS = 8
ROW = 3.78


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    design["die"] = [value / units for value in box]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)
    design["row_y"] = sorted({int(y) / units for _, y in rows})
    design["row_x"] = min(int(x) / units for x, _ in rows)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][clean(name)] = (master, int(x) / units, int(y) / units, orient, status)
        elif entry.strip().startswith("-"):
            words = entry.split()
            design["components"][clean(words[1])] = (words[2], None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, net, layer, x, y = match.groups()
            design["pins"][clean(name)] = (clean(net), layer, int(x) / units, int(y) / units)
        elif entry.strip().startswith("-"):
            words = entry.split()
            design["pins"][clean(words[1])] = (clean(words[4]), None, None, None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["nets"][clean(match.group(1))] = [(clean(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])]
    return design


def read_lef_sizes(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs[macro].add(pin)
    return sizes, outputs


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_slice_plan(path, sites_path):
    planned = re.findall(r"^\s+\{(\S+)\}\s+\w+\s+-?[\d.]+\s+-?[\d.]+", open(path).read(), re.M)
    sites = {}
    for line in open(sites_path):
        name, x, y = line.split()
        sites[name] = (float(x), float(y))
    missing = [name for name in planned if name not in sites]
    if missing:
        raise SystemExit(f"{len(missing)} planned slice registers have no resolved site, such as {missing[0]}")
    return [(name, *sites[name]) for name in planned]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--plan", default="flow/slice_plan.tcl")
    arguments = parser.parse_args()
    faults = []
    notes = []

    def fault(text):
        faults.append(text)

    results = os.path.join(arguments.build, "results")
    placed = read_def(arguments.def_file or os.path.join(results, "3_place.def"))
    floorplan = read_def(arguments.floorplan_def or os.path.join(results, "2_floorplan.def"))
    settings = read_config(arguments.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms/ihp-sg13g2")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
    sizes, outputs = read_lef_sizes([os.path.join(platform, "lef/sg13g2_stdcell.lef"), sram_lef])
    plan = read_slice_plan(arguments.plan, os.path.join(arguments.build, "reports/slice_sites.txt"))

    unplaced = [name for name, entry in placed["components"].items() if entry[4] == "UNPLACED"]
    if unplaced:
        fault(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    placed["components"] = {name: entry for name, entry in placed["components"].items() if entry[4] != "UNPLACED"}

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        fault(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    if settings.get("MIN_ROUTING_LAYER") not in {"Metal1", "Metal2"}:
        fault(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    supplies = {"VDD", "VSS"}
    placed["pins"] = {name: entry for name, entry in placed["pins"].items() if name not in supplies}
    for name, (net, layer, x, y) in placed["pins"].items():
        if layer is None:
            fault(f"pin {name} is not placed")
        elif layer not in {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}:
            fault(f"pin {name} is on {layer}")

    # outline and utilization at the floorplan, scan flops counted
    row_ys = floorplan["row_y"]
    core_x0, core_y0 = floorplan["row_x"], row_ys[0]
    core_y1 = row_ys[-1] + ROW
    die_x1, die_y1 = floorplan["die"][2], floorplan["die"][3]
    core_x1 = core_x0 + max(int(count) for count in re.findall(
        r"^ROW \S+ \S+ \d+ \d+ \S+ DO (\d+)", open(arguments.floorplan_def or os.path.join(results, "2_floorplan.def")).read(), re.M)) * 0.48
    core_w, core_h = core_x1 - core_x0, core_y1 - core_y0
    release = settings.get("OUTLINE_RELEASE")
    if release not in OUTLINES:
        fault(f"OUTLINE_RELEASE {release} has no outline target")
    else:
        basis, target = OUTLINES[release]
        width, height = (die_x1, die_y1) if basis == "die" else (core_w, core_h)
        if abs(width / height - target) > 0.01 * target:
            fault(f"{basis} outline {width:.1f} x {height:.1f} um is {width / height:.3f}:1, not {target}:1")
    cell_area = macro_area = 0.0
    for master, *_ in floorplan["components"].values():
        if master not in sizes:
            fault(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master.startswith("RM_"):
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_w * core_h)
    notes.append(f"floorplan: die {die_x1:.2f} x {die_y1:.2f} um, core {core_w:.2f} x {core_h:.2f} um, "
                 f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fault(f"utilization at floorplan is {100 * utilization:.1f}%, not near {100 * UTILIZATION:.0f}%")

    # macros: one column near the east edge, banks 0 to 3 from north to south
    macros = {}
    for name, (master, x, y, orient, status) in placed["components"].items():
        if master.startswith("RM_"):
            match = re.search(r"u_bank(\d)", name)
            if not match:
                fault(f"macro {name} belongs to no bank")
                continue
            width, height = sizes[master]
            macros[int(match.group(1))] = (name, x, y, x + width, y + height, orient, status)
    arrangement = settings.get("MACRO_ARRANGEMENT")
    if sorted(macros) != [0, 1, 2, 3]:
        fault(f"banks found: {sorted(macros)}")
    elif arrangement not in {"column", "adjacent", "apart"}:
        fault(f"MACRO_ARRANGEMENT {arrangement} is not known")
    else:
        for bank, (name, x0, y0, x1, y1, orient, status) in macros.items():
            if orient != ORIENTATIONS[bank]:
                fault(f"bank {bank} is placed {orient}, not {ORIENTATIONS[bank]}")
            if status not in {"FIXED", "FIRM"}:
                fault(f"bank {bank} is {status}")
        east = [0, 1, 2, 3] if arrangement == "column" else [0, 1]
        for bank in east:
            gutter = core_x1 - macros[bank][3]
            if not GUTTER[0] <= gutter <= GUTTER[1]:
                fault(f"bank {bank} leaves a gutter of {gutter:.1f} um to the east core edge")
        if arrangement == "apart":
            for bank in (2, 3):
                gutter = macros[bank][1] - core_x0
                if not GUTTER[0] <= gutter <= GUTTER[1]:
                    fault(f"bank {bank} leaves a gutter of {gutter:.1f} um to the west core edge")
        if arrangement == "column":
            if len({round(m[1], 2) for m in macros.values()}) != 1:
                fault("the banks do not stand in one column")
            if not macros[0][2] > macros[1][2] > macros[2][2] > macros[3][2]:
                fault("the banks are not ordered 0 to 3 from north to south")
        else:
            if round(macros[0][1], 2) != round(macros[1][1], 2) or round(macros[2][1], 2) != round(macros[3][1], 2):
                fault("a pair does not stand in one column")
            if not macros[2][1] < macros[0][1]:
                fault("banks 2 and 3 do not stand west of banks 0 and 1")
            if round(macros[0][2], 2) != round(macros[2][2], 2) or round(macros[1][2], 2) != round(macros[3][2], 2):
                fault("the pairs do not stand at one height")
            if not macros[0][2] > macros[1][2]:
                fault("bank 0 does not stand north of bank 1")

    # keep-outs: no cell within the halo of a macro or in the east gutter
    if macros:
        column_x1 = max(m[3] for m in macros.values())
        keepouts = [(m[1] - HALO, m[2] - HALO, m[3] + HALO, m[4] + HALO) for m in macros.values()]
        keepouts.append((column_x1, core_y0, core_x1, core_y1))
        if settings.get("MACRO_ARRANGEMENT") == "apart":
            keepouts.append((core_x0, core_y0, min(m[1] for m in macros.values()), core_y1))
        intruders = 0
        for name, (master, x, y, orient, status) in placed["components"].items():
            if master.startswith("RM_") or master not in sizes:
                continue
            width, height = sizes[master]
            if any(overlaps((x + 0.001, y + 0.001, x + width - 0.001, y + height - 0.001), box) for box in keepouts):
                intruders += 1
                if intruders <= 5:
                    fault(f"{name} lies in a macro keep-out or the gutter")
        if intruders > 5:
            fault(f"{intruders} cells in all lie in keep-outs")

    # pins by edge
    # fill port west of bank 0 (of the westmost macro where the pairs stand side
    # by side), keyer by the window of KEYER_WINDOW
    column_x0 = min(m[1] for m in macros.values()) if macros else 0
    if settings.get("MACRO_ARRANGEMENT") == "apart" and 0 in macros:
        column_x0 = macros[0][1]
    windows = {"middle": (2, 4, 1, 2), "channel": (1, 4, 0, 2)}
    keyer = settings.get("KEYER_WINDOW")
    if len(macros) != 4:
        middle = (0, die_y1)
    elif keyer in windows:
        low_bank, low_edge, high_bank, high_edge = windows[keyer]
        middle = (macros[low_bank][low_edge], macros[high_bank][high_edge])
    elif keyer == "south":
        middle = (core_y0, macros[1][2])
    else:
        fault(f"KEYER_WINDOW {keyer} is not known")
        middle = (0, 0)
    for name, (net, layer, x, y) in placed["pins"].items():
        if layer is None:
            continue
        north, south, west, east = y >= die_y1 - 1, y <= 1, x <= 1, x >= die_x1 - 1
        if name.startswith("fs_"):
            good = north and column_x0 - 310 <= x <= column_x0
        elif name.startswith("px_"):
            good = east and middle[0] <= y <= middle[1]
        elif name.startswith("cfg_") or name == "field_start":
            good = west
        elif name == "clk":
            rule = settings.get("CLOCK_PIN", "centre")
            if rule == "sinks":
                # clear of every macro column with its keep-out
                good = south and not any(m[1] - HALO < x < m[3] + HALO for m in macros.values())
            else:
                clock_x = die_x1 / 2
                if rule == "middle" and len(macros) == 4:
                    clock_x = (macros[2][3] + macros[0][1]) / 2
                good = south and abs(x - clock_x) <= 2
        elif name in {"rst_n", "test_mode", "scan_en"} or name.startswith("scan_"):
            good = south or west
        else:
            good = False
        if not good:
            fault(f"pin {name} at ({x:.1f}, {y:.1f}) is off its edge")

    # scan chains, traced through buffers from each scan_in to its scan_out
    masters = {name: entry[0] for name, entry in placed["components"].items()}
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    port_net = {name: entry[0] for name, entry in placed["pins"].items()}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            if pin in outputs.get(masters.get(inst, ""), ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    # repair may rebuffer a chain link with buffers, delay cells or inverter pairs
    def through(inst):
        master = masters[inst]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return net_of.get((inst, "X")), 0
        if re.match(r"sg13g2_inv_", master):
            return net_of.get((inst, "Y")), 1
        return None, 0

    def reached(net, pin_name):
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            current, parity = queue.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            for inst, pin in loads[current]:
                if pin == pin_name and masters[inst].startswith("sg13g2_sdfrbpq"):
                    if not parity:
                        found.append(inst)
                    continue
                following, flip = through(inst)
                if following:
                    queue.append((following, parity ^ flip))
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            ports = [name for name, port in port_net.items() if port == net]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source, _pin = driver[net]
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdfrbpq")}

    # spare flops have their clock on a low tie, so no chain can use them
    def clock_tied_low(inst):
        net = net_of.get((inst, "CLK"))
        return net in driver and masters.get(driver[net][0], "").startswith("sg13g2_tielo")

    spare_flops = {name for name in flops if clock_tied_low(name)}
    flops -= spare_flops
    if spare_flops:
        notes.append(f"{len(spare_flops)} spare flops with their clock tied low, left off the chains")
    if not flops:
        fault("no scan flops in the design")
    if any(re.match(r"sg13g2_dfrbp", master) for master in masters.values()):
        fault("plain flops are left in the design")
    stitched = set()
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            fault(f"chain {chain} has no scan ports")
            continue
        members, net = [], start
        while True:
            nexts = reached(net, "SCD")
            if len(nexts) > 1:
                fault(f"chain {chain} forks after {members[-1] if members else 'scan_in'}")
                break
            if not nexts:
                break
            inst = nexts[0]
            if inst in stitched:
                fault(f"chain {chain} loops at {inst}")
                break
            members.append(inst)
            stitched.add(inst)
            net = net_of.get((inst, "Q"))
        if not members:
            fault(f"chain {chain} is empty")
            continue
        tail = net_of.get((members[-1], "Q"))
        ends = {(tail, 0)}
        queue = [(tail, 0)]
        while queue:
            current, parity = queue.pop()
            for inst, pin in loads[current]:
                following, flip = through(inst)
                if following and (following, parity ^ flip) not in ends:
                    ends.add((following, parity ^ flip))
                    queue.append((following, parity ^ flip))
        ends = {net for net, parity in ends if not parity}
        if end not in ends:
            fault(f"chain {chain} does not end on scan_out[{chain}]")
        clocks = {clock_of(inst) for inst in members}
        if len(clocks) != 1 or None in clocks:
            fault(f"chain {chain} mixes or loses clocks: {sorted(map(str, clocks))}")
        if re.search(r"\.stage1(\$|$)", members[-1]):
            fault(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        notes.append(f"chain {chain}: {len(members)} flops on {'/'.join(map(str, clocks))}")
    missed = flops - stitched
    if missed:
        fault(f"{len(missed)} scan flops are on no chain, such as {sorted(missed)[0]}")
    # an antenna diode on the port net is no load of the tree
    scan_enable = port_net.get("scan_en")
    scan_loads = [inst for inst, _ in loads.get(scan_enable, []) if not masters[inst].startswith("sg13g2_antenna")]
    if scan_enable is None or len(scan_loads) > 8 or not all(masters[inst].startswith("sg13g2_buf") for inst in scan_loads):
        fault("scan_en does not feed a buffer tree")

    # slice registers within two rows of their sites; the sideways shift is reported
    index = {re.sub(r"\$.*$", "", name): name for name in placed["components"]}
    far = 0
    shift = 0.0
    for name, x, y in plan:
        if name not in index:
            fault(f"slice register {name} is not in the design")
            continue
        _, px, py, *_ = placed["components"][index[name]]
        shift = max(shift, abs(px - x))
        if abs(py - y) > 2 * ROW + 0.01:
            far += 1
    if not plan:
        fault("the slice plan is empty")
    elif far:
        fault(f"{far} of {len(plan)} slice registers lie more than two rows from their sites")
    notes.append(f"slices: {len(plan) - far} of {len(plan)} within two rows of their sites, largest sideways shift {shift:.1f} um")

    for note in notes:
        print(note)
    for text in faults:
        print(f"FAULT {text}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
