#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import CellFunction, Evaluator, Netlist, NetlistError, drivers_of, function_variables, \
    parse_function, read_liberty, registers_of

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
import scan_chains  # noqa: E402

CHAINS = 8
WIDTH = 512
CLOCKS = ("clk", "cfg_clk")
CLOCK_CODE = {"none": 0, "clk": 1, "cfg_clk": 2}

# held during capture in the testbench's order, most significant first
HELD = [("cfg_req", 1), ("cfg_write", 1), ("cfg_addr", 12), ("cfg_wdata", 32), ("field_start", 1),
        ("fs_req_ready", 1), ("fs_data_valid", 1), ("fs_data", 64), ("px_ready", 1)]
HELD_OFFSET = 8
FIXED = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "cfg_rst_n": 1}
FREE = ("scan_in",)


def fail(message):
    print(f"capture: {message}")
    sys.exit(1)


def gate_label(name):
    return re.sub(r"\.u_cell$", "", name)


def held_bits(netlist):
    bits = []
    for name, width in HELD:
        if width == 1:
            bits.append(name)
        else:
            bits.extend(f"{name}[{i}]" for i in range(width - 1, -1, -1))
    return bits


def check_ports(netlist, label):
    inputs = {name for name, kind in netlist.ports.items() if kind == "input"}
    expected = {name for name, _ in HELD} | set(FIXED) | set(FREE) | set(CLOCKS)
    if inputs != expected:
        fail(f"{label}: inputs {sorted(inputs ^ expected)} differ from those the test drives")
    for name, width in HELD:
        if len(netlist.bits(name)) != width:
            fail(f"{label}: {name} is not {width} bits wide")


# the port behind a net through buffers and inverters
def source_port(netlist, cells, drivers, net):
    inverted = False
    for _ in range(256):
        if netlist.ports.get(net) == "input":
            return net, inverted
        if net not in drivers:
            return None, inverted
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return name, inverted
        tree = parse_function(cell.outputs[pin])
        if tree == ("not", ("var", cell.inputs[0])):
            inverted = not inverted
        elif tree != ("var", cell.inputs[0]):
            return name, inverted
        net = pins[cell.inputs[0]][0]
    return None, inverted


def test_enables(netlist, cells, drivers):
    sources = defaultdict(int)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell and cell.gate and cell.gate["test"]:
            port, inverted = source_port(netlist, cells, drivers, pins[cell.gate["test"]][0])
            sources[f"{'!' if inverted else ''}{port}"] += 1
    return ", ".join(f"{source} ({count})" for source, count in sorted(sources.items()))


