#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 90.0
SPARE_FLOP = re.compile(r"^spare_.+_flop_\d+$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pin = None
        self.is_gate = False
        self.is_flop = False

    def through_pin(self):
        # a buffer or an inverter: one input, one output that is that input
        # or its complement
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.is_flop or self.is_gate:
            return None
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        pin = self.inputs[0]
        if function.replace(" ", "") in (pin, f"!{pin}", f"({pin})'", f"{pin}'", f"!({pin})"):
            return pin
        return None

    def constant(self):
        # a tie cell: no input, and an output of a fixed value
        return not self.inputs and any(function in ("0", "1") for function in self.outputs.values())


def read_liberty(path, cells):
    cell = None
    group = None
    group_depth = 0
    depth = 0
    pin_group = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for line in Path(path).read_text(errors="replace").splitlines():
        text = line.split("/*")[0]
        match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and cell is None:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            depth = 0
        if cell is not None:
            match = pin_group.match(text)
            if match:
                group = match.group(2)
                group_depth = depth + 1
            if re.match(r"^\s*clock_gating_integrated_cell\s*:", text):
                cell.is_gate = True
            if re.match(r"^\s*ff\s*\(", text):
                cell.is_flop = True
            match = re.match(r'^\s*clocked_on\s*:\s*"?([^";]+)"?', text)
            if match:
                cell.clock_pin = match.group(1).strip()
            if group is not None:
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', text)
                if match and match.group(1) == "input" and group not in cell.inputs:
                    cell.inputs.append(group)
                elif match and match.group(1) == "output":
                    cell.outputs.setdefault(group, None)
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', text)
                if match and group in cell.outputs:
                    cell.outputs[group] = match.group(1)
            depth += text.count("{") - text.count("}")
            if group is not None and depth < group_depth:
                group = None
            if depth <= 0 and "}" in text:
                cell = None


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ValueError(f"expected '{expected}' at token {self.at}, found '{word}'")
        self.at += 1
        return word

    def skip_to(self, end):
        while self.take() != end:
            pass

    def skip_group(self, opening, closing):
        level = 0
        while True:
            word = self.take()
            if word == opening:
                level += 1
            elif word == closing:
                level -= 1
                if level == 0:
                    return

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def declaration(self, module, kind):
        direction = kind if kind in ("input", "output", "inout") else None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.read_range()
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if direction is not None:
                module.ports[name] = direction
            if self.peek() == ",":
                self.take()
                if self.peek() in ("input", "output", "inout"):
                    return
                continue
            return

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.declaration(module, word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module, word)
                self.take(";")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(reversed(left), reversed(right)):
                    module.aliases[target] = source
            elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def instance(self, module, kind):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        if self.peek() == "[":
            self.read_range()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((kind, name, pins))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in word or word.isdigit():
            width = int(word.split("'")[0]) if "'" in word else 32
            return ["constant"] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{i}]" for i in range(high, low + step, step)]
        return [word]


