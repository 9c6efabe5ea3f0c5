#!/usr/bin/env python3
"""Clock and change activity of every RTL register, and the SRAM reads per pixel, from a workload VCD."""
import argparse
import collections
import os
import re
import sys

# A read of bank b (bit 0 the column parity, bit 1 the row parity) is needed when lk_bank_used[b] is 1
# and the bilinear weight of the bank is not zero. The resampler gives the even column the weight
# 16 - fx when x0 is even and fx when x0 is odd (16 and 0 for a repeated column), and the odd column
# the rest of 16, then masks a column of weight 0 (rows alike with y0 and fy). A column parity c
# therefore has a non-zero weight exactly when
#     lk_x0_odd == c  or  (!lk_same_x and lk_fx != 0)
# and a row parity r when
#     lk_y0_odd == r  or  (!lk_same_y and lk_fy != 0).
LOOKUP_SIGNALS = ("lk_bank_used", "lk_x0_odd", "lk_y0_odd", "lk_same_x", "lk_same_y", "lk_fx", "lk_fy")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# rtl

class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.connections = {}
        self.labels = set()
        self.registers = []


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def assigned_names(body):
    """Names on the left of the non-blocking assignments of an always_ff body."""
    names = []
    for match in re.finditer(r"<=", body):
        position = match.start() - 1
        while position >= 0 and body[position].isspace():
            position -= 1
        while position >= 0 and body[position] == "]":
            depth = 0
            while position >= 0:
                if body[position] == "]":
                    depth += 1
                elif body[position] == "[":
                    depth -= 1
                    if depth == 0:
                        break
                position -= 1
            position -= 1
            while position >= 0 and body[position].isspace():
                position -= 1
        end = position + 1
        while position >= 0 and (body[position].isalnum() or body[position] == "_"):
            position -= 1
        name = body[position + 1:end]
        before = body[:position + 1].rstrip()
        if not name or not re.match(r"[A-Za-z_]", name):
            continue
        if before == "" or before[-1] in ";):" or re.search(r"\b(begin|else|end)$", before):
            names.append(name)
    return names


def read_rtl(paths):
    modules = {}
    texts = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            if match.group(1) in modules:
                raise InputError(f"module {match.group(1)} is defined twice")
            modules[match.group(1)] = Module(match.group(1))
            texts[match.group(1)] = match.group(2)
    if not modules:
        raise InputError("no module in the RTL files")

    keywords = {"module", "if", "for", "case", "assign", "always_ff", "always_comb", "always", "function", "return",
                "assert", "property", "logic", "input", "output", "localparam", "parameter", "begin", "end", "else"}
    for name, text in texts.items():
        module = modules[name]
        for match in re.finditer(r"(?<![\w.$])([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(", text):
            kind, instance = match.groups()
            if kind in keywords or instance in keywords or kind in ("posedge", "negedge"):
                continue
            if kind in modules or re.match(r"(sg13g2_|RM_)", kind):
                module.instances[instance] = kind
                close = text.find(");", match.end())
                if close < 0:
                    raise InputError(f"module {name}: instance {instance} is not closed")
                module.connections[instance] = {port: expression.strip() for port, expression in
                                                re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", text[match.end():close])}
                if kind == "clock_gate" and not {"clk", "enable", "gated_clk"} <= set(module.connections[instance]):
                    raise InputError(f"module {name}: the connections of clock gate {instance} are not read")

        # module-level blocks, and the always_ff bodies inside them
        stack = []
        body_start = None
        body_depth = None
        sensitivity = None
        labels = None
        for token in re.finditer(r"\b(begin)\b(?:\s*:\s*(\w+))?|\b(end)\b|\b(always_ff|always)\b\s*@\s*\(([^)]*)\)", text):
            if token.group(1):
                stack.append(token.group(2))
                if token.group(2):
                    module.labels.add(token.group(2))
                if sensitivity is not None and body_start is None:
                    body_start = token.end()
                    body_depth = len(stack)
            elif token.group(3):
                if not stack:
                    raise InputError(f"module {name}: end without begin")
                if body_start is not None and len(stack) == body_depth:
                    clock = re.match(r"\s*posedge\s+(\w+)", sensitivity)
                    if not clock:
                        raise InputError(f"module {name}: always block on ({sensitivity}) has no rising clock first")
                    for register in dict.fromkeys(assigned_names(text[body_start:token.start()])):
                        module.registers.append((register, clock.group(1), labels))
                    body_start = None
                    sensitivity = None
                stack.pop()
            elif token.group(4):
                if sensitivity is not None:
                    raise InputError(f"module {name}: an always block without begin is not read")
                if "edge" in token.group(5):
                    sensitivity = token.group(5)
                    labels = [label for label in stack if label is not None]
                    if len(labels) != len(stack):
                        raise InputError(f"module {name}: an always block sits in an unnamed block")
        if stack or sensitivity is not None:
            raise InputError(f"module {name}: blocks are not balanced")
    return modules


# vcd

class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}

    def path(self):
        names = []
        scope = self
        while scope is not None and scope.parent is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