class Reference:
    def __init__(self, path, cells, macros):
        self.netlist = Netlist(path)
        self.evaluator = Evaluator(self.netlist, cells, macros)
        evaluator = self.evaluator
        if evaluator.undriven:
            fail(f"{path}: {len(evaluator.undriven)} undriven nets, such as {evaluator.undriven[0]}")
        self.names = sorted(evaluator.registers)
        self.registers = [evaluator.registers[name] for name in self.names]
        self.gate_names = sorted(evaluator.gates)
        self.behind = defaultdict(list)
        for k, register in enumerate(self.registers):
            if register.inverted:
                fail(f"{path}: {register.name} is clocked on the falling edge")
            for gate in register.gates:
                self.behind[gate].append(k)
        self.sources = {}
        for register in self.registers:
            for net in register.q:
                self.sources[net] = (register.name, 0)
            for net in getattr(register, "qn", []):
                self.sources[net] = (register.name, 1)
        self.compile_sample()

    # next state, clear and preset of every register and the open state of every gate
    def compile_sample(self):
        lines = []
        functions = {}

        def code(cell, text, pins):
            key = (cell.name, text)
            if key not in functions:
                tree = parse_function(text)
                functions[key] = CellFunction.of(function_variables(tree), tree)
            function = functions[key]
            nets = []
            for pin in function.inputs:
                if not pins.get(pin) or pins[pin][0] not in self.evaluator.ids:
                    fail(f"{self.netlist.path}: pin {pin} of a {cell.name} has no driven net")
                nets.append(self.evaluator.ids[pins[pin][0]])
            return function.code(nets)

        for k, register in enumerate(self.registers):
            flop = register.cell.flop
            one, zero = code(register.cell, flop["next_state"], register.pins)
            lines.append(f"N1[{k}]={one};N0[{k}]={zero}")
            for key, rail in (("clear", "C"), ("preset", "P")):
                if flop[key]:
                    one, zero = code(register.cell, flop[key], register.pins)
                    lines.append(f"{rail}1[{k}]={one};{rail}0[{k}]={zero}")
                else:
                    lines.append(f"{rail}1[{k}]=0;{rail}0[{k}]=M")
        for j, name in enumerate(self.gate_names):
            gate = self.evaluator.gates[name]
            one, zero = gate["function"].code([gate["inputs"][pin] for pin in gate["function"].inputs])
            lines.append(f"E1[{j}]={one};E0[{j}]={zero}")
            lines.append(f"G1[{j}]=o[{gate['enable']}];G0[{j}]=z[{gate['enable']}]")
        scope = {}
        body = "\n".join(" " + line for line in lines)
        exec(compile(f"def sample(o,z,M,N1,N0,C1,C0,P1,P0,E1,E0,G1,G0):\n{body}\n", "sample", "exec"), scope)
        self.sample_code = scope["sample"]

    def rails(self, values, inputs, width):
        mask = (1 << width) - 1
        evaluator = self.evaluator
        o, z = evaluator.rails()
        o[1] = mask
        z[0] = mask
        for register in self.registers:
            value = values[register.name]
            for net in register.q:
                o[net], z[net] = value, mask ^ value
            for net in getattr(register, "qn", []):
                o[net], z[net] = mask ^ value, value
        for name, level in FIXED.items():
            for bit in self.netlist.bits(name):
                net = evaluator.net(bit)
                o[net], z[net] = (mask, 0) if level else (0, mask)
        for bit, value in inputs.items():
            net = evaluator.net(bit)
            o[net], z[net] = value, mask ^ value
        return o, z, mask

    def run(self, values, inputs, pulses, width):
        o, z, mask = self.rails(values, inputs, width)
        self.evaluator.full(o, z, mask)
        count, gates = len(self.registers), len(self.gate_names)
        r = {key: [0] * count for key in ("N1", "N0", "C1", "C0", "P1", "P0")}
        g = {key: [0] * gates for key in ("E1", "E0", "G1", "G0")}
        self.sample_code(o, z, mask, r["N1"], r["N0"], r["C1"], r["C0"], r["P1"], r["P0"],
                         g["E1"], g["E0"], g["G1"], g["G0"])
        gate_index = {name: j for j, name in enumerate(self.gate_names)}
        result = Sample(width)
        result.gate = g
        result.gate_index = gate_index
        for k, register in enumerate(self.registers):
            if r["C1"][k] or r["C0"][k] != mask or r["P1"][k] or r["P0"][k] != mask:
                fail(f"{register.name} is not held out of clear and preset in capture")
            q = values[register.name]
            n1, n0 = r["N1"][k], r["N0"][k]
            open1, open0 = mask, 0
            for gate in register.gates:
                j = gate_index[gate]
                open1 &= g["E1"][j]
                open0 |= g["E0"][j]
            pulse = pulses.get(register.root, 0)
            load1 = pulse & open1
            hold1 = (mask & ~pulse) | open0
            next1 = (load1 & n1) | (hold1 & q) | (n1 & q)
            next0 = (load1 & n0) | (hold1 & ~q & mask) | (n0 & ~q & mask)
            result.q.append(q)
            result.n1.append(n1)
            result.n0.append(n0)
            result.closed.append(pulse & open0)
            result.opened.append(pulse & open1 if register.gates else 0)
            result.next1.append(next1)
            result.next0.append(next0)
        return result

    # lanes with each gate at 1 or 0 and a register behind it whose D differs or is unknown
    def targets(self, sample, pulses):
        mask = sample.mask
        found = {}
        for gate in self.gate_names:
            j = sample.gate_index[gate]
            strict, unknown, every_unknown = 0, 0, mask
            for k in self.behind[gate]:
                others = mask
                for other in self.registers[k].gates:
                    if other != gate:
                        others &= sample.gate["E1"][sample.gate_index[other]]
                q, n1, n0 = sample.q[k], sample.n1[k], sample.n0[k]
                strict |= ((n1 & ~q) | (n0 & q)) & others
                x = mask & ~(n1 | n0)
                unknown |= x & others
                every_unknown &= x & others
            pulse = pulses.get(self.registers[self.behind[gate][0]].root, 0)
            high = sample.gate["G1"][j] & pulse
            low = sample.gate["G0"][j] & pulse
            found[gate] = {1: high & strict, 0: low & strict, "low_unknown": low & unknown,
                           "high": high, "high_unknown": high & every_unknown}
        return found