class Level:
    def __init__(self, name, module, cells, children):
        self.name = name
        self.flops = 0
        self.gated = 0
        self.own_flops = 0
        self.own_gated = 0
        self.own_spares = 0
        self.spares = 0
        self.strays = []
        self.by_root = {}
        self.drivers = {}
        self.module = module
        self.cells = cells
        self.children = children
        self.unknown = set()

    def drive_table(self):
        for kind, name, pins in self.module.instances:
            cell = self.cells.get(kind)
            child = self.children.get(kind)
            for pin, bits in pins.items():
                if cell is not None:
                    output = pin in cell.outputs
                elif child is not None:
                    output = child.module.ports.get(pin) == "output"
                else:
                    self.unknown.add(kind)
                    output = False
                if output:
                    for bit in bits:
                        self.drivers[bit] = (kind, name, pins)

    def trace(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.module.aliases:
                net = self.module.aliases[net]
                continue
            if net == "constant":
                return False, "constant"
            driver = self.drivers.get(net)
            if driver is None:
                port = net.split("[")[0]
                if port in self.module.ports:
                    return False, net
                return False, "undriven " + net
            kind, name, pins = driver
            cell = self.cells.get(kind)
            if cell is None:
                return False, kind
            if cell.constant():
                return False, "constant"
            if cell.is_gate:
                return True, name
            through = cell.through_pin()
            if through is None or not pins.get(through):
                return False, kind
            net = pins[through][0]
        return False, "loop at " + net

    def count(self):
        self.drive_table()
        for kind, name, pins in self.module.instances:
            cell = self.cells.get(kind)
            if cell is not None and cell.is_flop:
                clock = pins.get(cell.clock_pin) or []
                gated, root = self.trace(clock[0]) if clock else (False, "unconnected")
                # a flop with a constant clock is a spare, which holds no state
                if root == "constant":
                    self.own_spares += 1
                    if not SPARE_FLOP.match(name.lstrip("\\")):
                        self.strays.append(name)
                    continue
                self.own_flops += 1
                self.own_gated += gated
                if not gated:
                    self.by_root[root] = self.by_root.get(root, 0) + 1
            child = self.children.get(kind)
            if child is not None:
                # a child's flops that reach its own ports ungated are gated
                # here when the parent drives that port through a gate
                self.flops += child.flops
                self.gated += child.gated
                self.spares += child.spares
                for root, number in child.by_root.items():
                    bits = pins.get(root.split("[")[0])
                    if root in child.module.ports and bits and len(bits) == 1:
                        gated, parent_root = self.trace(bits[0])
                    else:
                        gated, parent_root = False, f"{name}/{root}"
                    self.gated += number * gated
                    if not gated:
                        self.by_root[parent_root] = self.by_root.get(parent_root, 0) + number

        self.flops += self.own_flops
        self.gated += self.own_gated
        self.spares += self.own_spares

    def share(self):
        return 100.0 * self.gated / self.flops if self.flops else 0.0

    def own_share(self):
        return 100.0 * self.own_gated / self.own_flops if self.own_flops else 0.0


def measure(libraries, levels):
    """count each level's flops behind clock gates; levels as TOP=NETLIST, lowest first"""
    cells = {}
    for path in libraries:
        read_liberty(path, cells)
    if not any(cell.is_gate for cell in cells.values()):
        raise ValueError("no clock gate cell in the Liberty files")

    counted = {}
    for item in levels:
        top, _, path = item.partition("=")
        modules = Parser(tokens(Path(path).read_text())).modules()
        if top not in modules:
            raise ValueError(f"{path} has no module {top}")
        level = Level(top, modules[top], cells, dict(counted))
        level.count()
        if level.unknown:
            print(f"{top}: cells without a model, taken as drivers of nothing: {' '.join(sorted(level.unknown))}")
        if level.own_flops == 0:
            raise ValueError(f"{top}: no flip-flops found in {path}")
        counted[top] = level
    return counted


def report(levels, limit):
    """print the shares and return True when the whole chip is below the limit
    or a flop left out as a spare is not named as one"""
    strays = 0
    for name, level in levels.items():
        for root, number in sorted(level.by_root.items(), key=lambda item: -item[1])[:8]:
            print(f"{name}: {number} flops clocked from {root} without a gate")
        print(f"{name}: {level.own_gated} of its {level.own_flops} flops behind a clock gate")
        below = f", {level.spares} with the levels below" if level.spares != level.own_spares else ""
        print(f"{name}: {level.own_spares} flops with a constant clock left out as spares{below}")
        if level.strays:
            print(f"{name}: {len(level.strays)} of them not named as spares: {' '.join(level.strays[:8])}")
            strays += len(level.strays)
        print(f"FIGURE gated_flops_pct {level.own_share():.1f} {name}")
    whole = list(levels.values())[-1]
    print(f"chip: {whole.gated} of {whole.flops} flops behind a clock gate")
    print(f"FIGURE gated_flops_pct {whole.share():.1f} chip")
    failed = False
    if whole.share() < limit:
        print(f"gating share {whole.share():.1f}% is below {limit:.0f}%")
        failed = True
    if strays:
        print(f"{strays} flops with a constant clock are not spares")
        failed = True
    return failed


def share(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeatable")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("levels", nargs="+", metavar="TOP=NETLIST",
                        help="levels from the lowest up; a level may instantiate those before it")
    arguments = parser.parse_args(arguments)

    failed = report(measure(arguments.lib, arguments.levels), arguments.limit)
    print("GATING FAIL" if failed else "GATING PASS")
    return 1 if failed else 0


def main():
    try:
        return share(sys.argv[1:])
    except (OSError, ValueError, IndexError) as error:
        # a netlist that can't be read is no pass, and not a low share either
        print(f"gating share could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
