#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PASSED = 0
FAILED = 1
NOT_RUN = 2

REPORT_LIMIT = 5
PRINT_LIMIT = 40

# a constant sits close to its tie cell, so a deeper search only costs time
LEVEL_DEPTH = 64
FREE_PIN_LIMIT = 10


class CannotRun(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = FUNCTION_TOKEN.findall(text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise CannotRun(f"cannot read the function '{text}'")
        self.pins = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.differ()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.differ())

    def differ(self):
        node = self.unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.unary())
        return node

    def unary(self):
        token = self.take()
        if token == "!":
            return ("not", self.unary())
        if token == "(":
            node = self.either()
            if self.take() != ")":
                raise CannotRun(f"unbalanced function '{self.text}'")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("pin", token)
        else:
            raise CannotRun(f"cannot read the function '{self.text}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "constant":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "constant":
            return node[1]
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def outcomes(self, known):
        """the set of values over every assignment of the pins that known leaves open"""
        values = {pin: known[pin] for pin in self.pins if known.get(pin) is not None}
        free = [pin for pin in self.pins if pin not in values]
        if len(free) > FREE_PIN_LIMIT:
            return {0, 1}
        results = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            results.add(self.value(values))
            if len(results) == 2:
                break
        return results

    def sensitive(self, pin, known):
        """whether some assignment of the other free pins lets pin change the result"""
        others = [each for each in self.pins if each != pin and known.get(each) is None]
        if len(others) > FREE_PIN_LIMIT:
            return True
        values = {each: known[each] for each in self.pins if known.get(each) is not None and each != pin}
        for bits in itertools.product((0, 1), repeat=len(others)):
            values.update(zip(others, bits))
            if self.value(dict(values, **{pin: 0})) != self.value(dict(values, **{pin: 1})):
                return True
        return False


FUNCTIONS = {}


def function(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = Function(text)
    return FUNCTIONS[text]


# drivers across assigns and module ports

def port_of(module, bit):
    if bit in module.ports:
        return bit
    return bit.rsplit("[", 1)[0]


def tied_nets(design):
    """nets that an assign ties to a constant, which the design's driver map leaves out"""
    tied = {}
    for scope, module_name in design.scopes.items():
        for left, right in design.modules[module_name].assigns:
            if right in ("0", "1", "x"):
                tied[(scope, left)] = right
    return tied


def sources(design, scope, net):
    """leaf drivers of a net bit: ('constant', value), ('cell', scope, instance, pin),
    ('port', name) or ('open', scope, net)"""
    if not hasattr(design, "tied"):
        design.tied = tied_nets(design)
    found = []
    queue = [(scope, net)]
    seen = set()
    while queue:
        scope, net = queue.pop()
        if net in ("0", "1", "x"):
            found.append(("constant", net))
            continue
        if (scope, net) in seen:
            continue
        seen.add((scope, net))
        if (scope, net) in design.tied:
            found.append(("constant", design.tied[(scope, net)]))

        drivers = design.drivers.get((scope, net), [])
        for driver in drivers:
            if driver.direction == "assign":
                queue.append((scope, driver.pin))
            elif (scope, driver.instance) in design.children:
                queue.append((design.children[(scope, driver.instance)], driver.pin))
            else:
                found.append(("cell", scope, driver.instance, driver.pin))
        if drivers or (scope, net) in design.tied:
            continue

        module = design.module(scope)
        port = port_of(module, net)
        if module.directions.get(port) not in ("input", "inout"):
            found.append(("open", scope, net))
        elif not scope:
            found.append(("port", net))
        else:
            parent = scope[:-1]
            bits = design.instance(parent, scope[-1]).pins.get(port)
            port_bits = module.bits(port)
            if not bits or len(bits) != len(port_bits) or net not in port_bits:
                found.append(("open", scope, net))
            else:
                queue.append((parent, bits[port_bits.index(net)]))
    return found


class Levels:
    """constant levels of nets, through tie cells and logic with constant inputs"""

    def __init__(self, design):
        self.design = design
        self.known = {}

    def of_net(self, scope, net, depth=0):
        if net is None:
            return None
        key = (scope, net)
        if key in self.known:
            return self.known[key]
        if depth > LEVEL_DEPTH:
            return None
        self.known[key] = None
        values = set()
        for source in sources(self.design, scope, net):
            if source[0] == "constant" and source[1] in ("0", "1"):
                values.add(int(source[1]))
            elif source[0] == "cell":
                values.add(self.of_output(source[1], source[2], source[3], depth))
            else:
                values.add(None)
        level = values.pop() if len(values) == 1 else None
        self.known[key] = level
        return level

    def of_output(self, scope, name, pin, depth):
        cell = self.design.cell_of(scope, name)
        if cell is None or not cell.combinational or pin not in cell.functions:
            return None
        logic = function(cell.functions[pin])
        inputs = self.of_inputs(scope, name, logic.pins, depth)
        results = logic.outcomes(inputs)
        return results.pop() if len(results) == 1 else None

    def of_inputs(self, scope, name, pins, depth=0):
        return {pin: self.of_net(scope, self.design.pin_net(scope, name, pin), depth + 1) for pin in pins}


# cones of the macro inputs

def origin(design, scope, net):
    """the first driver of a net that is not a buffer or an inverter"""
    for _ in range(LEVEL_DEPTH):
        found = sources(design, scope, net)
        if len(found) != 1:
            return f"{len(found)} drivers"
        source = found[0]
        if source[0] == "port":
            return f"input port {source[1]}"
        if source[0] != "cell":
            return "no driver"
        _, scope, name, pin = source
        cell = design.cell_of(scope, name)
        follower = cell.follower() if cell else None
        if not follower or follower[1] != pin:
            return f"{netlist.path_name(scope, name)} ({design.instance_master(scope, name)})"
        net = design.pin_net(scope, name, follower[0])
    return "a long chain of buffers"


def register_fault(design, levels, scope, name, cell):
    """(reset or set, the net on it) when an asynchronous pin can act, else None"""
    state = cell.flop or cell.latch
    inputs = levels.of_inputs(scope, name, sorted(cell.async_pins))
    for kind, label in (("clear", "reset"), ("preset", "set")):
        if not state.get(kind):
            continue
        logic = function(state[kind])
        if 1 not in logic.outcomes(inputs):
            continue
        for pin in logic.pins:
            net = design.pin_net(scope, name, pin)
            if net is None:
                return label, f"no net ({pin} open)"
            if inputs.get(pin) is None:
                return label, f"{netlist.path_name(scope, net)}, driven by {origin(design, scope, net)}"
        pin = logic.pins[0]
        return label, f"a constant {inputs[pin]}, its active level"
    return None


def trace(design, levels, scope, net):
    """registers, ports and open ends that reach a macro input through logic"""
    registers = set()
    ports = set()
    untraced = []
    constant = True
    queue = [(scope, net)]
    seen = set()

    def follow(where, name, pin):
        bit = design.pin_net(where, name, pin)
        if bit is None:
            untraced.append(f"{netlist.path_name(where, name)}/{pin} is not connected")
        else:
            queue.append((where, bit))

    while queue:
        scope, net = queue.pop()
        if (scope, net) in seen:
            continue
        seen.add((scope, net))
        if levels.of_net(scope, net) is not None:
            continue
        for source in sources(design, scope, net):
            kind = source[0]
            if kind == "constant":
                continue
            constant = False
            if kind == "port":
                ports.add(source[1])
                continue
            if kind == "open":
                untraced.append(f"{netlist.path_name(source[1], source[2])} has no driver")
                continue
            _, where, name, pin = source
            master = design.instance_master(where, name)
            cell = design.cells.get(master)
            if cell is None:
                untraced.append(f"{netlist.path_name(where, name)} ({master}) has no Liberty view")
            elif cell.flop:
                registers.add((where, name))
            elif cell.latch:
                # a transparent latch passes its data input on, so the cone goes on through it
                registers.add((where, name))
                for data in netlist.expression_pins(cell.latch.get("data_in"), cell.pins):
                    follow(where, name, data)
            elif cell.combinational and pin in cell.functions:
                logic = function(cell.functions[pin])
                inputs = levels.of_inputs(where, name, logic.pins)
                for each in logic.pins:
                    if inputs[each] is None and logic.sensitive(each, inputs):
                        follow(where, name, each)
            else:
                untraced.append(f"{netlist.path_name(where, name)} ({master}) is neither logic nor a register")
    return registers, ports, untraced, constant


def pin_order(pin, groups):
    base, _, index = pin.partition("[")
    return groups.index(base), int(index.rstrip("]") or 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cells, pads and the SRAM macro")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--pins", nargs="+", default=["A_ADDR", "A_DIN", "A_BM"])
    parser.add_argument("--macros", type=int, help="the number of macro instances expected")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CannotRun, netlist.NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"sram inputs: {error}")
        print("SRAM INPUTS NOT RUN")
        return NOT_RUN


def run(arguments):
    started = time.time()
    for path in arguments.netlist + arguments.liberty:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")

    cells = netlist.read_liberty(arguments.liberty)
    macro = cells.get(arguments.macro)
    if macro is None:
        raise CannotRun(f"no Liberty view of {arguments.macro}")
    checked = sorted((pin for pin in macro.pins
                      if pin.split("[")[0] in arguments.pins and macro.pins[pin] == "input"),
                     key=lambda pin: pin_order(pin, arguments.pins))
    if not checked:
        raise CannotRun(f"{arguments.macro} has no input pins named {', '.join(arguments.pins)}")

    modules = netlist.read_verilog(arguments.netlist)
    design = netlist.Design(modules, cells, arguments.top)
    if design.missing:
        print("masters without a Liberty view or a module: " + ", ".join(sorted(design.missing)))
    instances = sorted((scope, instance.name) for scope, instance in design.leaf_cells()
                       if instance.master == arguments.macro)
    if not instances:
        raise CannotRun(f"no instance of {arguments.macro} in {arguments.top}")
    if arguments.macros is not None and len(instances) != arguments.macros:
        raise CannotRun(f"{len(instances)} instances of {arguments.macro}, not {arguments.macros}")

    # every macro input pin
    levels = Levels(design)
    faults = []
    untraced = []
    open_pins = set()
    verdicts = {}
    for scope, name in instances:
        macro_name = netlist.path_name(scope, name)
        drivers = set()
        tied = 0
        for pin in checked:
            where = f"{macro_name}/{pin}"
            net = design.pin_net(scope, name, pin)
            if net is None:
                untraced.append(f"{where} is not connected")
                open_pins.add(where)
                continue
            if net in ("0", "1", "x"):
                tied += 1
                continue
            registers, ports, open_ends, constant = trace(design, levels, scope, net)
            tied += 1 if constant else 0
            untraced.extend(f"{where}: {end}" for end in open_ends)
            if open_ends:
                open_pins.add(where)
            for port in sorted(ports):
                faults.append(f"{where} from input port {port}, with no register between")
            for register in sorted(registers):
                drivers.add(register)
                if register not in verdicts:
                    verdicts[register] = register_fault(design, levels, *register,
                                                        design.cell_of(*register))
                fault = verdicts[register]
                if fault:
                    label, source = fault
                    master = design.instance_master(*register)
                    faults.append(f"{where} from {netlist.path_name(*register)} ({master}) "
                                  f"with its {label} on {source}")
        print(f"{macro_name}: {len(checked)} pins, {len(drivers)} driving flops, {tied} pins constant")

    # verdict
    for line in untraced[:PRINT_LIMIT]:
        print(f"cannot trace: {line}")
    for line in faults[:PRINT_LIMIT]:
        print(f"fault: {line}")
    print(f"macros: {len(instances)}, pins: {len(instances) * len(checked)}, "
          f"registers judged: {len(verdicts)}, in {time.time() - started:.1f} s")
    if faults:
        pins = {fault.split(" from ")[0] for fault in faults}
        print(f"faults: {len(pins)} pins, macros with a fault: {len({pin.rsplit('/', 1)[0] for pin in pins})}")
        shown = "; ".join(faults[:REPORT_LIMIT])
        more = f"; and {len(faults) - REPORT_LIMIT} more" if len(faults) > REPORT_LIMIT else ""
        print(f"SRAM INPUTS FAIL: {shown}{more}")
        return FAILED
    if untraced:
        print(f"SRAM INPUTS NOT RUN: pins that cannot be traced: {len(open_pins)}")
        return NOT_RUN
    print("SRAM INPUTS PASS")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
