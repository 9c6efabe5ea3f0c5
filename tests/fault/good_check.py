#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402


def fail(message):
    sys.exit(f"good_check: FAIL: {message}")


# liberty, read on its own: groups by brace matching, attributes by pattern
def closing(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at
    fail("unbalanced braces in the liberty file")


def top_groups(body):
    groups, at = [], 0
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while True:
        found = header.search(body, at)
        if not found:
            return groups
        end = closing(body, found.end() - 1)
        groups.append((found.group(1), found.group(2).strip(), body[found.end():end]))
        at = end + 1


def top_text(body):
    text, depth = [], 0
    for c in body:
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        elif depth == 0:
            text.append(c)
    return "".join(text)


def attribute(body, name):
    found = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", top_text(body))
    return found.group(1).strip('"') if found else None


def read_library(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    cells = {}
    library = top_groups(text)[0][2]
    for kind, name, body in top_groups(library):
        if kind != "cell":
            continue
        cell = {"pins": {}, "ff": None, "table": None}
        for group, args, inner in top_groups(body):
            if group in ("pin", "bus"):
                for pin in args.split(","):
                    cell["pins"][pin.strip().strip('"')] = {
                        "direction": attribute(inner, "direction"),
                        "function": attribute(inner, "function"),
                        "state_function": attribute(inner, "state_function"),
                        "gate_clock": attribute(inner, "clock_gate_clock_pin") == "true",
                    }
            elif group == "ff":
                cell["ff"] = {"state": args.split(",")[0].strip(),
                              "clocked_on": attribute(inner, "clocked_on"),
                              "next_state": attribute(inner, "next_state"),
                              "clear": attribute(inner, "clear"),
                              "preset": attribute(inner, "preset")}
            elif group == "statetable":
                names = [name.strip().strip('"') for name in args.split(",")]
                table = re.search(r'table\s*:\s*"([^"]*)"', inner).group(1)
                cell["table"] = (names[0].split(), names[1].strip(), [row.split(":") for row in table.split(",")])
        cells[name.strip('"')] = cell
    return cells


# a liberty expression turned into postfix, then into a Python function of a dict
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read function {text!r}")
    # juxtaposition is and
    spaced = []
    for token in tokens:
        if spaced and (spaced[-1] not in "!(*&+|^") and (token not in ")'*&+|^"):
            spaced.append("*")
        spaced.append(token)
    rank = {"+": 1, "|": 1, "*": 2, "&": 2, "^": 3, "!": 4}
    output, stack = [], []
    for token in spaced:
        if token == "(":
            stack.append(token)
        elif token == ")":
            while stack[-1] != "(":
                output.append(stack.pop())
            stack.pop()
        elif token == "'":
            output.append("!")
        elif token == "!":
            stack.append(token)
        elif token in rank:
            while stack and stack[-1] != "(" and rank[stack[-1]] >= rank[token]:
                output.append(stack.pop())
            stack.append(token)
        else:
            output.append(token)
    while stack:
        output.append(stack.pop())

    def evaluate(values):
        work = []
        for token in output:
            if token == "!":
                work.append(1 - work.pop())
            elif token in rank:
                b, a = work.pop(), work.pop()
                work.append({"+": a | b, "|": a | b, "*": a & b, "&": a & b, "^": a ^ b}[token])
            elif token in "01":
                work.append(int(token))
            else:
                work.append(values[token])
        return work[0]
    return evaluate


# exact three values over many patterns at once: (one, zero) masks; an output
# bit is known only where every completion of the unknown inputs agrees
def truth_table(function, names):
    return [function(dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names))]


def ternary(table, values, everything):
    one_bad, zero_bad = 0, 0
    for index, result in enumerate(table):
        consistent = everything
        for position, (one, zero) in enumerate(values):
            bit = (index >> (len(values) - 1 - position)) & 1
            consistent &= ~zero if bit else ~one
            if not consistent:
                break
        if not consistent:
            continue
        if result is None or result:
            zero_bad |= consistent
        if result is None or not result:
            one_bad |= consistent
    return everything & ~one_bad, everything & ~zero_bad


def parse_dump(path):
    dump = {"input": {}, "load": {}, "capture": {}, "output": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "patterns":
            dump["patterns"] = [int(word) for word in words[1:]]
        elif words[0] in dump:
            dump[words[0]][words[1]] = words[2]
        else:
            fail(f"{path}: unreadable line {line.strip()}")
    return dump


def masks(text):
    one = sum(1 << i for i, c in enumerate(text) if c == "1")
    zero = sum(1 << i for i, c in enumerate(text) if c == "0")
    return one, zero


def text_of(value, count):
    one, zero = value
    return "".join("1" if (one >> i) & 1 else "0" if (zero >> i) & 1 else "x" for i in range(count))


class Design:
    def __init__(self, args):
        self.cells = read_library(args.liberty)
        self.macros = set()
        for path in args.macro:
            for name, cell in read_library(path).items():
                self.cells[name] = cell
                self.macros.add(name)
        self.text, self.instances, _, _ = scan_chains.read_netlist(args.netlist)
        self.cells["assign"] = {"pins": {"A": {"direction": "input"},
                                         "X": {"direction": "output", "function": "A"}},
                                "ff": None, "table": None}
        self.clocks = args.clock
        self.inputs, self.outputs = [], []
        for kind, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                               self.text, re.M):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.connections = {}
        self.driver = {}
        self.readers = {}
        for name, (master, pins, _) in self.instances.items():
            if master not in self.cells:
                fail(f"{name}: no cell {master}")
            cell = self.cells[master]
            connected = {}
            for pin, net in pins.items():
                nets = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
                connected[pin] = nets
                if pin not in cell["pins"]:
                    fail(f"{name}: no pin {pin} on {master}")
                for bit in nets:
                    if cell["pins"][pin]["direction"] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin))
            self.connections[name] = connected
        self.functions = {}

        # evaluation order of the logic cells
        self.order, state = [], {}
        for start in self.instances:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    self.order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    fail(f"loop through {name}")
                state[name] = 1
                stack.append((name, True))
                if not self.combinational(name):
                    continue
                for pin, nets in self.connections[name].items():
                    if self.pin(name, pin)["direction"] != "output":
                        source = self.driver.get(nets[0])
                        if source and self.combinational(source[0]) and state.get(source[0]) != 2:
                            stack.append((source[0], False))
        self.position = {name: i for i, name in enumerate(self.order)}

    def pin(self, name, pin):
        return self.cells[self.instances[name][0]]["pins"][pin]

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def combinational(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return master not in self.macros and cell["ff"] is None

    def table(self, text, names):
        key = (text, tuple(names))
        if key not in self.functions:
            self.functions[key] = truth_table(compile_function(text), names)
        return self.functions[key]

    def gate_pins(self, name):
        cell = self.cell(name)
        clock = [pin for pin, data in cell["pins"].items() if data["gate_clock"]][0]
        output = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"][0]
        return clock, output

    def latch(self, name):
        # the statetable's next state with the clock low; with the clock high the latch holds an unknown state
        names, _, rows = self.cell(name)["table"]
        clock, _ = self.gate_pins(name)
        key = ("statetable", self.instances[name][0])
        if key not in self.functions:
            table = []
            for bits in itertools.product((0, 1), repeat=len(names)):
                values = dict(zip(names, bits))
                if values[clock]:
                    table.append(None)
                    continue
                for row in rows:
                    levels = row[0].split()
                    if all(level == "-" or (level == "H") == bool(values[pin]) for pin, level in zip(names, levels)):
                        table.append(row[2].strip() == "H")
                        break
                else:
                    fail(f"{name}: no statetable row for {values}")
            self.functions[key] = table
        return names, self.functions[key]

    def evaluate(self, patterns, count, fault=None, base=None):
        everything = (1 << count) - 1
        unknown = (0, 0)
        forced = None
        if fault:
            forced = (everything, 0) if fault[2] else (0, everything)

        def read(name, pin):
            if fault and fault[0] == name and fault[1] == pin:
                return forced
            nets = self.connections[name].get(pin)
            return net.get(nets[0], unknown) if nets else unknown

        def write(name, pin, value):
            if fault and fault[0] == name and fault[1] == pin:
                value = forced
            if pin in self.connections[name]:
                net[self.connections[name][pin][0]] = value

        if base is None:
            net = {}
            for port in self.inputs:
                net[port] = (0, everything) if port in self.clocks else masks(patterns["input"][port])
            todo = self.order
        else:
            # the faulty machine again only in the cone of the fault
            net = dict(base)
            cone, work = {fault[0]}, [fault[0]]
            while work:
                name = work.pop()
                for pin, nets in self.connections[name].items():
                    if self.pin(name, pin)["direction"] != "output":
                        continue
                    for bit in nets:
                        for reader, _ in self.readers.get(bit, []):
                            if reader not in cone and self.combinational(reader):
                                cone.add(reader)
                                work.append(reader)
            todo = sorted(cone, key=self.position.get)

        # flops and memories first, then the logic in order
        for name in todo:
            if self.combinational(name):
                continue
            master = self.instances[name][0]
            cell = self.cells[master]
            outputs = [pin for pin in self.connections[name] if cell["pins"][pin]["direction"] == "output"]
            if master in self.macros:
                for pin in outputs:
                    for bit in self.connections[name][pin]:
                        net[bit] = unknown
                continue
            state = masks(patterns["load"][plain(name)]) if plain(name) in patterns["load"] else unknown
            for pin in outputs:
                if cell["pins"][pin]["function"] != cell["ff"]["state"]:
                    fail(f"{name}: output {pin} is not the state")
                write(name, pin, state)
        for name in todo:
            if not self.combinational(name):
                continue
            cell = self.cell(name)
            outputs = [pin for pin in self.connections[name] if cell["pins"][pin]["direction"] == "output"]
            if cell["table"] is not None:
                names, table = self.latch(name)
                enable = ternary(table, [read(name, pin) for pin in names], everything)
                clock, _ = self.gate_pins(name)
                for pin in outputs:
                    gate = self.table(cell["pins"][pin]["state_function"], [clock, "int_GATE"])
                    write(name, pin, ternary(gate, [read(name, clock), enable], everything))
                continue
            inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
            for pin in outputs:
                table = self.table(cell["pins"][pin]["function"], inputs)
                write(name, pin, ternary(table, [read(name, p) for p in inputs], everything))
        return net, read

    # the clock path of a flop back to a port, through repeaters and clock gates
    def clock_path(self, name):
        clock_pin = self.cell(name)["ff"]["clocked_on"]
        path, gates, parity = [(name, clock_pin)], [], 0
        net_name = self.connections[name][clock_pin][0] if clock_pin in self.connections[name] else None
        while net_name not in self.clocks:
            source = self.driver.get(net_name)
            if source is None:
                return None, path, gates
            driver, out = source
            driver_cell = self.cell(driver)
            inputs = [pin for pin, data in driver_cell["pins"].items() if data["direction"] == "input"]
            if driver_cell["table"] is not None:
                clock, _ = self.gate_pins(driver)
                gates.append(driver)
                path += [(driver, out), (driver, clock)]
                net_name = self.connections[driver][clock][0]
            elif len(inputs) == 1 and driver_cell["pins"][out]["function"] in ("A", "!A", "!(A)"):
                parity ^= driver_cell["pins"][out]["function"] != "A"
                path += [(driver, out), (driver, inputs[0])]
                net_name = self.connections[driver][inputs[0]][0]
            else:
                return None, path, gates
        if parity:
            fail(f"{name}: inverted clock")
        return net_name, path, gates

    def capture(self, name, patterns, count, read, fault):
        everything = (1 << count) - 1
        cell = self.cell(name)
        ff = cell["ff"]
        port, path, gates = self.clock_path(name)
        if port is None or (fault and (fault[0], fault[1]) in path):
            edge = (0, everything)
        else:
            edge = masks(patterns["input"][port])
            for gate in gates:
                names, table = self.latch(gate)
                enable = ternary(table, [read(gate, pin) for pin in names], everything)
                edge = ternary([0, 0, 0, 1], [edge, enable], everything)
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input" and pin != ff["clocked_on"]]
        key = ("capture", self.instances[name][0])
        if key not in self.functions:
            next_state = compile_function(ff["next_state"])
            clear = compile_function(ff["clear"]) if ff["clear"] else (lambda v: 0)
            preset = compile_function(ff["preset"]) if ff["preset"] else (lambda v: 0)

            def new(values):
                if clear(values):
                    return 0
                if preset(values):
                    return 1
                return next_state(values) if values["edge ?"] else values["old ?"]
            self.functions[key] = truth_table(new, inputs + ["edge ?", "old ?"])
        old = masks(patterns["load"][plain(name)])
        return ternary(self.functions[key], [read(name, pin) for pin in inputs] + [edge, old], everything)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--samples")
    args = parser.parse_args()

    design = Design(args)
    patterns = parse_dump(args.dump)
    count = len(patterns["patterns"])

    # the test set-up: held inputs, scan enable low, one clock per pattern
    for hold in args.hold + [f"{args.scan_enable}=0"]:
        port, value = hold.split("=")
        if patterns["input"][port] != value * count:
            fail(f"input {port} is {patterns['input'][port]}, not held at {value}")
    pulses = [patterns["input"][clock] for clock in args.clock]
    for p in range(count):
        if sorted(pulse[p] for pulse in pulses) != ["0", "1"]:
            fail(f"pattern {patterns['patterns'][p]} does not pulse exactly one clock")

    # the chains, traced by the scan test's own reader, hold the dump's flops
    _, instances, loads, _ = scan_chains.read_netlist(args.netlist)
    members = set()
    for chain in range(args.chains):
        members |= {plain(flop) for flop in scan_chains.trace(chain, instances, loads)}
    if members != set(patterns["load"]) or members != set(patterns["capture"]):
        fail(f"the dump's flops differ from the traced chains ({len(members)} traced, {len(patterns['load'])} loaded)")

    chain_instances = [name for name in design.instances if plain(name) in members]
    reads = {}
    for name in chain_instances:
        port, path, gates = design.clock_path(name)
        nets = set()
        for instance in [name] + gates:
            for pin, bits in design.connections[instance].items():
                if design.pin(instance, pin)["direction"] != "output":
                    nets.update(bits)
        reads[name] = (nets, {instance for instance, _ in path})
    good_net = {}

    def machine(fault):
        net, read = design.evaluate(patterns, count, fault, good_net if fault else None)
        result = {}
        for name in chain_instances:
            nets, path = reads[name]
            if fault and fault[0] not in path and not any(net.get(bit) != good_net.get(bit) for bit in nets):
                result["capture " + plain(name)] = good["capture " + plain(name)]
                continue
            result["capture " + plain(name)] = design.capture(name, patterns, count, read, fault)
        for port in design.outputs:
            result["output " + port] = net.get(port, (0, 0))
        if not fault:
            good_net.update(net)
        return result

    good = {}
    good.update(machine(None))
    compared = unknown = 0
    for key, value in good.items():
        kind, name = key.split(" ", 1)
        want = patterns[kind][name]
        got = text_of(value, count)
        if got != want:
            fail(f"{key}: reference {got}, simulator {want}")
        compared += count
        unknown += got.count("x")
    print(f"good_check: {count} patterns, {len(members)} captured flops and {len(design.outputs)} outputs agree, "
          f"{compared} values of which {unknown} unknown")

    if args.samples:
        by_name = {plain(name): name for name in design.instances}
        checked = detections = 0
        for line in open(args.samples):
            _, instance, pin, stuck, want = line.split()
            fault = (by_name[instance], pin, int(stuck))
            bad = machine(fault)
            mask = 0
            for key, value in good.items():
                one, zero = value
                bad_one, bad_zero = bad[key]
                mask |= (one & bad_zero) | (zero & bad_one)
            got = "".join("1" if (mask >> i) & 1 else "0" for i in range(count))
            if got != want:
                fail(f"fault {instance} {pin} stuck at {stuck}: reference detects {got}, simulator {want}")
            checked += 1
            detections += got.count("1")
        print(f"good_check: {checked} sampled faults agree pattern by pattern ({detections} detections)")
    print("good_check: PASS")


if __name__ == "__main__":
    main()