class Sample:
    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1
        self.q, self.n1, self.n0, self.next1, self.next0 = [], [], [], [], []
        self.closed, self.opened = [], []


def random_values(names, width, rng):
    return {name: rng.getrandbits(width) for name in names}


def lane(value, index):
    return (value >> index) & 1


def pick_lanes(values, lanes):
    return {name: sum(lane(value, index) << position for position, index in enumerate(lanes))
            for name, value in values.items()}


# Search for a load with a gate at a value. The sources of the enable are drawn
# one at a time in random order, and a choice is kept only while the enable can
# still reach the value, with backtracking on a conflict.
class Search:
    def __init__(self, reference, inputs, rng):
        self.reference = reference
        self.inputs = inputs
        self.rng = rng
        self.cones = {}

    def cone(self, gate):
        if gate not in self.cones:
            evaluator = self.reference.evaluator
            enable = evaluator.gates[gate]["enable"]
            net_name = next(name for name, index in evaluator.ids.items() if index == enable)
            nets, sources = evaluator.cone([net_name])
            variables = []
            for net in sorted(sources):
                if evaluator.net(net) in self.reference.sources:
                    variables.append(("register",) + self.reference.sources[evaluator.net(net)] + (evaluator.net(net),))
                elif net in self.inputs:
                    variables.append(("input", net, 0, evaluator.net(net)))
            self.cones[gate] = (evaluator.compile(nets), variables, enable)
        return self.cones[gate]

    def probe(self, gate, assignment, free):
        run, variables, enable = self.cone(gate)
        reference = self.reference
        width = 2 * len(free) + 1
        o, z, mask = reference.rails({name: 0 for name in reference.names}, {}, width)
        for kind, name, inverted, net in variables:
            o[net] = z[net] = 0
        free_index = {key: j for j, key in enumerate(free)}
        for kind, name, inverted, net in variables:
            key = (kind, name)
            if key in assignment:
                level = assignment[key] ^ inverted
                o[net], z[net] = (mask, 0) if level else (0, mask)
            elif key in free_index:
                j = free_index[key]
                one, zero = 1 << (2 * j + 1), 1 << (2 * j)
                o[net], z[net] = (zero, one) if inverted else (one, zero)
        run(o, z, mask)
        return o[enable], z[enable]

    def justify(self, gate, value, limit=4000):
        _, variables, _ = self.cone(gate)
        keys = sorted({(kind, name) for kind, name, _, _ in variables})
        self.rng.shuffle(keys)
        assignment = {}
        decisions = []
        for _ in range(limit):
            free = [key for key in keys if key not in assignment]
            one, zero = self.probe(gate, assignment, free)
            base = 2 * len(free)
            good, bad = (one, zero) if value else (zero, one)
            conflict = lane(bad, base)
            if lane(good, base):
                return assignment
            forced = {}
            if not conflict:
                for j, key in enumerate(free):
                    for level in (0, 1):
                        if lane(good, 2 * j + level):
                            assignment[key] = level
                            return assignment
                    bad0, bad1 = lane(bad, 2 * j), lane(bad, 2 * j + 1)
                    if bad0 and bad1:
                        conflict = True
                        break
                    if bad0 or bad1:
                        forced[key] = bad0
            if conflict:
                while decisions and decisions[-1][3]:
                    decisions.pop()
                if not decisions:
                    return None
                key, level, snapshot, _ = decisions.pop()
                assignment = dict(snapshot)
                assignment[key] = 1 - level
                decisions.append((key, 1 - level, snapshot, True))
                continue
            if forced:
                assignment.update(forced)
                continue
            key = free[0]
            level = self.rng.getrandbits(1)
            decisions.append((key, level, dict(assignment), False))
            assignment[key] = level
        return None


