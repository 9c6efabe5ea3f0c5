#!/usr/bin/env python3
import argparse
import math
import re
import sys

NOT_LOGIC = re.compile(r"sg13g2_(fill_|decap_|antennanp$|tie(lo|hi)$)|RM_IHPSG13_")
TIE_LEVELS = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
TIE_FANOUT = 8
LIMITS = ("reach_um", "pitch_um", "radius_um")
SLACK_UM = 1e-6


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_plan(path):
    limits = {}
    clusters = {}
    spares = {}
    ties = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            keyword = fields[0]
            name = keyword if keyword in LIMITS else fields[1]
            if name in limits or name in clusters or name in spares or name in ties:
                raise CheckError(f"{name} given twice in {path}")
            if keyword in LIMITS and len(fields) == 2:
                limits[keyword] = float(fields[1])
            elif keyword == "cluster" and len(fields) == 6 and fields[2] in ("G", "R"):
                clusters[name] = {"kind": fields[2], "origin": fields[3], "x": float(fields[4]), "y": float(fields[5])}
            elif keyword == "spare" and len(fields) >= 5:
                pins = {}
                for item in fields[4:]:
                    pin, level = item.split("=")
                    if level not in ("lo", "hi") or pin in pins:
                        raise ValueError(item)
                    pins[pin] = level
                spares[name] = {"cell": fields[2], "cluster": fields[3], "pins": pins}
            elif keyword == "tie" and len(fields) == 6 and fields[2] in TIE_LEVELS:
                ties[name] = {"cell": fields[2], "cluster": fields[3], "net": fields[4], "loads": int(fields[5]),
                              "level": TIE_LEVELS[fields[2]]}
            else:
                raise ValueError(keyword)
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")

    missing = [key for key in LIMITS if key not in limits]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    if not clusters or not spares or not ties:
        raise CheckError(f"{path} lists no clusters, spares or ties")
    for name, item in list(spares.items()) + list(ties.items()):
        if item["cluster"] not in clusters:
            raise CheckError(f"{name} belongs to cluster {item['cluster']}, which {path} does not list")
    return {"limits": limits, "clusters": clusters, "spares": spares, "ties": ties}


def read_used(path, plan):
    """Spares that a metal change takes: {name: {"cell", "pins": {pin: net}}}."""
    used = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] != "used" or len(fields) < 4 or fields[1] in used:
                raise ValueError(fields[0])
            pins = dict(item.split("=", 1) for item in fields[3:])
            if len(pins) != len(fields) - 3 or not all(pins.values()):
                raise ValueError(fields[3])
        except ValueError:
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
        name = fields[1]
        if name not in plan["spares"]:
            raise CheckError(f"{path} uses {name}, which is no spare of the plan")
        if plan["spares"][name]["cell"] != fields[2]:
            raise CheckError(f"{path} takes {name} as {fields[2]}, planned {plan['spares'][name]['cell']}")
        used[name] = {"cell": fields[2], "pins": pins}
    if not used:
        raise CheckError(f"{path} lists no spares")
    return used


def read_lef_pins(path):
    pins = {}
    macro = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO" and len(fields) == 2:
            macro = fields[1]
            pins[macro] = {}
        elif fields[0] == "PIN" and len(fields) == 2 and macro:
            pin = fields[1]
            pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
        elif fields[0] == "END" and len(fields) == 2:
            if pin and fields[1] == pin:
                pin = None
            elif fields[1] == macro:
                macro = None
        elif pin and fields[0] in ("DIRECTION", "USE") and len(fields) >= 2:
            pins[macro][pin][fields[0].lower()] = fields[1]
    if not pins:
        raise CheckError(f"no macros in {path}")
    return pins


def pin_roles(lef, cell):
    if cell not in lef:
        raise CheckError(f"{cell} is not in the cell LEF")
    inputs, outputs = [], []
    for pin, item in lef[cell].items():
        if item["use"] in ("POWER", "GROUND"):
            continue
        if item["direction"] == "INPUT":
            inputs.append(pin)
        elif item["direction"] in ("OUTPUT", "INOUT"):
            outputs.append(pin)
        else:
            raise CheckError(f"{cell} pin {pin} has no direction in the cell LEF")
    return inputs, outputs


