import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token in (";", "\n"):
            i += 1
            continue
        name = token
        following = tokens[i + 1] if i + 1 < len(tokens) else ""
        if following == ":":
            # some libraries end an attribute at the line's end, without a semicolon
            value = []
            i += 2
            while i < len(tokens) and tokens[i] not in (";", "}", "\n"):
                value.append(tokens[i])
                i += 1
            stack[-1]["attrs"][name] = " ".join(value).strip('"')
            continue
        if following == "(":
            args = []
            i += 2
            while tokens[i] != ")":
                if tokens[i] not in (",", "\n"):
                    args.append(tokens[i].strip('"'))
                i += 1
            i += 1
            while i < len(tokens) and tokens[i] == "\n":
                i += 1
            if i < len(tokens) and tokens[i] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i += 1
            continue
        i += 1
    return root


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    flop: dict = None
    latch: dict = None
    clock_gate: bool = False
    state_table: bool = False
    scan_data: str = None
    scan_enable: str = None
    async_pins: set = field(default_factory=set)

    @property
    def sequential(self):
        return self.flop is not None or self.latch is not None or self.clock_gate or self.state_table

    @property
    def combinational(self):
        """logic whose every output has a function, which excludes macros"""
        outputs = self.outputs()
        return not self.sequential and bool(outputs) and all(pin in self.functions for pin in outputs)

    def data_pins(self):
        """functional data inputs of a flop, without its scan pins"""
        if not self.flop:
            return []
        pins = expression_pins(self.flop.get("next_state"), self.pins)
        return sorted(pins - {self.scan_data, self.scan_enable})

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]

    def follower(self):
        """(input, output, inverting) for a buffer, an inverter or a pad, else None"""
        if self.sequential:
            return None
        found = []
        for pin, function in self.functions.items():
            term = function.replace(" ", "").strip("()")
            inverted = False
            if term.startswith("!"):
                term, inverted = term[1:].strip("()"), True
            elif term.endswith("'"):
                term, inverted = term[:-1].strip("()"), True
            if term in self.pins and term != pin:
                found.append((term, pin, inverted))
        return found[0] if len(found) == 1 else None


def expression_pins(expression, pins):
    return {word for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or "") if word in pins}


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(Path(path).read_text())
        for library in root["groups"]:
            bus_types = {}
            for group in library["groups"]:
                if group["type"] == "type":
                    bus_types[group["args"][0]] = (int(group["attrs"].get("bit_from", 0)),
                                                   int(group["attrs"].get("bit_to", 0)))
            for group in library["groups"]:
                if group["type"] == "cell":
                    cell = make_cell(group, bus_types)
                    cells[cell.name] = cell
    return cells


def make_cell(group, bus_types):
    cell = Cell(group["args"][0])
    cell.clock_gate = "clock_gating_integrated_cell" in group["attrs"]
    for child in group["groups"]:
        if child["type"] == "pin":
            for name in child["args"]:
                add_pin(cell, name, child)
        elif child["type"] == "bus":
            low, high = sorted(bus_types.get(child["attrs"].get("bus_type"), (0, 0)))
            for bit in range(low, high + 1):
                cell.pins[f"{child['args'][0]}[{bit}]"] = child["attrs"].get("direction", "")
        elif child["type"] in ("ff", "ff_bank"):
            cell.flop = dict(child["attrs"], **state_names(child["args"]))
        elif child["type"] in ("latch", "latch_bank"):
            cell.latch = dict(child["attrs"], **state_names(child["args"]))
        elif child["type"] == "statetable":
            cell.state_table = True
    state = cell.flop or cell.latch
    if state:
        cell.async_pins = expression_pins(state.get("clear"), cell.pins) | \
            expression_pins(state.get("preset"), cell.pins)
    return cell


def state_names(args):
    return {"state": args[0] if args else "", "state_inverted": args[1] if len(args) > 1 else ""}


