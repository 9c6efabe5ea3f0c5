#!/usr/bin/env python3
import re
import shutil
import sys

import check_spares as spares

SHIFT_UM = 60.0
OUTPUT_CELL, OUTPUT_PIN = "sg13g2_inv_1", "Y"


class Layout:
    def __init__(self, def_path, plan_path):
        self.plan = spares.read_plan(plan_path)
        self.components, self.connections = spares.read_def(def_path)
        self.logic = spares.logic_cells(self.components, self.plan)
        self.text = open(def_path).read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))
        self.limit = self.plan["limits"]["reach_um"]

    def section(self, name):
        start = re.search(rf"^{name} \d+ ;\n", self.text, re.M)
        end = re.search(rf"^END {name}\n", self.text, re.M)
        if not start or not end:
            raise SystemExit(f"perturb: no {name} section")
        return start.end(), end.start()

    def edit(self, name, pattern, replacement, count):
        start, end = self.section(name)
        body, done = re.subn(pattern, replacement, self.text[start:end], flags=re.M)
        if done != count:
            raise SystemExit(f"perturb: {done} matches of {pattern} in {name}, expected {count}")
        self.text = self.text[:start] + body + self.text[end:]

    def recount(self, name, step):
        self.text, done = re.subn(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) + step} ;",
                                  self.text, count=1, flags=re.M)
        if done != 1:
            raise SystemExit(f"perturb: no {name} count")

    def pins_of(self, instance):
        return [(net, pin) for net, pins in self.connections.items() for name, pin in pins if name == instance]

    def remove_spare(self, name):
        self.edit("COMPONENTS", rf"^\s*- {re.escape(name)} [^;]*;\n", "", 1)
        self.recount("COMPONENTS", -1)
        self.edit("NETS", rf"\( {re.escape(name)} \S+ \) ?", "", len(self.pins_of(name)))

    def worst(self, cell, moved=None, removed=()):
        # reach of one kind with spares moved or taken out
        points = []
        for x, y, name in spares.spare_points(self.components, self.plan)[cell]:
            if name in removed:
                continue
            points.append(moved[1] if moved and moved[0] == name else (x, y, name))
        result = spares.reach({cell: points}, self.logic, self.limit)[cell]
        return result[0], result[1]

    def write(self, path):
        open(path, "w").write(self.text)


def missing(layout):
    for name, spare in layout.plan["spares"].items():
        if layout.worst(spare["cell"], removed={name})[0] <= layout.limit:
            layout.remove_spare(name)
            print(f"perturb: missing: {name} ({spare['cell']}) removed with its {len(layout.pins_of(name))} pins")
            return
    raise SystemExit("perturb: every spare is needed for reach")


def off_cluster(layout):
    step = round(SHIFT_UM * layout.units)
    for name, spare in layout.plan["spares"].items():
        x, y = layout.components[name][1]
        point = layout.plan["clusters"][spare["cluster"]]
        sign = 1 if x >= point["x"] else -1
        target = (x + sign * SHIFT_UM, y, name)
        if layout.worst(spare["cell"], moved=(name, target))[0] > layout.limit:
            continue
        layout.edit("COMPONENTS", rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) ",
                    lambda match: f"{match.group(1)}{int(match.group(2)) + sign * step} ", 1)
        print(f"perturb: off_cluster: {name} moved {sign * SHIFT_UM:+.1f} um across, "
              f"{abs(target[0] - point['x']) + abs(y - point['y']):.2f} um from the point of {spare['cluster']}")
        return
    raise SystemExit("perturb: no spare can move without breaking reach")


def untied(layout):
    name, spare = next(iter(layout.plan["spares"].items()))
    pin, level = next(iter(spare["pins"].items()))
    net = f"{name}_{pin}_open"
    layout.edit("NETS", rf"\( {re.escape(name)} {re.escape(pin)} \) ?", "", 1)
    start, end = layout.section("NETS")
    layout.text = layout.text[:end] + f"    - {net} ( {name} {pin} ) + USE SIGNAL ;\n" + layout.text[end:]
    layout.recount("NETS", 1)
    print(f"perturb: untied: {name} {pin} moved from its {level} tie net onto {net}")


def output_connected(layout):
    name = next((name for name, spare in layout.plan["spares"].items() if spare["cell"] == OUTPUT_CELL), None)
    if name is None:
        raise SystemExit(f"perturb: no {OUTPUT_CELL} spare")
    planned = set(layout.plan["spares"]) | set(layout.plan["ties"])
    for net, pins in layout.connections.items():
        if re.fullmatch(r"_\d+_", net) and len(pins) > 1 and not any(instance in planned for instance, _ in pins):
            break
    else:
        raise SystemExit("perturb: no signal net to load")
    layout.edit("NETS", rf"^(\s*- {re.escape(net)} )", rf"\g<1>( {name} {OUTPUT_PIN} ) ", 1)
    print(f"perturb: output_connected: {name} {OUTPUT_PIN} added to {net}")