def statements(stream, end, stop_at_plus):
    # DEF statements from '-' to ';' as token lists; a net's list stops at its first '+'
    tokens = []
    skipping = False
    for line in stream:
        if line.startswith(end):
            if tokens or skipping:
                raise CheckError(f"statement not closed before {end}: {' '.join(tokens[:4])}")
            return
        if skipping and ";" not in line:
            continue
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
                skipping = False
            elif skipping:
                continue
            elif stop_at_plus and token == "+":
                skipping = True
            else:
                tokens.append(token)
    raise CheckError(f"no {end}")


def read_def(path):
    units = None
    components = {}
    connections = {}
    counts = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(fields[3])
            elif fields[:1] == ["COMPONENTS"]:
                if units is None:
                    raise CheckError(f"{path}: COMPONENTS before UNITS")
                counts["COMPONENTS"] = (int(fields[1]), 0)
                found = 0
                for tokens in statements(stream, "END COMPONENTS", False):
                    if len(tokens) < 3 or tokens[0] != "-":
                        raise CheckError(f"{path}: unparsed component {' '.join(tokens)}")
                    position = None
                    for at, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                            if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                                raise CheckError(f"{path}: unparsed placement of {tokens[1]}")
                            position = (int(tokens[at + 2]) / units, int(tokens[at + 3]) / units)
                    components[unescape(tokens[1])] = (tokens[2], position)
                    found += 1
                counts["COMPONENTS"] = (counts["COMPONENTS"][0], found)
            elif fields[:1] in (["NETS"], ["SPECIALNETS"]):
                section = fields[0]
                found = 0
                for tokens in statements(stream, "END " + section, True):
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise CheckError(f"{path}: unparsed net {' '.join(tokens[:6])}")
                    net = unescape(tokens[1])
                    at = 2
                    while at < len(tokens) and tokens[at] == "(":
                        close = tokens.index(")", at)
                        if close - at < 3:
                            raise CheckError(f"{path}: unparsed connection on {net}")
                        instance, pin = unescape(tokens[at + 1]), unescape(tokens[at + 2])
                        if instance != "*":
                            connections.setdefault(net, []).append((instance, pin))
                        at = close + 1
                    if at != len(tokens):
                        raise CheckError(f"{path}: unparsed net {net} at '{tokens[at]}'")
                    connections.setdefault(net, [])
                    found += 1
                counts[section] = (int(fields[1]), found)
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            raise CheckError(f"{path} has no {section} section")
    for section, (declared, found) in counts.items():
        if declared != found:
            raise CheckError(f"{path}: {section} declares {declared}, {found} read")
    return components, connections


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Nearest:
    def __init__(self, points, bucket):
        self.bucket = bucket
        self.grid = {}
        for point in points:
            key = (int(point[0] // bucket), int(point[1] // bucket))
            self.grid.setdefault(key, []).append(point)
        columns = [key[0] for key in self.grid] or [0]
        rows = [key[1] for key in self.grid] or [0]
        self.span = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, i, j, r):
        if r == 0:
            yield i, j
            return
        for di in range(-r, r + 1):
            yield i + di, j - r
            yield i + di, j + r
        for dj in range(-r + 1, r):
            yield i - r, j + dj
            yield i + r, j + dj

    def find(self, x, y):
        i, j = int(x // self.bucket), int(y // self.bucket)
        last = max(abs(i - self.span[0]), abs(i - self.span[1]), abs(j - self.span[2]), abs(j - self.span[3]))
        best, nearest = math.inf, None
        for r in range(last + 1):
            for key in self.ring(i, j, r):
                for point in self.grid.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best:
                        best, nearest = distance, point
            # anything in a farther ring is more than r buckets off on one axis
            if best <= r * self.bucket:
                break
        return best, nearest


def logic_cells(components, plan):
    planned = set(plan["spares"]) | set(plan["ties"])
    cells = []
    for name, (cell, position) in components.items():
        if name in planned or NOT_LOGIC.match(cell):
            continue
        if position is None:
            raise CheckError(f"logic cell {name} is not placed")
        cells.append((name, position[0], position[1]))
    if not cells:
        raise CheckError("no logic cells in the layout")
    return cells


def spare_points(components, plan, used=()):
    kinds = {}
    for name, spare in plan["spares"].items():
        kinds.setdefault(spare["cell"], [])
        if name in used:
            continue
        cell, position = components.get(name, (None, None))
        if cell == spare["cell"] and position is not None:
            kinds[spare["cell"]].append((position[0], position[1], name))
    return kinds


def reach(kinds, logic, limit):
    results = {}
    for cell, points in sorted(kinds.items()):
        if not points:
            results[cell] = (math.inf, None, [(math.inf, name) for name, _, _ in logic])
            continue
        search = Nearest(points, limit)
        worst, where, beyond = -1.0, None, []
        for name, x, y in logic:
            distance, _ = search.find(x, y)
            if distance > worst:
                worst, where = distance, name
            if distance > limit + SLACK_UM:
                beyond.append((distance, name))
        results[cell] = (worst, where, sorted(beyond, reverse=True))
    return results


def check(plan, components, connections, lef, used=None):
    used = used or {}
    faults = []
    limits = plan["limits"]
    clusters = plan["clusters"]
    on_nets = {}
    for net, pins in connections.items():
        for pin in pins:
            on_nets.setdefault(pin, []).append(net)

    # placement
    found = {"spares": 0, "ties": 0}
    present = set()
    for table in ("spares", "ties"):
        for name, item in plan[table].items():
            cell, position = components.get(name, (None, None))
            if cell is None:
                faults.append(f"{name} ({item['cell']}) is missing from the layout")
                continue
            found[table] += 1
            if cell != item["cell"]:
                faults.append(f"{name} is {cell}, planned {item['cell']}")
                continue
            if position is None:
                faults.append(f"{name} is not placed")
                continue
            present.add(name)
            point = clusters[item["cluster"]]
            distance = manhattan(position, (point["x"], point["y"]))
            if distance > limits["radius_um"] + SLACK_UM:
                faults.append(f"{name} lies {distance:.2f} um from the point of cluster {item['cluster']} at "
                              f"({point['x']:.2f}, {point['y']:.2f}), off its cluster "
                              f"(radius {limits['radius_um']} um)")

    # planned ties of each cluster
    tie_of = {}
    for name, tie in plan["ties"].items():
        key = (tie["cluster"], tie["level"])
        if key in tie_of:
            faults.append(f"cluster {tie['cluster']} has two {tie['level']} ties in the plan")
        tie_of[key] = name
    planned_loads = {name: set() for name in plan["ties"]}
    for name, spare in plan["spares"].items():
        inputs, _ = pin_roles(lef, spare["cell"])
        for pin in inputs:
            if pin not in spare["pins"]:
                faults.append(f"{name} input {pin} is not tied in the plan")
        for pin, level in spare["pins"].items():
            if pin not in inputs:
                faults.append(f"{name} pin {pin} tied {level} in the plan is not an input of {spare['cell']}")
            elif (spare["cluster"], level) not in tie_of:
                faults.append(f"{name} input {pin} is tied {level}, "
                              f"and cluster {spare['cluster']} has no {level} tie")
            elif pin not in used.get(name, {}).get("pins", {}):
                planned_loads[tie_of[(spare["cluster"], level)]].add((name, pin))
    moved_off = {name: 0 for name in plan["ties"]}
    for name, spare in plan["spares"].items():
        for pin, level in spare["pins"].items():
            if pin in used.get(name, {}).get("pins", {}) and (spare["cluster"], level) in tie_of:
                moved_off[tie_of[(spare["cluster"], level)]] += 1
    for name, tie in plan["ties"].items():
        if len(planned_loads[name]) + moved_off[name] != tie["loads"]:
            faults.append(f"{name} is planned with {tie['loads']} loads, "
                          f"the plan ties {len(planned_loads[name]) + moved_off[name]} inputs to it")
        if len(planned_loads[name]) > TIE_FANOUT:
            faults.append(f"{name} is planned with {len(planned_loads[name])} loads, over {TIE_FANOUT}")

    # tie nets
    for name, tie in plan["ties"].items():
        if name not in present:
            continue
        _, outputs = pin_roles(lef, tie["cell"])
        if len(outputs) != 1:
            raise CheckError(f"{tie['cell']} has {len(outputs)} outputs in the cell LEF")
        driver = (name, outputs[0])
        net = tie["net"]
        if net not in connections:
            faults.append(f"tie net {net} of {name} is not in the layout")
            continue
        if driver not in connections[net]:
            faults.append(f"tie net {net} is not driven by {name} {outputs[0]}")
        for other in on_nets.get(driver, []):
            if other != net:
                faults.append(f"{name} {outputs[0]} drives {other}, planned {net}")
        loads = [pin for pin in connections[net] if pin != driver]
        for instance, pin in loads:
            if (instance, pin) not in planned_loads[name]:
                faults.append(f"tie net {net} carries {instance} {pin}, which the plan does not tie to it")
        if len(loads) > TIE_FANOUT:
            faults.append(f"tie net {net} has {len(loads)} loads, over {TIE_FANOUT}")

    # spare pins; a used spare's listed pins are on the listed nets
    for name, spare in plan["spares"].items():
        if name not in present:
            continue
        inputs, outputs = pin_roles(lef, spare["cell"])
        listed = used.get(name, {}).get("pins", {})
        for pin, wanted in listed.items():
            if pin not in inputs and pin not in outputs:
                faults.append(f"{name} pin {pin}, which the change lists, is no pin of {spare['cell']}")
                continue
            nets = on_nets.get((name, pin), [])
            if nets != [wanted]:
                where = ", ".join(nets) if nets else "no net"
                faults.append(f"{name} {pin} is on {where}, the change lists {wanted}")
        for pin in inputs:
            if pin in listed:
                continue
            nets = on_nets.get((name, pin), [])
            level = spare["pins"].get(pin)
            tie = tie_of.get((spare["cluster"], level))
            if level is None or tie is None:
                if nets:
                    faults.append(f"{name} input {pin} is on {', '.join(nets)}, and the plan does not tie it")
                continue
            wanted = plan["ties"][tie]["net"]
            if nets != [wanted]:
                where = ", ".join(nets) if nets else "no net"
                faults.append(f"{name} input {pin} is on {where}, not on tie net {wanted} ({level})")
        for pin in outputs:
            if pin in listed:
                continue
            for net in on_nets.get((name, pin), []):
                faults.append(f"{name} output {pin} is on net {net}, planned open")

    # Reach of each kind, from the spares that are still free. Once a change has
    # taken some, a cell beyond reach is the coverage that remains, not a fault.
    logic = logic_cells(components, plan)
    kinds = spare_points(components, plan, used)
    results = reach(kinds, logic, limits["reach_um"])
    lines = []
    for cell, (worst, where, beyond) in results.items():
        if where is None:
            faults.append(f"{cell}: no free spare of this kind in the layout")
            lines.append(f"{cell}: no free spares")
            continue
        lines.append(f"{cell}: {len(kinds[cell])} {'free ' if used else ''}spares, largest distance {worst:.2f} um "
                     f"at {where} (reach {limits['reach_um']} um)")
        if beyond and used:
            lines.append(f"{cell}: {len(beyond)} logic cells beyond {limits['reach_um']} um of every free spare of "
                         f"this kind: " + ", ".join(f"{name} {distance:.2f} um" for distance, name in beyond))
        elif beyond:
            faults.append(f"{cell}: {len(beyond)} logic cells beyond {limits['reach_um']} um of every spare of this "
                          f"kind, farthest {where} at {worst:.2f} um")
    lines.append(f"{len(clusters)} clusters; {found['spares']} of {len(plan['spares'])} spares and "
                 f"{found['ties']} of {len(plan['ties'])} ties found, {len(used)} spares used; {len(logic)} logic cells")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--used", help="spares that a metal change takes, and the net of each of their pins")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        used = read_used(arguments.used, plan) if arguments.used else {}
        lef = read_lef_pins(arguments.lef)
        components, connections = read_def(arguments.def_file)
        lines, faults = check(plan, components, connections, lef, used)
    except (CheckError, OSError) as error:
        print(f"spare check: FAIL {error}")
        return 1
    for line in lines:
        print(f"spare check: {line}")
    for fault in faults:
        print(f"spare check: FAIL {fault}")
    if faults:
        print(f"spare check: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