def chain_order(path, report):
    text, instances, loads, drivers = scan_chains.read_netlist(path)
    chains = []
    for chain in range(CHAINS):
        chains.append([name.lstrip("\\") for name in scan_chains.trace(chain, instances, loads)])
    expected = scan_chains.read_report(report)
    for chain, members in enumerate(chains):
        traced = (len(members), members[0], members[-1])
        if expected.get(chain) != traced:
            fail(f"chain {chain}: traced {traced}, report {expected.get(chain)}")
    if set(expected) != set(range(CHAINS)):
        fail(f"{report}: chains {sorted(expected)} where {CHAINS} were expected")
    return chains


def pair(reference, netlist_path, cells, macros, chains):
    netlist = Netlist(netlist_path)
    check_ports(netlist, netlist_path)
    drivers = drivers_of(netlist, cells, macros)
    routed = registers_of(netlist, cells, drivers, spare="spare_")
    members = {name: (chain, position) for chain, names in enumerate(chains) for position, name in enumerate(names)}
    problems = []
    spares = [name for name in routed if name.startswith("spare_")]
    for name in spares:
        if name in members:
            problems.append(f"spare {name} is in chain {members[name][0]}")
    flops = {name for name in routed if not name.startswith("spare_")}
    for name in sorted(flops - set(reference.names)):
        problems.append(f"{name} of the netlist has no register in the reference")
    for name in sorted(set(reference.names) - flops):
        problems.append(f"{name} of the reference has no register in the netlist")
    for name in sorted(flops - set(members)):
        problems.append(f"{name} is in no chain")
    for name in sorted(set(members) - flops):
        problems.append(f"chain member {name} is not a register of the netlist")
    for name in sorted(flops & set(reference.names)):
        mine, theirs = reference.evaluator.registers[name], routed[name]
        if (mine.root, mine.gates, mine.inverted) != (theirs.root, theirs.gates, theirs.inverted):
            problems.append(f"{name}: clock {theirs.root} through {theirs.gates} in the netlist, "
                            f"{mine.root} through {mine.gates} in the reference")
    routed_gates = sorted(name for name, (cell, _) in netlist.instances.items() if cells.get(cell) and cells[cell].gate)
    if routed_gates != reference.gate_names:
        problems.append(f"clock gates differ: {sorted(set(routed_gates) ^ set(reference.gate_names))[:4]}")
    for problem in problems[:20]:
        print(f"pairing: {problem}")
    if problems:
        fail(f"{len(problems)} pairing errors")
    print(f"pairing: {len(flops)} registers paired by name in {CHAINS} chains, {len(spares)} spare flops in none, "
          f"{len(routed_gates)} clock gates on the same registers")
    print(f"netlist: test enable of the clock gates from {test_enables(netlist, cells, drivers)}")
    return members


