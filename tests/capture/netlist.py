import itertools
import re
from collections import defaultdict


class NetlistError(Exception):
    pass


# liberty groups and attributes

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"'):
        return re.sub(r"\\\n", "", token[1:-1])
    return token


def read_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    group_body(child)
            else:
                raise NetlistError(f"{path}: unexpected token {tokens[position]!r} after {name}")

    top = Group("file", [])
    group_body(top)
    return top


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"unreadable function {text!r}")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_factor(token):
        return token is not None and (token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_0-9]\w*", token))

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise NetlistError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if peek() is not None:
        raise NetlistError(f"unreadable function {text!r}")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate_function(tree[1], values)
    left = evaluate_function(tree[1], values)
    right = evaluate_function(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# prime implicants of a function and of its complement give its exact three-valued value
def prime_cubes(inputs, truth):
    count = len(inputs)
    implicants = []
    for cube in itertools.product((0, 1, None), repeat=count):
        free = [i for i in range(count) if cube[i] is None]
        holds = True
        for fill in itertools.product((0, 1), repeat=len(free)):
            values = list(cube)
            for i, bit in zip(free, fill):
                values[i] = bit
            if not truth[tuple(values)]:
                holds = False
                break
        if holds:
            implicants.append(cube)
    literals = [{(i, bit) for i, bit in enumerate(cube) if bit is not None} for cube in implicants]
    return [sorted(lit) for lit in literals if not any(other < lit for other in literals)]


class CellFunction:
    def __init__(self, inputs, truth):
        self.inputs = inputs
        self.ones = prime_cubes(inputs, truth)
        self.zeros = prime_cubes(inputs, {key: not value for key, value in truth.items()})

    @classmethod
    def of(cls, inputs, tree):
        truth = {}
        for values in itertools.product((0, 1), repeat=len(inputs)):
            truth[values] = evaluate_function(tree, dict(zip(inputs, map(bool, values))))
        return cls(inputs, truth)

    # dual-rail code, o[n] with the lanes at 1 and z[n] with those at 0
    def code(self, nets):
        def rail(cubes):
            if not cubes:
                return "0"
            terms = []
            for cube in cubes:
                if not cube:
                    return "M"
                terms.append("&".join(f"{'o' if bit else 'z'}[{nets[i]}]" for i, bit in cube))
            return "|".join(f"({term})" if len(cube) > 1 else term for term, cube in zip(terms, cubes))
        return rail(self.ones), rail(self.zeros)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.gate = None


def read_liberty(path):
    cells = {}
    top = read_liberty_groups(path)
    for library in top.children("library"):
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            pins = {}
            for pin in group.children("pin"):
                for name in pin.args:
                    pins[name] = pin
            for name, pin in pins.items():
                direction = pin.attributes.get("direction")
                if direction == "input":
                    cell.inputs.append(name)
                elif direction == "output":
                    text = pin.attributes.get("function") or pin.attributes.get("state_function")
                    cell.outputs[name] = text
            flops = group.children("ff")
            if flops:
                ff = flops[0]
                cell.flop = {
                    "state": ff.args[0],
                    "inverse": ff.args[1] if len(ff.args) > 1 else None,
                    "next_state": ff.attributes.get("next_state"),
                    "clocked_on": ff.attributes.get("clocked_on"),
                    "clear": ff.attributes.get("clear"),
                    "preset": ff.attributes.get("preset"),
                }
            if "clock_gating_integrated_cell" in group.attributes:
                cell.gate = clock_gate_of(cell, group, pins)
            cells[cell.name] = cell
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return cells


# the enable that the latch of an integrated clock gate holds while its clock is low
def clock_gate_of(cell, group, pins):
    role = {}
    for name, pin in pins.items():
        for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attributes.get(attribute, "").strip('"') == "true":
                role[attribute] = name
    tables = group.children("statetable")
    if len(tables) != 1 or {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} - set(role):
        raise NetlistError(f"{cell.name}: clock gate without one statetable and its clock, enable and output")
    table = tables[0]
    inputs = table.args[0].split()
    state = table.args[1].strip()
    clock = role["clock_gate_clock_pin"]
    others = [pin for pin in inputs if pin != clock]
    truth = {}
    for row in table.attributes["table"].split(","):
        fields = row.split(":")
        levels = fields[0].split()
        if len(levels) != len(inputs) or len(fields) != 3:
            raise NetlistError(f"{cell.name}: unreadable statetable row {row!r}")
        if levels[inputs.index(clock)] != "L":
            continue
        value = fields[2].strip()
        if value not in ("L", "H"):
            raise NetlistError(f"{cell.name}: latch value {value} with the clock low")
        choices = [("L", "H") if levels[inputs.index(pin)] == "-" else (levels[inputs.index(pin)],) for pin in others]
        for combination in itertools.product(*choices):
            truth[tuple(1 if level == "H" else 0 for level in combination)] = value == "H"
    if len(truth) != 2 ** len(others):
        raise NetlistError(f"{cell.name}: statetable does not define the latch for every enable")
    out = role["clock_gate_out_pin"]
    tree = parse_function(cell.outputs[out])
    if sorted(function_variables(tree)) != sorted([clock, state]) or \
            any(evaluate_function(tree, {clock: c, state: s}) != (c and s) for c in (0, 1) for s in (0, 1)):
        raise NetlistError(f"{cell.name}: {out} is not the clock and the latched enable")
    function = CellFunction(others, truth)
    return {"clock": clock, "enable": role["clock_gate_enable_pin"], "test": role.get("clock_gate_test_pin"),
            "out": out, "function": function}


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:]")


