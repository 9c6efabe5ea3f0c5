#!/usr/bin/env python3
"""Power of the routed block by unit and kind of cell, with its clock network by branch."""
import argparse
import collections
import math
import os
import re
import sys

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("flip-flop", "clock gate", "clock buffer/inverter", "SRAM macro", "other")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[A-Za-z0-9_.!\[\]\-+*\'&|^~$]+|[(){};,:]|\\\n', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.groups = {}
        self.integrated_gate = False

    def record(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.buses.get(pin.split("[", 1)[0])

    def direction(self, pin):
        record = self.record(pin)
        return record.get("direction") if record else None

    def is_clock_pin(self, pin):
        record = self.record(pin) or {}
        if record.get("clock") == "true":
            return True
        clocked = " ".join(group.get("clocked_on", "") for group in self.groups.get("ff", []))
        return pin in re.findall(r"\w+", clocked)

    def kind(self):
        inputs = [name for name, pin in self.pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in self.pins.items() if pin.get("direction") == "output"]
        if "memory" in self.groups:
            return "macro"
        if self.integrated_gate:
            return "icg"
        if "ff" in self.groups or "ff_bank" in self.groups:
            return "flop"
        if "latch" in self.groups:
            return "latch"
        if not outputs and not self.buses:
            return "physical"
        if not inputs and all(self.pins[name].get("function") in ("0", "1") for name in outputs):
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", self.pins[outputs[0]].get("function") or "")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "logic"


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    # each open group with the dictionary its attributes go to, or None
    stack = []
    cell = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == "(":
            try:
                close = tokens.index(")", index + 2)
            except ValueError:
                raise InputError(f"{path}: group {token} is not closed") from None
            arguments = [item.strip().strip('"') for item in " ".join(tokens[index + 2:close]).replace(" : ", ":").split(",")]
            after = tokens[close + 1] if close + 1 < len(tokens) else None
            if after != "{":
                index = close + (2 if after == ";" else 1)
                continue
            name = arguments[0]
            record = None
            parent = stack[-1] if stack else (None, None)
            if token == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif cell is not None and parent[0] == "cell" and token in ("pin", "bus"):
                record = {}
                (cell.buses if token == "bus" else cell.pins)[name] = record
            elif cell is not None and parent[0] == "bus" and token == "pin":
                record = None
            elif cell is not None and parent[0] == "cell":
                record = {}
                cell.groups.setdefault(token, []).append(record)
            stack.append((token, record))
            index = close + 2
            continue
        if following == ":":
            if index + 2 >= len(tokens):
                raise InputError(f"{path}: attribute {token} has no value")
            value = tokens[index + 2].strip('"')
            if cell is not None and stack and stack[-1][0] == "cell" and token == "clock_gating_integrated_cell":
                cell.integrated_gate = True
            elif stack and stack[-1][1] is not None:
                stack[-1][1][token] = value
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")


# verilog netlist

def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


NETLIST_TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has exactly one")
    ports = {}
    instances = {}
    for number, statement in enumerate(text.split(";")):
        tokens = [token.strip() if not token.startswith("\\") else token for token in NETLIST_TOKEN.findall(statement)]
        if not tokens:
            continue
        head = tokens[0]
        if head in ("module", "wire", "endmodule", "supply0", "supply1"):
            if head == "endmodule" and len(tokens) > 1:
                raise InputError(f"{path}: text after endmodule")
            continue
        if head in ("input", "output", "inout"):
            names = tokens[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
                for name in names:
                    if name != ",":
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{unescape(name)}[{bit}]"] = head
                continue
            for name in names:
                if name != ",":
                    ports[unescape(name)] = head
            continue
        if head == "assign":
            raise InputError(f"{path}: assign statements are not read ({' '.join(tokens[:6])} ...)")
        if len(tokens) < 3 or tokens[2] != "(":
            raise InputError(f"{path}: statement {number + 1} is not read: {' '.join(tokens[:8])}")
        cell, name = head, unescape(tokens[1])
        connections = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise InputError(f"{path}: connection of {name} is not read near {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if end >= len(tokens):
                    raise InputError(f"{path}: connection {name}.{pin} is not closed")
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = tokens[position + 3:end]
            nets = parse_expression(expression, path, name, pin)
            if len(nets) == 1:
                connections[pin] = nets[0]
            elif nets:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
            position = end + 1
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = (cell, connections)
    return ports, instances


def parse_expression(tokens, path, name, pin):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise InputError(f"{path}: concatenation on {name}.{pin} is not read")
        items = []
        current = []
        for token in tokens[1:-1]:
            if token == ",":
                items.append(current)
                current = []
            else:
                current.append(token)
        items.append(current)
        nets = []
        for item in items:
            nets.extend(parse_expression(item, path, name, pin))
        return nets
    if len(tokens) == 1 and re.fullmatch(r"\d+'[bB][01]+", tokens[0]):
        return [None] * int(tokens[0].split("'")[0])
    if len(tokens) == 1:
        return [unescape(tokens[0])]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{unescape(tokens[0])}[{tokens[2]}]"]
    raise InputError(f"{path}: connection {name}.{pin} = {' '.join(tokens)} is not read")


# def components

def read_def_components(path):
    text = read_text(path)
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for line in text[start.end():end].splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"- (\S+) (\S+) ", line)
        if not match:
            if line.startswith("+") or line.startswith(";"):
                continue
            raise InputError(f"{path}: component line is not read: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        components[name] = match.group(2)
    if len(components) != int(start.group(1)):
        raise InputError(f"{path}: COMPONENTS says {start.group(1)}, {len(components)} read")
    return components


# power report

def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["instance", "cell", *POWER_COLUMNS]:
        raise InputError(f"{path}: header is not instance, cell, {', '.join(POWER_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power figure is not a number: {line[:100]}") from None
        if any(math.isnan(value) or math.isinf(value) for value in values):
            raise InputError(f"{path}:{number}: a power figure is not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise InputError(f"{path}:{number}: total is not internal + switching + leakage")
        if fields[0] in power:
            raise InputError(f"{path}:{number}: {fields[0]} twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\(((?:\\.|[^"\\])*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip():
            continue
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: line is not read: {line[:100]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: activity is not a number") from None
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_units(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    units = re.findall(r"\b[A-Za-z_]\w*\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(", text)
    if not units:
        raise InputError(f"{path}: no instances named u_*")
    return list(dict.fromkeys(units))


# clock network

class Design:
    def __init__(self, ports, instances, cells, components):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell_name, connections) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise InputError(f"cell {cell_name} of {name} is in no Liberty file given")
            for pin, net in connections.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise InputError(f"pin {pin} of {cell_name} ({name}) is in no Liberty file given")
                if net is None:
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, cell_name in components.items():
            if name not in instances and cells.get(cell_name) is None:
                raise InputError(f"cell {cell_name} of {name} is in no Liberty file given")

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind()

    def output_nets(self, name):
        cell_name, connections = self.instances[name]
        cell = self.cells[cell_name]
        return [net for pin, net in connections.items() if net is not None and cell.direction(pin) == "output"]


def trace_clocks(design, roots):
    """Walk every clock port through buffers, inverters and gates to the clock pins it reaches."""
    network = {}
    gate_parent = {}
    sinks = {}
    strays = []
    pending = [(root, root) for root in roots]
    seen = set()
    while pending:
        net, root = pending.pop()
        if net in seen:
            raise InputError(f"clock net {net} is reached twice")
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            kind = design.kind(name)
            cell = design.cells[design.instances[name][0]]
            if kind in ("buffer", "inverter"):
                network[name] = root
                pending.extend((output, root) for output in design.output_nets(name))
            elif kind == "icg" and cell.is_clock_pin(pin):
                gate = re.sub(r"\.u_cell$", "", name)
                gate_parent[name] = root
                pending.extend((output, gate) for output in design.output_nets(name))
            elif kind in ("flop", "macro") and cell.is_clock_pin(pin):
                sinks.setdefault(name, set()).add(root)
            else:
                strays.append((name, pin, root))
    return network, gate_parent, sinks, strays


def unit_of(name, units):
    head = name.split(".", 1)[0]
    return head if "." in name and head in units else None


def register_group(name):
    base = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


# tables

def milliwatt(value):
    return "<0.001" if 0 < abs(value) < 0.5e-6 else f"{value * 1e3:.3f}"


def microwatt(value):
    return "<0.1" if 0 < abs(value) < 0.05e-6 else f"{value * 1e6:.1f}"


def grid_table(title, header, rows):
    def numeric(value):
        return re.fullmatch(r"-|<?-?[\d.]+", value) is not None

    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(row):
        cells = [value.rjust(width) if numeric(value) else value.ljust(width) for value, width in zip(row, widths)]
        return "| " + " | ".join(cells) + " |"

    body = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        body.extend([line(row), rule])
    return "\n".join([f".. table:: {title}", ""] + [f"   {text}" for text in body]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power per instance (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells without logic")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file for pin directions and cell functions (repeat)")
    parser.add_argument("--rtl-top", required=True, help="RTL of the top module, whose u_* instances are the units")
    parser.add_argument("--activity", help="sign-off activity (Tcl) for the rate of each clock branch")
    parser.add_argument("--clock", action="append", default=None, help="clock port (repeat; default clk and cfg_clk)")
    parser.add_argument("--tsv", help="write the figures as TSV here")
    arguments = parser.parse_args()
    roots = arguments.clock or ["clk", "cfg_clk"]

    try:
        power = read_instances(arguments.instances)
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        ports, instances = read_netlist(arguments.netlist)
        components = read_def_components(arguments.def_file)
        units = read_units(arguments.rtl_top)
        activity = read_activity(arguments.activity) if arguments.activity else None

        # one set of instances in all three
        for name, (cell_name, _) in instances.items():
            if components.get(name) != cell_name:
                raise InputError(f"{name} ({cell_name}) of the netlist is {components.get(name, 'missing')} in the DEF")
        for name, (cell_name, _) in power.items():
            if components.get(name) != cell_name:
                raise InputError(f"{name} ({cell_name}) of the power report is {components.get(name, 'missing')} in the DEF")
        missing = [name for name in components if name not in power]
        if missing:
            raise InputError(f"{len(missing)} instances of the DEF have no power figure, e.g. {missing[0]}")
        design = Design(ports, instances, cells, components)
        for root in roots:
            if ports.get(root) != "input":
                raise InputError(f"clock {root} is no input port of the netlist")
        for name, cell_name in components.items():
            if name not in instances and cells[cell_name].kind() != "physical":
                raise InputError(f"{name} ({cell_name}) is in the DEF only but is not a cell without logic")

        network, gate_parent, sinks, strays = trace_clocks(design, roots)
        if len(gate_parent) == 0:
            raise InputError("no clock gate is reached from the clock ports")

        # every instance gets a unit and a kind
        ties_of_spares = set()
        for name in instances:
            if design.kind(name) == "tie" and unit_of(name, units) is None:
                loads = [load for net in design.output_nets(name) for load, _ in design.loads.get(net, [])]
                if loads and all(load.startswith("spare_") for load in loads):
                    ties_of_spares.add(name)
        spares_in_use = set()
        for name, (cell_name, connections) in instances.items():
            if name.startswith("spare_"):
                cell = cells[cell_name]
                for pin, net in connections.items():
                    if net is None or cell.direction(pin) == "output":
                        continue
                    driver = design.driver.get(net, (None, None))[0]
                    if driver not in ties_of_spares:
                        spares_in_use.add(name)

        unit_rows = [*units, "clock tree", "spares", "spares in use", "fill/tap/antenna", "top-level glue"]
        classified = {}
        for name, (cell_name, values) in power.items():
            cell = cells[cell_name]
            kind = cell.kind()
            unit = unit_of(name, units)
            if unit is None:
                if name in network:
                    unit = "clock tree"
                elif name in spares_in_use:
                    unit = "spares in use"
                elif name.startswith("spare_") or name in ties_of_spares:
                    unit = "spares"
                elif kind == "physical":
                    unit = "fill/tap/antenna"
                else:
                    unit = "top-level glue"
            if kind == "flop":
                column = "flip-flop"
            elif kind == "icg":
                column = "clock gate"
            elif name in network:
                column = "clock buffer/inverter"
            elif kind == "macro":
                column = "SRAM macro"
            elif kind in ("buffer", "inverter", "logic", "tie", "physical", "latch"):
                column = "other"
            else:
                raise InputError(f"{name} ({cell_name}) is of no known kind")
            classified[name] = (unit, column, values)

        # clock of every flop
        flop_clock = {}
        for name, (unit, column, _) in classified.items():
            if column != "flip-flop":
                continue
            if name in sinks:
                if len(sinks[name]) != 1:
                    raise InputError(f"flop {name} takes several clocks: {sorted(sinks[name])}")
                flop_clock[name] = next(iter(sinks[name]))
                continue
            cell_name, connections = instances[name]
            clock_pins = [pin for pin in connections if cells[cell_name].is_clock_pin(pin)]
            drivers = [design.driver.get(connections[pin], (None, None))[0] for pin in clock_pins]
            if clock_pins and all(driver in ties_of_spares for driver in drivers):
                flop_clock[name] = "tied (spare)"
            else:
                raise InputError(f"flop {name} has a clock pin that no clock port reaches")
        for name in sinks:
            if classified[name][1] == "SRAM macro" and len(sinks[name]) != 1:
                raise InputError(f"macro {name} takes several clocks: {sorted(sinks[name])}")
    except InputError as error:
        sys.exit(f"power_table: {error}")

    total = sum(values[3] for _, _, values in classified.values())
    sources = f"From {arguments.instances} (typical corner), {arguments.netlist} and {arguments.def_file}."

    # unit by kind
    figures = collections.defaultdict(lambda: [0, [0.0] * 4])
    for name, (unit, column, values) in classified.items():
        entry = figures[(unit, column)]
        entry[0] += 1
        entry[1] = [old + new for old, new in zip(entry[1], values)]
    rows = []
    tsv = []
    column_totals = {column: [0, 0.0] for column in KINDS}
    for unit in unit_rows:
        row = [unit]
        unit_total = 0.0
        for column in KINDS:
            count, values = figures.get((unit, column), (0, [0.0] * 4))
            row.extend([str(count), milliwatt(values[3]) if count else "-"])
            unit_total += values[3]
            column_totals[column][0] += count
            column_totals[column][1] += values[3]
            if count:
                tsv.append(("unit_kind", unit, column, count, *values))
        row.extend([milliwatt(unit_total), f"{100 * unit_total / total:.1f}"])
        rows.append(row)
    rows.append(["total", *[item for column in KINDS for item in (str(column_totals[column][0]), milliwatt(column_totals[column][1]))],
                 milliwatt(total), "100.0"])
    header = ["unit", "flops", "flops mW", "clock gates", "gates mW", "clock buf/inv", "buf/inv mW",
              "SRAM macros", "SRAM mW", "other cells", "other mW", "total mW", "share %"]
    print("Power by unit and kind\n======================\n")
    print(sources + "\n")
    print(grid_table("Power by unit and kind of cell", header, rows))
    print("Clock buffers and inverters are the cells found on the nets of clk and cfg_clk, through buffers,\n"
          "inverters and clock gates, in the netlist. Units are the instances of the top module; the remaining\n"
          "top-level cells are the clock tree, the spares (spare_* and their tie cells; the spares wired into the\n"
          "logic by a change stand apart), the cells without logic and the top-level glue. Flip-flop power\n"
          "includes the power of their clock pins.\n")

    # flops by clock
    def clock_label(root):
        if root in roots:
            return f"{root} (free-running)"
        return root

    flop_rows = collections.defaultdict(lambda: [0, [0.0] * 4])
    group_rows = collections.defaultdict(lambda: [0, [0.0] * 4, set()])
    for name, root in flop_clock.items():
        unit, _, values = classified[name]
        entry = flop_rows[(unit, root)]
        entry[0] += 1
        entry[1] = [old + new for old, new in zip(entry[1], values)]
        group = group_rows[register_group(name)]
        group[0] += 1
        group[1] = [old + new for old, new in zip(group[1], values)]
        group[2].add(root)
    flop_total = sum(entry[1][3] for entry in flop_rows.values())
    rows = []
    for (unit, root) in sorted(flop_rows, key=lambda key: (unit_rows.index(key[0]), key[1])):
        count, values = flop_rows[(unit, root)]
        rows.append([unit, clock_label(root), str(count), milliwatt(values[3]), f"{100 * values[3] / flop_total:.1f}"])
        tsv.append(("flop_clock", unit, root, count, *values))
    print("Flip-flops by clock\n===================\n")
    print(sources + "\n")
    print(grid_table("Flip-flops by unit and clock", ["unit", "clock", "flops", "power mW", "share of flop power %"], rows))

    rows = []
    for group in sorted(group_rows):
        count, values, clocks = group_rows[group]
        if len(clocks) == 1:
            root = next(iter(clocks))
            label = clock_label(root)
        elif "tied (spare)" in clocks or any(clock in roots for clock in clocks):
            sys.exit(f"power_table: register {group} mixes free or tied clocks with others: {sorted(clocks)}")
        else:
            # a register gated word by word, such as the cache tags
            root = ",".join(sorted(clocks))
            label = f"{len(clocks)} gates, one for each word"
        if root == "tied (spare)" and group.startswith("spare_"):
            continue
        rows.append([group, label, str(count), microwatt(values[3]), microwatt(values[3] / count)])
        tsv.append(("register", group, root, count, *values))
    spare_flops = sum(count for count, _, clocks in group_rows.values() if clocks == {"tied (spare)"})
    print(sources + "\n")
    print(grid_table("Flip-flops by register (name of the flop less its bit index)",
                     ["register", "clock", "flops", "power uW", "per flop uW"], rows))
    print(f"The {spare_flops} spare flip-flops, whose clock pins are tied, are left out of this table.\n")

    # clock branches
    gate_names = {re.sub(r"\.u_cell$", "", name): name for name in gate_parent}
    branches = [*roots, *sorted(gate_names)]
    sink_count = collections.Counter(flop_clock.values())
    macro_count = collections.Counter(next(iter(roots_of)) for name, roots_of in sinks.items()
                                      if classified[name][1] == "SRAM macro")
    gate_count = collections.Counter(gate_parent.values())
    clock_rate = None
    if activity is not None:
        if "clk" not in activity:
            sys.exit("power_table: the activity file has no rate for clk")
        clock_rate = activity["clk"][0]
    rows = []
    totals = [0, 0, 0, 0, 0.0, 0.0]
    for branch in branches:
        entry = {"buffer": [0, [0.0] * 4], "inverter": [0, [0.0] * 4]}
        for name, root in network.items():
            if root == branch:
                item = entry[design.kind(name)]
                item[0] += 1
                item[1] = [old + new for old, new in zip(item[1], classified[name][2])]
        if branch in roots:
            parent = "port"
            gate_power = "-"
            rate_name = branch
        else:
            cell_name = gate_names[branch]
            parent = clock_label(gate_parent[cell_name])
            gate_power = microwatt(classified[cell_name][2][3])
            tsv.append(("branch", branch, "gate", 1, *classified[cell_name][2]))
            rate_name = f"{cell_name}.GCLK"
        rate = "-"
        if clock_rate is not None:
            if rate_name not in activity:
                sys.exit(f"power_table: the activity file has no rate for {rate_name}")
            rate = f"{activity[rate_name][0] / clock_rate:.4f}"
        for kind in ("buffer", "inverter"):
            tsv.append(("branch", branch, kind, entry[kind][0], *entry[kind][1]))
        branch_power = entry["buffer"][1][3] + entry["inverter"][1][3]
        fed = [sink_count.get(branch, 0), gate_count.get(branch, 0) + macro_count.get(branch, 0)]
        rows.append([clock_label(branch), parent, str(fed[0]), str(fed[1]), str(entry["buffer"][0]), str(entry["inverter"][0]),
                     microwatt(branch_power), gate_power, rate])
        totals = [totals[0] + fed[0], totals[1] + fed[1], totals[2] + entry["buffer"][0], totals[3] + entry["inverter"][0],
                  totals[4] + branch_power, totals[5] + (0.0 if branch in roots else classified[gate_names[branch]][2][3])]
    rows.append(["all branches", "-", *[str(count) for count in totals[:4]], microwatt(totals[4]), microwatt(totals[5]), "-"])
    print("Clock network by branch\n=======================\n")
    print(sources + (f" Edge rates from {arguments.activity}." if activity is not None else "") + "\n")
    print(grid_table("Clock buffers and inverters by branch",
                     ["branch", "fed by", "flops", "gates and macros", "buffers", "inverters", "buf/inv uW",
                      "gate uW", "edges per clk edge"], rows))
    if activity is not None:
        print("Edges per clk edge is the toggle rate of the branch's root (the gate's GCLK pin, or the port) over\n"
              "that of clk, in the sign-off workload simulation of the routed netlist.\n")

    # free-running trunk by unit fed
    memo = {}

    def units_fed(net):
        if net in memo:
            return memo[net]
        found = set()
        for name, pin in design.loads.get(net, []):
            if name in network:
                for output in design.output_nets(name):
                    found |= units_fed(output)
            else:
                found.add(classified[name][0])
        memo[net] = found
        return found

    trunk = collections.defaultdict(lambda: {"buffer": [0, [0.0] * 4], "inverter": [0, [0.0] * 4]})
    for name, root in network.items():
        if root != "clk":
            continue
        fed = set()
        for output in design.output_nets(name):
            fed |= units_fed(output)
        if not fed:
            sys.exit(f"power_table: clock cell {name} feeds no clock pin")
        line = next(iter(fed)) if len(fed) == 1 else "shared"
        item = trunk[line][design.kind(name)]
        item[0] += 1
        item[1] = [old + new for old, new in zip(item[1], classified[name][2])]
    rows = []
    for line in [*unit_rows, "shared"]:
        if line not in trunk:
            continue
        entry = trunk[line]
        rows.append([line, str(entry["buffer"][0]), str(entry["inverter"][0]),
                     microwatt(entry["buffer"][1][3] + entry["inverter"][1][3])])
        for kind in ("buffer", "inverter"):
            tsv.append(("trunk_unit", line, kind, entry[kind][0], *entry[kind][1]))
    print(sources + "\n")
    print(grid_table("Free-running clk trunk by the unit it feeds", ["unit fed", "buffers", "inverters", "power uW"], rows))
    print("A trunk cell feeds a unit when its fan-out reaches a flip-flop, clock gate or SRAM clock pin of that\n"
          "unit before any clock gate; a cell that reaches several units is shared.\n")

    if strays:
        print(f"Clock nets also reach {len(strays)} pins that are no clock pin of a flip-flop, gate or macro:\n")
        for name, pin, root in sorted(strays):
            print(f"* {name} pin {pin} on {root}")
        print()

    if arguments.tsv:
        with open(arguments.tsv, "w", encoding="utf-8") as handle:
            handle.write("section\tkey\tsubkey\tcount\t" + "\t".join(POWER_COLUMNS) + "\n")
            for row in tsv:
                handle.write("\t".join(str(item) if not isinstance(item, float) else f"{item:.6e}" for item in row) + "\n")


if __name__ == "__main__":
    main()