def generate(args):
    rng = random.Random(args.seed)
    cells = read_liberty(args.liberty)
    macros = defaultdict(list)
    for item in args.macro:
        cell, pin = item.split(":")
        macros[cell].append(pin)
    reference = Reference(args.reference, cells, macros)
    check_ports(reference.netlist, args.reference)
    evaluator = reference.evaluator
    print(f"reference: {args.reference}, {len(reference.names)} registers, {len(reference.gate_names)} clock gates, "
          f"{len(evaluator.unknown)} macro output bits unknown")
    print(f"reference: test enable of the clock gates from "
          f"{test_enables(reference.netlist, cells, evaluator.drivers)}")
    chains = chain_order(args.netlist, args.report)
    pair(reference, args.netlist, cells, macros, chains)
    shift = max(len(names) for names in chains)
    if shift > WIDTH:
        fail(f"a chain of {shift} flops does not fit the testbench's {WIDTH}-bit words")
    inputs = held_bits(reference.netlist)
    unknown_capture = set(args.unknown_capture)
    for gate in unknown_capture:
        if gate not in reference.gate_names:
            fail(f"{gate} is not a clock gate of the reference")

    # pool of random loads, a quarter of them on cfg_clk
    pool = args.pool
    if not 0 <= args.random_loads <= pool:
        fail(f"{args.random_loads} random loads from a pool of {pool}")
    clock_of = ["cfg_clk" if index % 4 == 3 else "clk" for index in range(pool)]
    pulses = {clock: sum(1 << index for index in range(pool) if clock_of[index] == clock) for clock in CLOCKS}
    values = random_values(reference.names, pool, rng)
    held = random_values(inputs, pool, rng)
    sample = reference.run(values, held, pulses, pool)
    found = reference.targets(sample, pulses)

    chosen = []
    purposes = defaultdict(list)
    covered = defaultdict(int)
    for index in range(args.random_loads):
        chosen.append(("pool", index))
        purposes[len(chosen) - 1].append("random")

    def cover(masks_of, index):
        for gate, masks in masks_of.items():
            for value in (1, 0):
                if lane(masks[value], index) or \
                        value == 0 and gate in unknown_capture and lane(masks["low_unknown"], index):
                    covered[(gate, value)] += 1

    for _, index in chosen:
        cover(found, index)

    # greedy choice from the rest of the pool
    wanted = [(gate, value) for gate in reference.gate_names for value in (1, 0)]
    while True:
        counts = defaultdict(int)
        for gate, value in wanted:
            if covered[(gate, value)] >= args.cases:
                continue
            bits = found[gate][value]
            for index in range(args.random_loads, pool):
                if lane(bits, index):
                    counts[index] += 1
        if not counts:
            break
        best = max(sorted(counts), key=lambda index: counts[index])
        chosen.append(("pool", best))
        purposes[len(chosen) - 1].append("chosen from the pool")
        cover(found, best)

    # searched loads for what the pool left
    search = Search(reference, set(inputs), rng)
    extra_values, extra_held, extra_clock = [], [], []
    high_seen = {gate: found[gate]["high"] != 0 for gate in reference.gate_names}
    high_known = {gate: found[gate]["high"] != found[gate]["high_unknown"] for gate in reference.gate_names}
    for gate, value in wanted:
        attempts = args.attempts
        while covered[(gate, value)] < args.cases and attempts:
            attempts -= 1
            assignment = search.justify(gate, value)
            if assignment is None:
                continue
            width = 64
            trial_values = random_values(reference.names, width, rng)
            trial_held = random_values(inputs, width, rng)
            mask = (1 << width) - 1
            for (kind, name), level in assignment.items():
                (trial_values if kind == "register" else trial_held)[name] = mask if level else 0
            root = reference.registers[reference.behind[gate][0]].root
            trial_pulses = {root: mask}
            trial = reference.run(trial_values, trial_held, trial_pulses, width)
            masks = reference.targets(trial, trial_pulses)
            if masks[gate]["high"]:
                high_seen[gate] = True
                high_known[gate] |= masks[gate]["high"] != masks[gate]["high_unknown"]
            hit = masks[gate][value] or (gate in unknown_capture and value == 0 and masks[gate]["low_unknown"])
            if not hit:
                continue
            index = (hit & -hit).bit_length() - 1
            extra_values.append(pick_lanes(trial_values, [index]))
            extra_held.append(pick_lanes(trial_held, [index]))
            extra_clock.append(root)
            chosen.append(("search", len(extra_values) - 1))
            purposes[len(chosen) - 1].append(f"searched for {gate_label(gate)} at {value}")
            cover(masks, index)

    # every chosen load evaluated again, one lane each, with the no-capture load first
    loads = [{"clock": "none", "purpose": ["shift only, known pattern"]}]
    lane_values = [{name: 0 for name in reference.names}]
    lane_held = [{bit: 0 for bit in inputs}]
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            lane_values[0][name] = ((position + chain) >> 1) & 1
    for load, (source, index) in enumerate(chosen):
        if source == "pool":
            lane_values.append(pick_lanes(values, [index]))
            lane_held.append(pick_lanes(held, [index]))
            clock = clock_of[index]
        else:
            lane_values.append(extra_values[index])
            lane_held.append(extra_held[index])
            clock = extra_clock[index]
        loads.append({"clock": clock, "purpose": purposes[load]})
    count = len(loads)
    final_values = {name: sum(lane_values[i][name] << i for i in range(count)) for name in reference.names}
    final_held = {bit: sum(lane_held[i][bit] << i for i in range(count)) for bit in inputs}
    final_pulses = {clock: sum(1 << i for i in range(count) if loads[i]["clock"] == clock) for clock in CLOCKS}
    final = reference.run(final_values, final_held, final_pulses, count)
    final_targets = reference.targets(final, final_pulses)

    # the table of gate cases, taken again from the final evaluation
    table = {}
    for gate in reference.gate_names:
        row = {}
        for value in (1, 0):
            bits = final_targets[gate][value]
            kind = "strict"
            if not bits and value == 0 and gate in unknown_capture:
                bits = final_targets[gate]["low_unknown"]
                kind = "unknown"
            row[str(value)] = [(bits & -bits).bit_length() - 1, kind, bin(bits).count("1")] if bits else None
        table[gate] = row

    problems = []
    for gate in reference.gate_names:
        for value in (1, 0):
            if table[gate][str(value)] is None and not (value == 1 and gate in unknown_capture):
                problems.append(f"no load found with {gate_label(gate)} at {value}")
    found_unknown = {gate for gate in reference.gate_names
                     if table[gate]["1"] is None and high_seen[gate] and not high_known[gate]}
    if found_unknown != unknown_capture:
        problems.append(f"gates whose enable at 1 captures only unknown values: "
                        f"{sorted(map(gate_label, found_unknown))}, expected {sorted(map(gate_label, unknown_capture))}")
    for gate in sorted(unknown_capture):
        if table[gate]["1"] is not None:
            problems.append(f"{gate_label(gate)} at 1 has a load with a known value that differs")

    # words for the testbench, expected values and categories for the check
    load_words, expected_words, mask_words = [], [], []
    masked = 0
    compared = 0
    masked_by = defaultdict(int)
    records = []
    positions = {name: (chain, position) for chain, names in enumerate(chains) for position, name in enumerate(names)}
    for i, load in enumerate(loads):
        expected = ["x" * len(names) for names in chains]
        category = ["." * len(names) for names in chains]
        exp = [list(row) for row in expected]
        cat = [list(row) for row in category]
        loaded = [[0] * len(names) for names in chains]
        for k, name in enumerate(reference.names):
            chain, position = positions[name]
            q = lane(final.q[k], i)
            loaded[chain][position] = q
            one, zero = lane(final.next1[k], i), lane(final.next0[k], i)
            exp[chain][position] = "1" if one else "0" if zero else "x"
            n1, n0 = lane(final.n1[k], i), lane(final.n0[k], i)
            if lane(final.closed[k], i):
                cat[chain][position] = "u" if not (n1 or n0) else "c" if n1 != q else "h"
            elif lane(final.opened[k], i):
                cat[chain][position] = "v" if not (n1 or n0) else "o" if n1 != q else "e"
        for chain, names in enumerate(chains):
            length = len(names)
            word = ["0"] * WIDTH
            expect = ["0"] * WIDTH
            keep = ["0"] * WIDTH
            for position in range(length):
                cycle = shift - 1 - position
                word[WIDTH - 1 - cycle] = str(loaded[chain][position])
                cycle = length - 1 - position
                value = exp[chain][position]
                if value == "x":
                    masked += 1
                    masked_by[re.sub(r"\[\d+\]\$.*$|\$.*$", "", names[position])] += 1
                else:
                    compared += 1
                    expect[WIDTH - 1 - cycle] = value
                    keep[WIDTH - 1 - cycle] = "1"
            load_words.append("".join(word))
            expected_words.append("".join(expect))
            mask_words.append("".join(keep))
        control = ["0"] * WIDTH
        code = CLOCK_CODE[load["clock"]]
        control[WIDTH - 1] = str(code & 1)
        control[WIDTH - 2] = str(code >> 1)
        offset = HELD_OFFSET
        for name, width in reversed(HELD):
            for bit in range(width):
                key = name if width == 1 else f"{name}[{bit}]"
                control[WIDTH - 1 - offset] = str(lane_held[i][key])
                offset += 1
        load_words.append("".join(control))
        closed = sorted(gate_label(gate) for gate in reference.gate_names
                        if lane(final.gate["E0"][final.gate_index[gate]], i) and load["clock"] ==
                        reference.registers[reference.behind[gate][0]].root)
        records.append({"clock": load["clock"], "purpose": load["purpose"],
                        "expected": ["".join(row) for row in exp], "category": ["".join(row) for row in cat],
                        "closed": closed})

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "loads.mem").write_text("\n".join(load_words) + "\n")
    (out / "expected.mem").write_text("\n".join(expected_words) + "\n")
    (out / "mask.mem").write_text("\n".join(mask_words) + "\n")
    (out / "capture.f").write_text(
        f"+loads={count}\n+shift_cycles={shift}\n+load_file={out.resolve()}/loads.mem\n"
        f"+expected_file={out.resolve()}/expected.mem\n+mask_file={out.resolve()}/mask.mem\n"
        f"+unload_file={out.resolve()}/unload.mem\n")
    json.dump({"reference": args.reference, "netlist": args.netlist, "seed": args.seed, "shift": shift,
               "chains": chains, "loads": records, "table": table, "masked": masked, "compared": compared,
               "unknown_capture": sorted(unknown_capture),
               "behind": {gate: [reference.names[k] for k in reference.behind[gate]] for gate in reference.gate_names}},
              open(out / "loads.json", "w"), indent=1)

    clocks = defaultdict(int)
    for load in loads:
        clocks[load["clock"]] += 1
    searched = sum(1 for source, _ in chosen if source == "search")
    print(f"loads: {count} ({clocks['clk']} on clk, {clocks['cfg_clk']} on cfg_clk, {clocks['none']} shift only), "
          f"{args.random_loads} random, {len(chosen) - args.random_loads - searched} chosen from a pool of {pool}, "
          f"{searched} searched, seed {args.seed}")
    print(f"bits: {compared} compared, {masked} masked (unknown in the reference)")
    for name, bits in sorted(masked_by.items()):
        print(f"masked: {name} {bits}")
    for gate in reference.gate_names:
        row = table[gate]
        cases = []
        for value in ("1", "0"):
            if row[value] is None:
                cases.append(f"at {value} in none")
            else:
                cases.append(f"at {value} in {row[value][2]} loads, first {row[value][0]}"
                             + (" (unknown D)" if row[value][1] == "unknown" else ""))
        note = ", enable 1 captures unknown values, checked at 0 alone" if gate in unknown_capture else ""
        print(f"gate {gate_label(gate)}: {', '.join(cases)}{note}")
    for problem in problems:
        print(f"generator: {problem}")
    if problems:
        fail(f"generator FAIL, {len(problems)} problems")
    alone = " and ".join(sorted(map(gate_label, unknown_capture)))
    print(f"generator: every gate has loads at 1 and at 0"
          + (f", except {alone} at 1, whose registers then capture SRAM outputs unknown in the reference, "
             f"so they are checked at 0 alone" if alone else ""))