def net_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(modules)}")
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                continue
            if head == "endmodule":
                rest = statement[len("endmodule"):].strip()
                if rest:
                    raise NetlistError(f"{path}: text after endmodule")
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, statement[len(head):])
                continue
            if head == "assign":
                found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not found:
                    raise NetlistError(f"{path}: unreadable assign {statement[:80]}")
                left = self.expression(VERILOG_TOKEN.findall(found.group(1)))
                right = self.expression(VERILOG_TOKEN.findall(found.group(2)))
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths {statement[:80]}")
                self.assigns.extend(zip(left, right))
                continue
            self.instance(statement)

    def declare(self, kind, text):
        tokens = VERILOG_TOKEN.findall(text)
        width = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = net_name(token)
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
                self.port_order.append(name)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    # bits of a connection, most significant first
    def expression(self, tokens):
        bits = []
        position = 0

        def item():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "{":
                found = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    found.extend(item())
                position += 1
                return found
            if re.fullmatch(r"\d+'[bB][01]+", token):
                digits = token.split("'")[1][1:]
                width = int(token.split("'")[0])
                return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
            if re.fullmatch(r"\d+'.*", token):
                raise NetlistError(f"{self.path}: constant {token} not in binary")
            name = net_name(token)
            if position < len(tokens) and tokens[position] == "[":
                if tokens[position + 2] == ":":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                index = int(tokens[position + 1])
                position += 3
                return [f"{name}[{index}]"]
            return self.bits(name)

        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            bits.extend(item())
        return bits

    def instance(self, statement):
        found = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", statement, re.S)
        if not found:
            raise NetlistError(f"{self.path}: unreadable statement {statement[:80]}")
        cell, name, body = found.groups()
        tokens = VERILOG_TOKEN.findall(body)
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"{self.path}: unreadable pin list of {name}")
            pin = tokens[position + 1]
            position += 3
            depth = 1
            start = position
            while depth:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                position += 1
            connection = tokens[start:position - 1]
            pins[pin] = self.expression(connection) if connection else []
        name = net_name(name)
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)

    def index(self):
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.loads[net].append((name, pin, bit))