def read_vcd_header(handle, path):
    root = Scope("", None)
    current = root
    widths = {}
    words = []
    for line in handle:
        words.extend(line.split())
        if "$end" not in words:
            continue
        while "$end" in words:
            end = words.index("$end")
            item, words = words[:end], words[end + 1:]
            if not item:
                continue
            if item[0] == "$scope":
                if len(item) < 3:
                    raise InputError(f"{path}: scope without name")
                child = current.children.get(item[2]) or Scope(item[2], current)
                current.children[item[2]] = child
                current = child
            elif item[0] == "$upscope":
                if current.parent is None:
                    raise InputError(f"{path}: upscope above the root")
                current = current.parent
            elif item[0] == "$var":
                if len(item) < 5:
                    raise InputError(f"{path}: var line is not read: {' '.join(item)}")
                width, code, name = int(item[2]), item[3], item[4]
                current.variables[name] = code
                if widths.get(code, width) != width:
                    raise InputError(f"{path}: {code} has two widths")
                widths[code] = width
            elif item[0] == "$enddefinitions":
                return root, widths
            elif item[0] in ("$date", "$version", "$timescale", "$comment"):
                continue
            else:
                raise InputError(f"{path}: header item {item[0]} is not read")
    raise InputError(f"{path}: no $enddefinitions")


def find_scope(root, path):
    scope = root
    for name in path.split("."):
        if name not in scope.children:
            raise InputError(f"scope {path} is not in the dump (stops at {scope.path() or 'the root'})")
        scope = scope.children[name]
    return scope


def variable(scope, name, what):
    if name not in scope.variables:
        raise InputError(f"{scope.path()}.{name} ({what}) is not in the dump")
    return scope.variables[name]


# design in the dump

class Register:
    def __init__(self, path, codes, clock_signal, scope, module_scope, instance):
        self.path = path
        self.codes = codes
        self.clock_signal = clock_signal
        self.scope = scope
        self.module_scope = module_scope
        self.instance = instance
        self.clock = None

    def clock_code(self):
        scope = self.scope
        while scope is not None:
            if self.clock_signal in scope.variables:
                return scope.variables[self.clock_signal]
            if scope is self.module_scope:
                break
            scope = scope.parent
        raise InputError(f"clock {self.clock_signal} of {self.path} is not in the dump")


def resolve_clock(instances, prefix, signal, ports):
    """Follow a clock net up the RTL hierarchy to a clock port or the output of a clock gate."""
    while True:
        module, parent, name, own_gates = instances[prefix]
        for gate, path in own_gates.items():
            if module.connections[gate]["gated_clk"] == signal:
                return path
        if parent is None:
            if signal in ports:
                return signal
            raise InputError(f"clock net {signal} of the top is no clock port")
        connection = instances[parent][0].connections[name].get(signal)
        if connection is None or not re.fullmatch(r"[A-Za-z_]\w*", connection):
            raise InputError(f"clock {signal} of {prefix.rstrip('.')} is not connected to a net of {parent.rstrip('.') or 'the top'}")
        prefix, signal = parent, connection