def read_unload(path, count, width):
    lines = [line.strip() for line in open(path) if line.strip()]
    if len(lines) != count:
        fail(f"{path}: {len(lines)} words where {count} were expected")
    for line in lines:
        if len(line) != width or not re.fullmatch(r"[01xXzZ]+", line):
            fail(f"{path}: unreadable word {line[:40]}")
    return lines


def check(args):
    data = json.load(open(Path(args.run) / "loads.json"))
    chains, loads = data["chains"], data["loads"]
    words = read_unload(args.unload, len(loads) * CHAINS, WIDTH)
    failures = []
    compared = masked = 0
    counts = defaultdict(int)
    totals = defaultdict(int)
    for i, load in enumerate(loads):
        for chain, names in enumerate(chains):
            word = words[i * CHAINS + chain]
            length = len(names)
            for position, name in enumerate(names):
                cycle = length - 1 - position
                got = word[WIDTH - 1 - cycle].lower()
                expected = load["expected"][chain][position]
                category = load["category"][chain][position]
                totals[category] += 1
                if expected == "x":
                    masked += 1
                    continue
                compared += 1
                if got != expected:
                    failures.append((i, name, expected, got, category))
                    counts[category] += 1
    log = open(args.log).read()
    summary = re.search(r"capture: (\d+) loads, (\d+) bits compared, (\d+) wrong", log)
    if not summary:
        fail(f"{args.log}: no summary line of the testbench")
    if (int(summary.group(1)), int(summary.group(2)), int(summary.group(3))) != (len(loads), compared, len(failures)):
        fail(f"testbench counted {summary.group(0)}, the check {len(loads)} loads, {compared} compared, "
             f"{len(failures)} wrong")
    print(f"capture: {len(loads)} loads on {data['netlist']}, reference {data['reference']}")
    print(f"capture: {compared} bits compared, {masked} masked (unknown in the reference), {len(failures)} wrong")

    if args.expect == "pass":
        for i, name, expected, got, category in failures[:20]:
            print(f"capture: load {i} ({loads[i]['clock']}) {name} expected {expected} got {got}")
        if failures:
            fail(f"FAIL, {len(failures)} of {compared} compared bits wrong")
        print(f"capture: PASS, {len(loads)} loads")
        return

    # The run must fail behind the gates that the reference has closed (or open)
    # in each load, at every register there whose D differs, and nowhere else.
    allowed, required, value, state = {"closed": (("c", "u"), "c", "0", "closed"),
                                       "open": (("o",), "o", "1", "open")}[args.expect]
    wrong = [failure for failure in failures if failure[4] not in allowed]
    for i, name, expected, got, category in wrong[:20]:
        print(f"capture: load {i} {name} expected {expected} got {got}, not behind a gate {state} in the reference")
    missed = totals[required] - counts[required]
    unknown = f", {counts['u']} of {totals['u']} whose D is unknown" if state == "closed" else ""
    print(f"capture: {len(failures)} bits wrong, {counts[required]} of {totals[required]} behind {state} gates "
          f"whose D differs{unknown}, {len(wrong)} elsewhere")
    failed_at = defaultdict(set)
    for i, name, expected, got, category in failures:
        failed_at[i].add(name)
    table = data["table"]
    missing, skipped = [], []
    for gate, row in table.items():
        if row[value] is None and value == "1" and gate in data["unknown_capture"]:
            skipped.append(gate_label(gate))
        elif row[value] is None or not failed_at[row[value][0]] & set(data["behind"][gate]):
            missing.append(gate_label(gate))
    if missing:
        print(f"capture: enable-{value} loads that do not fail behind their gate: {', '.join(missing[:8])}")
    checked = len(table) - len(skipped)
    print(f"capture: {checked - len(missing)} of {checked} gates fail behind them in their enable-{value} load"
          + (f", {len(skipped)} without one ({', '.join(skipped)})" if skipped else ""))
    if failures and not wrong and not missed and not missing:
        print(f"capture: failed as required, {len(failures)} bits wrong, all behind {state} gates")
        return
    fail(f"the run did not fail exactly behind the {state} gates")