# the port at the root of a clock pin and the gates on the way
def clock_path(netlist, cells, net, drivers):
    gates = []
    inverted = False
    for _ in range(1024):
        if netlist.ports.get(net) == "input":
            return net, gates, inverted
        if net not in drivers:
            raise NetlistError(f"{netlist.path}: clock net {net} has no driver")
        name, pin = drivers[net]
        cell_name, pins = netlist.instances[name] if name != "assign" else ("assign", None)
        if name == "assign":
            net = pin
            continue
        cell = cells[cell_name]
        if cell.gate:
            gates.append(name)
            net = pins[cell.gate["clock"]][0]
            continue
        if len(cell.inputs) == 1 and len(cell.outputs) == 1:
            tree = parse_function(cell.outputs[pin])
            if tree == ("var", cell.inputs[0]):
                net = pins[cell.inputs[0]][0]
                continue
            if tree == ("not", ("var", cell.inputs[0])):
                inverted = not inverted
                net = pins[cell.inputs[0]][0]
                continue
        raise NetlistError(f"{netlist.path}: clock net {net} passes through {name} ({cell_name})")
    raise NetlistError(f"{netlist.path}: clock net {net} does not end")


def drivers_of(netlist, cells, macros):
    drivers = {}
    for name, (cell_name, pins) in netlist.instances.items():
        if cell_name in cells:
            outputs = cells[cell_name].outputs
        elif cell_name in macros:
            outputs = macros[cell_name]
        else:
            raise NetlistError(f"{netlist.path}: cell {cell_name} of {name} is neither in the library nor a macro")
        for pin in outputs:
            for net in pins.get(pin, []):
                if net in drivers:
                    raise NetlistError(f"{netlist.path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    for target, source in netlist.assigns:
        if target in drivers:
            raise NetlistError(f"{netlist.path}: net {target} has two drivers")
        drivers[target] = ("assign", source)
    return drivers


class Register:
    def __init__(self, name, cell, pins, root, gates, inverted):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.root = root
        self.gates = gates
        self.inverted = inverted


def registers_of(netlist, cells, drivers, spare=None):
    registers = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or not cell.flop:
            continue
        clock = parse_function(cell.flop["clocked_on"])
        if clock[0] != "var":
            raise NetlistError(f"{cell_name}: clocked_on {cell.flop['clocked_on']} is not a pin")
        clock_nets = pins.get(clock[1], [])
        if len(clock_nets) != 1:
            raise NetlistError(f"{netlist.path}: {name} has no clock connection")
        if spare and name.startswith(spare):
            try:
                root, gates, inverted = clock_path(netlist, cells, clock_nets[0], drivers)
            except NetlistError:
                root, gates, inverted = None, [], False
        else:
            root, gates, inverted = clock_path(netlist, cells, clock_nets[0], drivers)
        registers[name] = Register(name, cell, pins, root, gates, inverted)
    return registers


# Three-valued evaluation of the combinational logic, bit-parallel over lanes:
# every net has a rail of lanes at 1 (o) and a rail of lanes at 0 (z), and a
# lane in neither is unknown.
class Evaluator:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.drivers = drivers_of(netlist, cells, macros)
        self.registers = registers_of(netlist, cells, self.drivers)
        self.macros = macros
        self.ids = {"1'b0": 0, "1'b1": 1}
        self.gates = {}
        self.unknown = []
        self.build()

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.ids)
        return self.ids[name]

    def build(self):
        netlist, cells = self.netlist, self.cells
        for port in netlist.ports:
            for bit in netlist.bits(port):
                self.net(bit)
        functions = {}
        clock_nets = set()
        for register in self.registers.values():
            clock_nets.update(self.clock_nets(register))
        self.combinational = {}
        for name, (cell_name, pins) in netlist.instances.items():
            if cell_name in self.macros:
                for pin in self.macros[cell_name]:
                    for net in pins.get(pin, []):
                        self.unknown.append(self.net(net))
                continue
            cell = cells[cell_name]
            if cell.flop:
                register = self.registers[name]
                state = cell.flop["state"]
                for pin, text in cell.outputs.items():
                    tree = parse_function(text)
                    if tree == ("var", state):
                        register.q = [self.net(net) for net in pins.get(pin, [])]
                    elif tree == ("not", ("var", state)) or tree == ("var", cell.flop["inverse"]):
                        register.qn = [self.net(net) for net in pins.get(pin, [])]
                    else:
                        raise NetlistError(f"{cell_name}: output {pin} is not the state")
                continue
            if cell.gate:
                gate = cell.gate
                self.gates[name] = {
                    "enable": self.net(pins[gate["enable"]][0]),
                    "inputs": {pin: self.net(pins[pin][0]) for pin in gate["function"].inputs},
                    "function": gate["function"],
                }
                continue
            if not cell.outputs:
                continue
            for pin, text in cell.outputs.items():
                if pin not in pins or not pins[pin]:
                    continue
                output = pins[pin][0]
                key = (cell_name, pin)
                if key not in functions:
                    tree = parse_function(text)
                    inputs = [i for i in cell.inputs if i in function_variables(tree)]
                    functions[key] = CellFunction.of(inputs, tree)
                function = functions[key]
                sources = []
                for i in function.inputs:
                    nets = pins.get(i, [])
                    if len(nets) != 1:
                        raise NetlistError(f"{netlist.path}: input {i} of {name} is not connected")
                    if nets[0] in clock_nets:
                        raise NetlistError(f"{netlist.path}: clock net {nets[0]} reaches the logic at {name}")
                    sources.append(nets[0])
                if output in clock_nets:
                    continue
                self.combinational[output] = (name, function, sources)
        for target, source in netlist.assigns:
            if target not in clock_nets:
                self.combinational[target] = ("assign", None, [source])
        self.order()

    def clock_nets(self, register):
        nets = set()
        net = register.pins[parse_function(register.cell.flop["clocked_on"])[1]][0]
        while True:
            nets.add(net)
            if self.netlist.ports.get(net) == "input":
                return nets
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            net = pins[cell.gate["clock"] if cell.gate else cell.inputs[0]][0]

    # topological order of the combinational nets, from the sources
    def order(self):
        sources = {"1'b0", "1'b1"}
        for register in self.registers.values():
            sources.update(self.netlist.instances[register.name][1].get(pin, [None])[0] for pin in register.cell.outputs)
        sources.update(net for net, kind in self.netlist.ports.items() if kind == "input" for net in self.netlist.bits(net))
        for cell_name, pins in self.netlist.instances.values():
            if cell_name in self.macros:
                for pin in self.macros[cell_name]:
                    sources.update(pins.get(pin, []))
        sources.discard(None)
        state = {}
        ordered = []
        undriven = set()
        for start in list(self.combinational):
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                net, child = stack.pop()
                if child == 0:
                    if state.get(net) == 2:
                        continue
                    state[net] = 1
                inputs = self.combinational[net][2]
                while child < len(inputs):
                    source = inputs[child]
                    child += 1
                    if source in sources:
                        continue
                    if source not in self.combinational:
                        undriven.add(source)
                        continue
                    if state.get(source) == 1:
                        raise NetlistError(f"{self.netlist.path}: combinational loop through {source}")
                    if state.get(source) != 2:
                        stack.append((net, child))
                        stack.append((source, 0))
                        break
                else:
                    state[net] = 2
                    ordered.append(net)
        self.undriven = sorted(undriven)
        self.ordered = ordered
        for net in self.undriven:
            self.unknown.append(self.net(net))
        self.code = {}
        for net in ordered:
            name, function, sources = self.combinational[net]
            target = self.net(net)
            if function is None:
                source = self.net(sources[0])
                self.code[net] = f"o[{target}]=o[{source}];z[{target}]=z[{source}]"
            else:
                one, zero = function.code([self.net(source) for source in sources])
                self.code[net] = f"o[{target}]={one};z[{target}]={zero}"
        self.size = len(self.ids)
        self.full = self.compile(ordered)

    def compile(self, nets):
        body = "\n".join(" " + self.code[net] for net in nets) or " pass"
        scope = {}
        exec(compile(f"def run(o,z,M):\n{body}\n", self.netlist.path, "exec"), scope)
        return scope["run"]

    # the nets behind a set of nets, in evaluation order, and the sources they read
    def cone(self, nets):
        inside = set()
        sources = set()
        todo = list(nets)
        while todo:
            net = todo.pop()
            if net in inside:
                continue
            if net in self.combinational:
                inside.add(net)
                todo.extend(self.combinational[net][2])
            else:
                sources.add(net)
        return [net for net in self.ordered if net in inside], sources

    def rails(self):
        o = [0] * self.size
        z = [0] * self.size
        return o, z