def beyond_reach(layout, plan_in, plan_out):
    clusters = layout.plan["clusters"]
    xs = [x for _, x, _ in layout.logic]
    ys = [y for _, _, y in layout.logic]
    # the kind and corner cluster whose loss leaves the farthest logic cell
    choice = None
    for corner in [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]:
        cell = min(layout.logic, key=lambda item: spares.manhattan(item[1:], corner))
        cluster = min(clusters, key=lambda key: spares.manhattan((clusters[key]["x"], clusters[key]["y"]), cell[1:]))
        members = {}
        for name, spare in layout.plan["spares"].items():
            if spare["cluster"] == cluster:
                members.setdefault(spare["cell"], []).append(name)
        for kind, names in sorted(members.items()):
            distance, where = layout.worst(kind, removed=set(names))
            if distance > layout.limit and (choice is None or distance > choice[0]):
                choice = (distance, where, corner, cluster, kind, names)
    if choice is None:
        raise SystemExit("perturb: no corner cluster whose spares of one kind carry the reach")
    distance, where, corner, cluster, kind, names = choice

    unloaded = {}
    for name in names:
        spare = layout.plan["spares"][name]
        for level in spare["pins"].values():
            unloaded[level] = unloaded.get(level, 0) + 1
        layout.remove_spare(name)
    lines = []
    for line in open(plan_in):
        fields = line.split()
        if fields[:1] == ["spare"] and fields[1] in names:
            continue
        if fields[:1] == ["tie"] and fields[3] == cluster:
            level = spares.TIE_LEVELS[fields[2]]
            fields[5] = str(int(fields[5]) - unloaded.get(level, 0))
            line = " ".join(fields) + "\n"
        lines.append(line)
    open(plan_out, "w").write("".join(lines))
    print(f"perturb: beyond_reach: {', '.join(names)} ({kind}) of cluster {cluster} removed, the cluster nearest "
          f"the corner ({corner[0]:.2f}, {corner[1]:.2f}) of the logic; farthest cell {where} now {distance:.2f} um "
          f"from a {kind}, over {layout.limit} um")


def move_pin(layout, name, pin, net):
    layout.edit("NETS", rf"\( {re.escape(name)} {re.escape(pin)} \) ?", "", 1)
    if net in layout.connections:
        layout.edit("NETS", rf"^(\s*- {re.escape(net)} )", rf"\g<1>( {name} {pin} ) ", 1)
    else:
        start, end = layout.section("NETS")
        layout.text = layout.text[:end] + f"    - {net} ( {name} {pin} ) + USE SIGNAL ;\n" + layout.text[end:]
        layout.recount("NETS", 1)


def used_rewired(layout, used):
    # the last input that the change lists goes back onto its planned tie net
    name, item = next(iter(used.items()))
    spare = layout.plan["spares"][name]
    pin = [pin for pin in item["pins"] if pin in spare["pins"]][-1]
    tie = f"spare_{spare['cluster']}_{spare['pins'][pin]}"
    move_pin(layout, name, pin, tie)
    print(f"perturb: used_rewired: {name} {pin} moved from {item['pins'][pin]} back onto {tie}")


def unused_untied(layout, used):
    # an input of a free spare of the same cluster is left open
    cluster = layout.plan["spares"][next(iter(used))]["cluster"]
    name = next(name for name, spare in layout.plan["spares"].items() if spare["cluster"] == cluster and name not in used)
    pin, level = next(iter(layout.plan["spares"][name]["pins"].items()))
    move_pin(layout, name, pin, f"{name}_{pin}_open")
    print(f"perturb: unused_untied: {name} {pin} moved from its {level} tie net onto {name}_{pin}_open")


CASES = {"missing": missing, "off_cluster": off_cluster, "untied": untied, "output_connected": output_connected}
USED_CASES = {"used_rewired": used_rewired, "unused_untied": unused_untied}


def main():
    names = list(CASES) + ["beyond_reach"] + list(USED_CASES)
    arguments = sys.argv[1:]
    used_path = None
    if len(arguments) == 7 and arguments[5] == "--used":
        used_path = arguments.pop()
        arguments.pop()
    if len(arguments) != 5 or arguments[0] not in names or (arguments[0] in USED_CASES) != (used_path is not None):
        raise SystemExit(f"usage: perturb_spares.py {{{'|'.join(names)}}} GOOD.def GOOD_PLAN OUT.def OUT_PLAN "
                         f"[--used USED, for {', '.join(USED_CASES)}]")
    case, def_in, plan_in, def_out, plan_out = arguments
    try:
        layout = Layout(def_in, plan_in)
        used = spares.read_used(used_path, layout.plan) if used_path else None
    except spares.CheckError as error:
        raise SystemExit(f"perturb: {error}")
    if case == "beyond_reach":
        beyond_reach(layout, plan_in, plan_out)
    elif case in USED_CASES:
        USED_CASES[case](layout, used)
        shutil.copyfile(plan_in, plan_out)
    else:
        CASES[case](layout)
        shutil.copyfile(plan_in, plan_out)
    layout.write(def_out)


if __name__ == "__main__":
    main()