def copy(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    gates = {name for name, (cell, _) in netlist.instances.items() if cells.get(cell) and cells[cell].gate}
    pin, net = args.join.split("=")
    if net == "low":
        lows = sorted(pins[output][0] for name, (cell, pins) in netlist.instances.items()
                      if cell in cells and name not in gates
                      for output, text in cells[cell].outputs.items()
                      if text and text.strip() == "0" and pins.get(output))
        if not lows:
            fail(f"{args.netlist}: no tie-low net")
        net = lows[0]
    elif netlist.ports.get(net) != "input":
        fail(f"{args.netlist}: {net} is not an input")
    written = net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "
    text = open(args.netlist).read()
    changed = 0

    def rewrite(match):
        nonlocal changed
        statement = match.group(0)
        found = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
        if not found or found.group(1) not in cells or not cells[found.group(1)].gate:
            return statement
        statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({written})", statement)
        if count != 1:
            fail(f"{found.group(2)}: {count} {pin} pins")
        changed += 1
        return statement

    text = re.sub(r"[^;]*;", rewrite, text)
    if changed != len(gates) or not gates:
        fail(f"{changed} of {len(gates)} clock gates changed")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    open(args.output, "w").write(text)
    print(f"copy: {pin} of {changed} clock gates joined to {net} in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--reference", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--report", required=True)
    make.add_argument("--liberty", required=True)
    make.add_argument("--macro", action="append", default=[], metavar="CELL:PIN")
    make.add_argument("--unknown-capture", action="append", default=[], metavar="GATE")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--pool", type=int, default=4096)
    make.add_argument("--random-loads", type=int, default=32)
    make.add_argument("--cases", type=int, default=4, help="loads sought for each gate at each value")
    make.add_argument("--attempts", type=int, default=40)
    make.add_argument("--out", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("--run", required=True)
    verdict.add_argument("--unload", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--expect", choices=("pass", "closed", "open"), default="pass")
    joined = commands.add_parser("copy")
    joined.add_argument("--netlist", required=True)
    joined.add_argument("--liberty", required=True)
    joined.add_argument("--join", required=True, metavar="PIN=NET")
    joined.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        {"generate": generate, "check": check, "copy": copy}[args.command](args)
    except NetlistError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