def add_pin(cell, name, group):
    cell.pins[name] = group["attrs"].get("direction", "")
    if "function" in group["attrs"]:
        cell.functions[name] = group["attrs"]["function"]
    kind = group["attrs"].get("nextstate_type")
    if kind == "scan_in":
        cell.scan_data = name
    elif kind == "scan_enable":
        cell.scan_enable = name


# verilog

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    by_name: dict = field(default_factory=dict)

    def bits(self, name):
        """every bit of a declared name, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self):
        return [bit for port in self.ports for bit in self.bits(port)]


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = parse_module(tokens, position + 1, path)
                modules[module.name] = module
            else:
                position += 1
    return modules


def parse_module(tokens, i, path):
    module = Module(net_name(tokens[i]))
    i += 1
    if tokens[i] == "(":
        depth = 0
        while True:
            token = tokens[i]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token not in (",", "input", "output", "inout", "wire", "[", "]", ":") \
                    and not token.isdigit():
                module.ports.append(net_name(token))
            i += 1
    while tokens[i] != ";":
        i += 1
    i += 1

    while i < len(tokens):
        token = tokens[i]
        if token == "endmodule":
            return module, i + 1
        if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            i = parse_declaration(module, tokens, i)
        elif token == "assign":
            i = parse_assign(module, tokens, i + 1)
        else:
            i = parse_instance(module, tokens, i, path)
    raise NetlistError(f"{path}: module {module.name} has no endmodule")


def parse_range(tokens, i):
    high = int(tokens[i + 1])
    low = int(tokens[i + 3])
    return (high, low), i + 5


def parse_declaration(module, tokens, i):
    kind = tokens[i]
    i += 1
    bounds = None
    while tokens[i] in ("wire", "reg", "signed", "logic"):
        i += 1
    if tokens[i] == "[":
        bounds, i = parse_range(tokens, i)
    while tokens[i] != ";":
        if tokens[i] != ",":
            name = net_name(tokens[i])
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if bounds:
                module.ranges[name] = bounds
        i += 1
    return i + 1


def parse_expression(module, tokens, i):
    """bits of a connection, most significant first, with constants as '0' and '1'"""
    token = tokens[i]
    if token == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            if tokens[i] == ",":
                i += 1
                continue
            part, i = parse_expression(module, tokens, i)
            bits.extend(part)
        return bits, i + 1
    if "'" in token:
        width, value = token.split("'", 1)
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if any(c in "xXzZ?" for c in digits):
            return ["x"] * int(width), i + 1
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [str((number >> bit) & 1) for bit in reversed(range(int(width)))], i + 1
    name = net_name(token)
    i += 1
    if i < len(tokens) and tokens[i] == "[":
        high = int(tokens[i + 1])
        if tokens[i + 2] == ":":
            low = int(tokens[i + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], i + 5
        return [f"{name}[{high}]"], i + 3
    return module.bits(name), i


def parse_assign(module, tokens, i):
    left, i = parse_expression(module, tokens, i)
    i += 1
    right, i = parse_expression(module, tokens, i)
    if len(left) != len(right):
        raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
    module.assigns.extend(zip(left, right))
    return i + 1


def parse_instance(module, tokens, i, path):
    master = net_name(tokens[i])
    i += 1
    if tokens[i] == "#":
        depth = 0
        while True:
            i += 1
            if tokens[i] == "(":
                depth += 1
            elif tokens[i] == ")":
                depth -= 1
                if depth == 0:
                    i += 1
                    break
    name = net_name(tokens[i])
    i += 1
    if tokens[i] != "(":
        raise NetlistError(f"{path}: cannot read the statement at {master} {name}")
    i += 1
    pins = {}
    while tokens[i] != ")":
        if tokens[i] == ",":
            i += 1
            continue
        if tokens[i] != ".":
            raise NetlistError(f"{path}: {name} connects by order, which is not read")
        pin = net_name(tokens[i + 1])
        i += 3
        if tokens[i] == ")":
            pins[pin] = []
        else:
            pins[pin], i = parse_expression(module, tokens, i)
        i += 1
    module.instances.append(Instance(name, master, pins))
    module.by_name[name] = module.instances[-1]
    while tokens[i] != ";":
        i += 1
    return i + 1


# connectivity over a hierarchy of modules and liberty cells

@dataclass
class Pin:
    scope: tuple
    instance: str
    pin: str
    direction: str


class Design:
    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"no module {top} among the netlists")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.scopes = {(): top}
        self.loads = {}
        self.drivers = {}
        self.children = {}
        self.missing = set()
        self.elaborate((), top)

    def elaborate(self, scope, module_name):
        module = self.modules[module_name]
        for left, right in module.assigns:
            if right in "01x":
                continue
            self.loads.setdefault((scope, right), []).append(Pin(scope, "", left, "assign"))
            self.drivers.setdefault((scope, left), []).append(Pin(scope, "", right, "assign"))
        for instance in module.instances:
            if instance.master in self.modules:
                child = scope + (instance.name,)
                self.scopes[child] = instance.master
                self.children[(scope, instance.name)] = child
                child_module = self.modules[instance.master]
                for port, bits in instance.pins.items():
                    direction = child_module.directions.get(port, "")
                    port_bits = child_module.bits(port)
                    self.connect(scope, instance, port_bits, bits, lambda bit: direction)
                self.elaborate(child, instance.master)
            elif instance.master in self.cells:
                cell = self.cells[instance.master]
                for pin, bits in instance.pins.items():
                    if len(bits) == 1:
                        pin_bits = [pin]
                    else:
                        pin_bits = [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
                    self.connect(scope, instance, pin_bits, bits, lambda bit: cell.pins.get(bit, ""))
            else:
                self.missing.add(instance.master)

    def connect(self, scope, instance, pin_bits, net_bits, direction_of):
        for pin, net in zip(pin_bits, net_bits):
            if net in "01x":
                continue
            direction = direction_of(pin)
            record = Pin(scope, instance.name, pin, direction)
            if direction in ("input", "inout"):
                self.loads.setdefault((scope, net), []).append(record)
            if direction in ("output", "inout"):
                self.drivers.setdefault((scope, net), []).append(record)

    def module(self, scope):
        return self.modules[self.scopes[scope]]

    def instance(self, scope, name):
        instance = self.module(scope).by_name.get(name)
        if instance is None:
            raise NetlistError(f"no instance {name} in {'/'.join(scope) or self.top}")
        return instance

    def cell_of(self, scope, name):
        return self.cells.get(self.instance_master(scope, name))

    def instance_master(self, scope, name):
        instance = self.module(scope).by_name.get(name)
        return instance.master if instance else None

    def pin_net(self, scope, name, pin):
        """the net bit on one pin of an instance, or None"""
        if not hasattr(self, "_pin_nets"):
            self._pin_nets = {}
            for each, module_name in self.scopes.items():
                for instance in self.modules[module_name].instances:
                    for pin_name, bits in instance.pins.items():
                        if len(bits) == 1:
                            self._pin_nets[(each, instance.name, pin_name)] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                self._pin_nets[(each, instance.name, f"{pin_name}[{index}]")] = bit
        return self._pin_nets.get((scope, name, pin))

    def leaf_cells(self):
        """(scope, instance) of every library cell"""
        for scope, module_name in self.scopes.items():
            for instance in self.modules[module_name].instances:
                if instance.master in self.cells:
                    yield scope, instance

    def up(self, scope, port_bit):
        """the net in the parent that connects to a port bit of this scope, or None at the top"""
        if not scope:
            return None
        parent = scope[:-1]
        instance = self.instance(parent, scope[-1])
        module = self.module(scope)
        port = port_bit.split("[")[0]
        bits = instance.pins.get(port)
        if bits is None:
            return None
        port_bits = module.bits(port)
        if port_bit not in port_bits or len(bits) != len(port_bits):
            return None
        net = bits[port_bits.index(port_bit)]
        return None if net in "01x" else (parent, net)


def path_name(scope, name):
    return "/".join(scope + (name,))