def elaborate(root_scope, top, modules):
    """Registers and clock gates of every instance in the dump, from the RTL modules."""
    registers = []
    gates = {}
    instances = {}
    pending = [(root_scope, top, "", None, None)]
    while pending:
        scope, module_name, prefix, parent, instance_name = pending.pop()
        module = modules[module_name]
        own_gates = {}
        instances[prefix] = (module, parent, instance_name, own_gates)
        blocks = [(scope, prefix)]
        while blocks:
            block, block_prefix = blocks.pop()
            for child_name, child in block.children.items():
                base = re.sub(r"\[\d+\]$", "", child_name)
                if child_name in module.instances:
                    kind = module.instances[child_name]
                    if kind == "clock_gate":
                        gates[block_prefix + child_name] = (child, module.connections[child_name]["enable"])
                        own_gates[child_name] = block_prefix + child_name
                    if kind in modules:
                        pending.append((child, kind, block_prefix + child_name + ".", prefix, child_name))
                elif base in module.labels:
                    blocks.append((child, block_prefix + child_name + "."))
                else:
                    raise InputError(f"scope {child.path()} is no instance or named block of module {module_name}")
        for name, clock_signal, labels in module.registers:
            scopes = [(scope, prefix)]
            for label in labels:
                scopes = [(child, f"{path}{child_name}.") for parent_scope, path in scopes
                          for child_name, child in parent_scope.children.items()
                          if re.fullmatch(rf"{re.escape(label)}(\[\d+\])?", child_name)]
            for register_scope, register_prefix in scopes:
                if name in register_scope.variables:
                    codes = [register_scope.variables[name]]
                else:
                    elements = sorted((int(key[len(name) + 1:-1]), code) for key, code in register_scope.variables.items()
                                      if re.fullmatch(rf"{re.escape(name)}\[\d+\]", key))
                    if not elements:
                        raise InputError(f"register {register_scope.path()}.{name} is not in the dump")
                    codes = [code for _, code in elements]
                registers.append(Register(register_prefix + name, codes, clock_signal, register_scope, scope, prefix))
    return registers, gates, instances


# value changes

def normalize(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="dump of the workload run, with arrays")
    parser.add_argument("--rtl-list", required=True, help="file list of the RTL, one path a line")
    parser.add_argument("--root", default=".", help="folder the paths of the list are relative to")
    parser.add_argument("--top", default="khanka_dve")
    parser.add_argument("--scope", default="power_workload.bench.dut", help="scope of the design in the dump")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--config-clock", default="cfg_clk")
    parser.add_argument("--expect-cycles", type=int, required=True,
                        help="the bench's cycle count of the run (falling clock edges from time 0)")
    parser.add_argument("--expect-pixels", type=int, required=True, help="pixels the workload delivers")
    parser.add_argument("--power-tsv", help="TSV of flow/power_table.py, for the flip-flops and power of each register")
    parser.add_argument("--tsv", help="write the figures as TSV here")
    arguments = parser.parse_args()

    try:
        paths = [os.path.join(arguments.root, line.strip()) for line in read_text(arguments.rtl_list).splitlines()
                 if line.strip() and not line.strip().startswith("#")]
        modules = read_rtl(paths)
        if arguments.top not in modules:
            raise InputError(f"top module {arguments.top} is not in the RTL")
        if not os.path.isfile(arguments.vcd):
            raise InputError(f"{arguments.vcd}: no such file")
        handle = open(arguments.vcd, encoding="ascii", errors="replace")
        root, widths = read_vcd_header(handle, arguments.vcd)
        design = find_scope(root, arguments.scope)
        registers, gates, instances = elaborate(design, arguments.top, modules)
        if not registers:
            raise InputError("no register found")

        clock = variable(design, arguments.clock, "clock")
        config_clock = variable(design, arguments.config_clock, "clock")
        resets = [variable(design, "rst_n", "reset"), variable(design, "cfg_rst_n", "reset")]
        pixel_valid = variable(design, "px_valid", "pixel handshake")
        pixel_ready = variable(design, "px_ready", "pixel handshake")
        lookup = {name: variable(design, name, "lookup stage") for name in LOOKUP_SIGNALS}
        cache_enable = variable(find_scope(design, "u_cache_ctrl"), "rd_enable", "read enable")
        bank_enables = [variable(find_scope(design, f"u_tile_ram.u_bank{bank}"), "read_enable", "read enable")
                        for bank in range(4)]
        gate_codes = {}
        for name, (scope, _) in gates.items():
            gate_codes[name] = (variable(scope, "enable", "gate enable"), variable(scope, "test_enable", "gate enable"),
                                variable(scope, "gated_clk", "gated clock"))
        gated_clocks = {codes[2] for codes in gate_codes.values()}

        # the clock of each register through the RTL connections, which the dump's own net must match
        port_codes = {arguments.clock: clock, arguments.config_clock: config_clock}
        for register in registers:
            register.clock = resolve_clock(instances, register.instance, register.clock_signal, port_codes)
            expected = port_codes.get(register.clock) or gate_codes[register.clock][2]
            if register.clock_code() != expected:
                raise InputError(f"{register.path} takes {register.clock} in the RTL but another net in the dump")
    except InputError as error:
        sys.exit(f"activity_groups: {error}")

    domain_of = {register.path: (arguments.config_clock if register.clock == arguments.config_clock else arguments.clock)
                 for register in registers}
    groups_of_code = collections.defaultdict(list)
    for register in registers:
        for code in register.codes:
            groups_of_code[code].append(register.path)
    register_by_path = {register.path: register for register in registers}
    if len(register_by_path) != len(registers):
        sys.exit("activity_groups: two registers share a path")

    value = {}
    sampled = {}
    dirty = {arguments.clock: set(), arguments.config_clock: set()}
    primed = {arguments.clock: False, arguments.config_clock: False}
    changes = collections.Counter()
    gate_on = collections.Counter()
    gated_edges = collections.Counter()
    reads = [0] * 4
    needed = [0] * 4
    counts = collections.Counter()
    in_reset = False
    releases = 0

    def bits(code):
        return normalize(value.get(code, "x"), widths[code])

    signal_names = {code: name for name, code in lookup.items()}
    signal_names.update({pixel_valid: "px_valid", pixel_ready: "px_ready", cache_enable: "u_cache_ctrl.rd_enable"})
    signal_names.update({code: f"u_tile_ram.u_bank{bank}.read_enable" for bank, code in enumerate(bank_enables)})
    for name, codes in gate_codes.items():
        signal_names.update({codes[0]: f"{name}.enable", codes[1]: f"{name}.test_enable"})

    def bit(code, index):
        text = bits(code)
        level = text[len(text) - 1 - index]
        if level not in "01":
            raise InputError(f"{signal_names.get(code, code)} is {level} at a clock edge after reset (time {now})")
        return level == "1"

    def number(code):
        text = bits(code)
        if any(level not in "01" for level in text):
            raise InputError(f"{signal_names.get(code, code)} is {text} at a clock edge after reset (time {now})")
        return int(text, 2)

    def sample(domain):
        if not primed[domain]:
            for path, register in register_by_path.items():
                if domain_of[path] == domain:
                    for code in register.codes:
                        sampled[code] = bits(code)
            primed[domain] = True
            dirty[domain].clear()
            return
        changed = set()
        for code in dirty[domain]:
            current = bits(code)
            if sampled.get(code) != current:
                sampled[code] = current
                changed.update(path for path in groups_of_code[code] if domain_of[path] == domain)
        for path in changed:
            changes[path] += 1
        dirty[domain].clear()

    # every reset release opens the window anew, so only the edges after the last one count
    def start_window():
        nonlocal releases
        releases += 1
        changes.clear()
        gate_on.clear()
        gated_edges.clear()
        for bank in range(4):
            reads[bank] = 0
            needed[bank] = 0
        for key in ("clock_edges", "config_edges", "pixels"):
            counts[key] = 0
        for domain in primed:
            primed[domain] = False
            dirty[domain].clear()

    def clock_edge():
        counts["clock_edges"] += 1
        for name, (enable, test_enable, _) in gate_codes.items():
            if bit(enable, 0) or bit(test_enable, 0):
                gate_on[name] += 1
        if bit(pixel_valid, 0) and bit(pixel_ready, 0):
            counts["pixels"] += 1
        bank_used = number(lookup["lk_bank_used"])
        column_needed = [bit(lookup["lk_x0_odd"], 0) == bool(parity)
                         or (not bit(lookup["lk_same_x"], 0) and number(lookup["lk_fx"]) != 0) for parity in (0, 1)]
        row_needed = [bit(lookup["lk_y0_odd"], 0) == bool(parity)
                      or (not bit(lookup["lk_same_y"], 0) and number(lookup["lk_fy"]) != 0) for parity in (0, 1)]
        for bank in range(4):
            enabled = bit(bank_enables[bank], 0)
            if enabled != bit(cache_enable, bank):
                raise InputError(f"read_enable of u_bank{bank} and rd_enable[{bank}] of u_cache_ctrl differ (time {now})")
            if enabled:
                reads[bank] += 1
                if bank_used >> bank & 1 and column_needed[bank % 2] and row_needed[bank // 2]:
                    needed[bank] += 1
        sample(arguments.clock)

    now = 0
    block = []
    falling_total = 0
    rising_total = 0

    def apply_block():
        nonlocal in_reset, falling_total, rising_total
        final = {}
        for code, level in block:
            final[code] = level
        old_levels = [bits(code) for code in resets]
        old_clock = bits(clock)
        new_clock = normalize(final.get(clock, value.get(clock, "x")), 1)
        old_config = bits(config_clock)
        new_config = normalize(final.get(config_clock, value.get(config_clock, "x")), 1)
        if old_clock == "0" and new_clock == "1":
            rising_total += 1
            if not in_reset and releases:
                clock_edge()
        if old_clock == "1" and new_clock == "0":
            falling_total += 1
        if old_config == "0" and new_config == "1" and not in_reset and releases:
            counts["config_edges"] += 1
            sample(arguments.config_clock)
        for code, level in final.items():
            if code in gated_clocks and not in_reset and releases:
                if bits(code) == "0" and normalize(level, 1) == "1":
                    gated_edges[code] += 1
            value[code] = level
            if code in groups_of_code:
                for path in groups_of_code[code]:
                    dirty[domain_of[path]].add(code)
        levels = [bits(code) for code in resets]
        if any(old == "0" for old in old_levels) and all(level == "1" for level in levels):
            start_window()
        in_reset = any(level != "1" for level in levels)

    try:
        for number_line, line in enumerate(handle, start=1):
            head = line[:1]
            if head == "#":
                apply_block()
                block = []
                try:
                    now = int(line[1:])
                except ValueError:
                    raise InputError(f"{arguments.vcd}: time line is not read: {line.strip()}") from None
            elif head in "01xXzZ" and head:
                code = line[1:].strip()
                if code not in widths:
                    raise InputError(f"{arguments.vcd}: change of an undeclared code: {line.strip()}")
                block.append((code, head.lower()))
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2 or parts[1] not in widths:
                    raise InputError(f"{arguments.vcd}: vector change is not read: {line.strip()}")
                block.append((parts[1], parts[0].lower()))
            elif head in "rR":
                parts = line[1:].split()
                if len(parts) != 2 or parts[1] not in widths:
                    raise InputError(f"{arguments.vcd}: real change is not read: {line.strip()}")
            elif line.strip() in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", ""):
                continue
            elif line.startswith("$comment"):
                continue
            else:
                raise InputError(f"{arguments.vcd}: line {number_line} is not read: {line.strip()[:80]}")
        apply_block()
        if in_reset:
            raise InputError("the dump ends in reset")
        if not releases:
            raise InputError("no reset release in the dump")
        sample(arguments.clock)
        sample(arguments.config_clock)
    except InputError as error:
        sys.exit(f"activity_groups: {error}")

    edges = counts["clock_edges"]
    pixels = counts["pixels"]
    print(f"activity_groups: {falling_total} falling and {rising_total} rising {arguments.clock} edges in the dump, "
          f"{edges} rising edges and {counts['config_edges']} rising {arguments.config_clock} edges after the reset release, "
          f"{pixels} pixels", file=sys.stderr)
    # the bench counts a cycle at every falling edge from time 0, reset included
    if falling_total != arguments.expect_cycles:
        sys.exit(f"activity_groups: the dump holds {falling_total} {arguments.clock} cycles from time 0, "
                 f"{arguments.expect_cycles} expected")
    if pixels != arguments.expect_pixels:
        sys.exit(f"activity_groups: {pixels} pixels after the reset release, {arguments.expect_pixels} expected")
    if edges == 0 or counts["config_edges"] == 0:
        sys.exit("activity_groups: no clock edge after the reset release")
    for name in gate_codes:
        if gate_on[name] != gated_edges[gate_codes[name][2]]:
            sys.exit(f"activity_groups: {name} has its enable at 1 on {gate_on[name]} edges but its output rose "
                     f"{gated_edges[gate_codes[name][2]]} times")

    # flops and power of each register from the netlist
    flops = {}
    if arguments.power_tsv:
        try:
            lines = read_text(arguments.power_tsv).splitlines()
        except InputError as error:
            sys.exit(f"activity_groups: {error}")
        if not lines or lines[0].split("\t")[:4] != ["section", "key", "subkey", "count"]:
            sys.exit(f"activity_groups: {arguments.power_tsv} is no table of flow/power_table.py")
        for number_line, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != 8:
                sys.exit(f"activity_groups: {arguments.power_tsv}:{number_line}: {len(fields)} fields, 8 expected")
            if fields[0] == "register":
                try:
                    flops[fields[1]] = (fields[2], int(fields[3]), float(fields[7]))
                except ValueError:
                    sys.exit(f"activity_groups: {arguments.power_tsv}:{number_line}: figure is not a number")
        if not flops:
            sys.exit(f"activity_groups: {arguments.power_tsv} has no register lines")
        missing = sorted(path for path in flops if path not in register_by_path)
        if missing:
            sys.exit(f"activity_groups: {len(missing)} registers of the netlist match no RTL register, e.g. {missing[0]}")
        for register in registers:
            if register.path in flops and flops[register.path][0] != register.clock:
                sys.exit(f"activity_groups: {register.path} takes {register.clock} in the RTL and "
                         f"{flops[register.path][0]} in the netlist")

    sources = f"From {arguments.vcd} ({arguments.scope}) and the RTL of {arguments.rtl_list}."
    if arguments.power_tsv:
        sources = sources[:-1] + f", with flip-flops and power from {arguments.power_tsv}."
    window = (f"{edges} rising edges of {arguments.clock} and {counts['config_edges']} of {arguments.config_clock} "
              f"after the reset release, {pixels} pixels; the bench's count of the whole run is {falling_total} cycles.")
    tsv = []

    def clock_label(name):
        return f"{name} (free-running)" if name in (arguments.clock, arguments.config_clock) else name

    def share(count, total):
        value = 100 * count / total
        return "<0.01" if 0 < value < 0.005 else f"{value:.2f}"

    order = {name: index for index, name in enumerate(modules[arguments.top].instances)}

    def sort_key(register):
        head = register.path.split(".", 1)[0]
        return (order.get(head, len(order)), register.path)

    rows = []
    for register in sorted(registers, key=sort_key):
        width = sum(widths[code] for code in register.codes)
        if register.clock == arguments.config_clock:
            reference = counts["config_edges"]
            runs = reference
        elif register.clock == arguments.clock:
            reference = edges
            runs = edges
        else:
            reference = edges
            runs = gate_on[register.clock]
        netlist = flops.get(register.path)
        flop_count = str(netlist[1]) if netlist else ("none" if arguments.power_tsv else "-")
        flop_power = f"{netlist[2] * 1e6:.1f}" if netlist else "-"
        rows.append([register.path, clock_label(register.clock), str(width), flop_count, flop_power,
                     share(runs, reference), share(changes[register.path], reference),
                     share(changes[register.path], runs) if runs else "-"])
        tsv.append(("register", register.path, register.clock, width, netlist[1] if netlist else "", netlist[2] if netlist else "",
                    reference, runs, changes[register.path]))
    print("Register activity in the workload\n=================================\n")
    print(sources + "\n")
    print(window + "\n")
    print(grid_table("Registers, their clock, and the edges on which the clock runs and a bit changes",
                     ["register", "clock", "bits", "flops", "flop uW", "clock runs %", "changes %", "changes per clock %"],
                     rows))
    print(f"Shares are of the rising edges of {arguments.clock} after the reset release, or of {arguments.config_clock} for the\n"
          f"registers it clocks. A gated clock runs on the edges at which its gate's enable or test enable is 1. A\n"
          f"register changes on an edge when any of its bits differs before the next edge of its clock. Changes per\n"
          f"clock are a share of the edges on which the clock runs. Bits are those of the RTL, flops those of the\n"
          f"routed netlist.\n")
    if arguments.power_tsv:
        absent = sorted(register.path for register in registers if register.path not in flops)
        if absent:
            print("RTL registers without flip-flops of that name in the netlist: " + ", ".join(absent) + ".\n")

    # by clock
    rows = []
    by_clock = collections.defaultdict(list)
    for register in registers:
        by_clock[register.clock].append(register)
    for name in [arguments.clock, arguments.config_clock, *sorted(gate_codes)]:
        members = by_clock.get(name, [])
        width = sum(widths[code] for register in members for code in register.codes)
        flop_count = sum(flops[register.path][1] for register in members if register.path in flops)
        flop_power = sum(flops[register.path][2] for register in members if register.path in flops)
        if name == arguments.config_clock:
            runs, reference, enable = counts["config_edges"], counts["config_edges"], "-"
        elif name == arguments.clock:
            runs, reference, enable = edges, edges, "-"
        else:
            runs, reference, enable = gate_on[name], edges, gates[name][1]
        rows.append([clock_label(name), enable, str(len(members)), str(width),
                     str(flop_count) if arguments.power_tsv else "-",
                     f"{flop_power * 1e6:.1f}" if arguments.power_tsv else "-", share(runs, reference)])
        tsv.append(("clock", name, enable, len(members), width, flop_count if arguments.power_tsv else "",
                    flop_power if arguments.power_tsv else "", reference, runs))
    print(sources + "\n")
    print(grid_table("Registers by clock", ["clock", "enable", "registers", "bits", "flops", "flop uW", "clock runs %"], rows))
    print("Each gate's output rose exactly on the edges counted here as enabled.\n")

    # sram reads
    rows = []
    for bank in range(4):
        rows.append([f"u_tile_ram.u_bank{bank}", str(reads[bank]), f"{reads[bank] / pixels:.4f}", str(needed[bank]),
                     f"{needed[bank] / pixels:.4f}", share(reads[bank] - needed[bank], reads[bank]) if reads[bank] else "-"])
        tsv.append(("sram", f"u_tile_ram.u_bank{bank}", "", reads[bank], needed[bank], pixels, edges, "", ""))
    total_reads, total_needed = sum(reads), sum(needed)
    rows.append(["all banks", str(total_reads), f"{total_reads / pixels:.4f}", str(total_needed), f"{total_needed / pixels:.4f}",
                 share(total_reads - total_needed, total_reads) if total_reads else "-"])
    print(sources + "\n")
    print(grid_table("SRAM reads per output pixel",
                     ["bank", "reads", "reads per pixel", "needed reads", "needed per pixel", "not needed %"], rows))
    print("A read is an edge of clk with the bank's read_enable at 1 (it equalled rd_enable of u_cache_ctrl on every\n"
          "edge). It is needed when lk_bank_used of the bank is 1 and its bilinear weight is not zero, that is when\n"
          "the bank's column parity c meets lk_x0_odd == c or (!lk_same_x and lk_fx != 0) and its row parity r meets\n"
          "lk_y0_odd == r or (!lk_same_y and lk_fy != 0); bank b has column parity b % 2 and row parity b / 2.\n")

    if arguments.tsv:
        with open(arguments.tsv, "w", encoding="utf-8") as output:
            output.write("section\tname\tclock\tbits_or_reads\tflops_or_needed\tpower_w_or_pixels\treference_edges\tclock_edges\tchange_edges\n")
            for row in tsv:
                output.write("\t".join(f"{item:.6e}" if isinstance(item, float) else str(item) for item in row) + "\n")


def grid_table(title, header, rows):
    def numeric(value):
        return re.fullmatch(r"-|none|<?-?[\d.]+", value) is not None

    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(row):
        cells = [value.rjust(width) if numeric(value) else value.ljust(width) for value, width in zip(row, widths)]
        return "| " + " | ".join(cells) + " |"

    body = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        body.extend([line(row), rule])
    return "\n".join([f".. table:: {title}", ""] + [f"   {text}" for text in body]) + "\n"


if __name__ == "__main__":
    main()
