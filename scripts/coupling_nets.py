#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

LIMIT = 0.5
SPACING_FACTOR = 2.0
UNITS = {"PF": 1e3, "FF": 1.0}

# Input pins whose nets, with the repeaters in front of them, must not
# glitch, as CELL/PIN or INSTANCE:PIN. Clock pins are the ones that Liberty
# marks as clocks, of flops, latches, SRAMs and tiles.
SRAM = "RM_IHPSG13_1P_*"
SINKS = {
    "reset": ["*/RESET_B", "sca_tile/rst_n"],
    "scan enable": ["*/SCE", "sca_tile/scan_en"],
    "SRAM control": [f"{SRAM}/A_ADDR*", f"{SRAM}/A_MEN", f"{SRAM}/A_WEN", f"{SRAM}/A_REN"],
    "synchronizer": ["*_sync.stage1*:D"],
    "SRAM data": [f"{SRAM}/A_DIN*", f"{SRAM}/A_BM*"],
}
# output pins whose nets, with the repeaters behind them, must not glitch
SOURCES = {
    "test mode": ["u_pad_ring.u_test_mode.u_cell:p2c"],
}
# The SRAM's data and byte mask are sampled at the clock edge like any
# register input, so their nets are named in the list but not flagged.
FLAGGED = ("clock", "reset", "scan enable", "SRAM control", "synchronizer", "test mode")
FORWARD = {"clock", "test mode"}
MUX_CELL = re.compile(r"_mux2_")
MUX_DATA = {"A0", "A1"}


class Unreadable(Exception):
    pass


class Cell:
    def __init__(self, unit):
        self.unit = unit
        self.pins = {}
        self.gate_clock = None
        self.gate_out = None

    def capacitance(self, pin):
        found = self.pins.get(pin) or self.pins.get(pin.split("[")[0]) or {}
        return float(found.get("capacitance", 0.0)) * self.unit

    def is_clock(self, pin):
        return (self.pins.get(pin) or {}).get("clock") == "true"

    def through(self):
        # a buffer or an inverter gives its input the class of its output
        inputs = [name for name, pin in self.pins.items() if pin.get("direction") == "input"]
        outputs = [pin for pin in self.pins.values() if pin.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0].get("function", "").replace(" ", "")
        name = inputs[0]
        if function in (name, f"!{name}", f"{name}'", f"({name})'", f"!({name})"):
            return name
        return None


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).upper() not in UNITS:
        raise Unreadable(f"{path}: no capacitive_load_unit in pF or fF")
    unit = float(unit.group(1)) * UNITS[unit.group(2).upper()]
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')
    stack = []
    cell = None
    for match in token.finditer(text):
        group, argument, attribute, value, close = match.groups()
        if close:
            if not stack:
                raise Unreadable(f"{path}: a brace closes no group")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            continue
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = cells.setdefault(name, Cell(unit))
            elif group in ("pin", "bus") and cell is not None:
                cell.pins.setdefault(name, {})
            continue
        if cell is None or not stack:
            continue
        value = value.strip().strip('"')
        kind, name = stack[-1]
        if kind in ("pin", "bus") and attribute in ("direction", "capacitance", "function", "clock"):
            cell.pins[name][attribute] = value
        if kind == "pin" and attribute == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = name
        if kind == "pin" and attribute == "clock_gate_out_pin" and value == "true":
            cell.gate_out = name
    if stack:
        raise Unreadable(f"{path}: group {stack[-1][1]} is not closed")


class Net:
    def __init__(self, name):
        self.name = name
        self.wire = 0.0
        self.coupling = 0.0
        self.pins = []
        self.driver = None


HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|"
                    r"BUS_DELIMITER|T_UNIT|R_UNIT|L_UNIT|POWER_NETS|GROUND_NETS)\b")


def read_spef(path):
    names = {}
    nets = {}
    scale = None
    section = "header"
    net = None

    def name_of(word):
        return names.get(word, word)

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key in ("*D_NET", "*R_NET"):
                if len(words) != 3 or scale is None:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                name = name_of(words[1])
                net = nets.setdefault(name, Net(name))
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise Unreadable(f"{path}:{number}: {key} outside a net")
                section = key[1:].lower()
            elif key == "*END":
                net = None
                section = "between"
            elif section == "header" and HEADER.match(key):
                pass
            elif section == "names" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
            elif section == "ports" and len(words) >= 2:
                pass
            elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
                node = name_of(words[1].split(":")[0]) + (":" + words[1].split(":", 1)[1] if key == "*I" else "")
                cell = words[words.index("*D") + 1] if "*D" in words else None
                pin = (node, words[2], cell, key == "*P")
                net.pins.append(pin)
                if (key == "*I" and words[2] in ("O", "B")) or (key == "*P" and words[2] in ("I", "B")):
                    net.driver = net.driver or pin
            elif section == "cap" and len(words) == 3:
                net.wire += float(words[2]) * scale
            elif section == "cap" and len(words) == 4:
                net.wire += float(words[3]) * scale
                net.coupling += float(words[3]) * scale
            elif section in ("res", "induc") and len(words) == 4:
                pass
            else:
                raise Unreadable(f"{path}:{number}: {line.strip()}")
    if net is not None:
        raise Unreadable(f"{path}: ends inside net {net.name}")
    if not nets:
        raise Unreadable(f"{path}: no net")
    return nets


class Routed:
    def __init__(self):
        self.rule = None
        self.layers = set()
        self.length = 0
        self.box = None

    def span(self):
        if self.box is None:
            return 0
        left, bottom, right, top = self.box
        return right - left + top - bottom


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.rules = {}
        self.nets = {}


def statements(path, section):
    # the statements of one section of a DEF, as lists of words
    inside = False
    words = []
    with open(path) as def_file:
        for line in def_file:
            line_words = line.split()
            if not line_words:
                continue
            if not inside:
                inside = line_words[0] == section
                continue
            if line_words[:2] == ["END", section]:
                return
            for word in line_words:
                words.append(word)
                if word == ";":
                    yield words
                    words = []
    if inside:
        raise Unreadable(f"{path}: {section} is not closed")


def route(words, routed):
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                routed.rule = words[index + 2]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 2]
                routed.layers.add(layer)
                last = None
                index += 3
                continue
            layer = None
            index += 2
        elif word == "NEW":
            layer = words[index + 1]
            routed.layers.add(layer)
            last = None
            index += 2
        elif word == "RECT" and layer is not None:
            index = words.index(")", index) + 1
        elif word in ("(", "VIRTUAL") and layer is not None:
            start = index + 1 if word == "(" else index + 2
            end = words.index(")", start)
            x, y = words[start:start + 2]
            if "*" in (x, y) and last is None:
                raise Unreadable(f"a route of {words[1]} begins with *")
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and word == "(":
                routed.length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            box = routed.box or (point[0], point[1], point[0], point[1])
            routed.box = (min(box[0], point[0]), min(box[1], point[1]), max(box[2], point[0]), max(box[3], point[1]))
            last = point
            index = end + 1
        else:
            index += 1


def read_def(path):
    layout = Layout()
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.dbu = int(words[3])
            elif words[:1] in (["COMPONENTS"], ["NONDEFAULTRULES"], ["NETS"]):
                break
    if layout.design is None or layout.dbu is None:
        raise Unreadable(f"{path}: no DESIGN or UNITS before the components")

    for words in statements(path, "NONDEFAULTRULES"):
        if words[0] != "-":
            raise Unreadable(f"{path}: {' '.join(words[:4])} in NONDEFAULTRULES")
        spacing = layout.rules.setdefault(words[1], {})
        layer = None
        for index, word in enumerate(words):
            if word == "+":
                layer = words[index + 2] if words[index + 1] == "LAYER" else None
            elif word == "SPACING" and layer is not None:
                spacing[layer] = int(words[index + 1])

    for words in statements(path, "NETS"):
        if words[0] != "-":
            raise Unreadable(f"{path}: {' '.join(words[:4])} in NETS")
        routed = layout.nets.setdefault(plain(words[1]), Routed())
        route(words, routed)
    if not layout.nets:
        raise Unreadable(f"{path}: no NETS")
    for name, routed in layout.nets.items():
        if routed.rule is not None and routed.rule not in layout.rules:
            raise Unreadable(f"{path}: net {name} takes rule {routed.rule}, which NONDEFAULTRULES lacks")
    return layout


def read_lef_spacing(path):
    # least spacing of each routing layer, at the layer's own width
    spacing = {}
    layer = None
    routing = False
    table = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing, table = words[1], False, False
            elif layer is None:
                continue
            elif words == ["END", layer]:
                layer = None
            elif words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif routing and words[0] == "SPACING" and len(words) > 1 and re.fullmatch(r"[\d.]+", words[1]):
                spacing[layer] = min(spacing.get(layer, float("inf")), float(words[1]))
            elif routing and words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                spacing[layer] = min(spacing.get(layer, float("inf")), float(words[2]))
                table = False
    if not spacing:
        raise Unreadable(f"{path}: no spacing of a routing layer")
    return spacing


def short_layers(routed, layout, defaults):
    # layers of the net where its rule keeps less than twice the spacing
    rule = layout.rules.get(routed.rule, {})
    return [layer for layer in sorted(routed.layers)
            if rule.get(layer, 0) < SPACING_FACTOR * defaults[layer] * layout.dbu - 0.5]


def instance_pin(node):
    instance, _, pin = node.rpartition(":")
    return instance, pin


def plain(name):
    return name.replace("\\", "")


def matches(pattern, instance, pin, cell):
    if ":" in pattern:
        instance_pattern, pin_pattern = pattern.rsplit(":", 1)
        return fnmatchcase(plain(instance), instance_pattern) and fnmatchcase(pin, pin_pattern)
    cell_pattern, pin_pattern = pattern.rsplit("/", 1)
    return cell is not None and fnmatchcase(cell, cell_pattern) and fnmatchcase(pin, pin_pattern)


def classify(nets, cells):
    # nets by the instance pins that they reach
    net_of = {}
    for net in nets.values():
        for node, _, _, is_port in net.pins:
            if not is_port:
                net_of[node] = net.name

    classes = defaultdict(set)
    for net in nets.values():
        for node, direction, cell, is_port in net.pins:
            if is_port:
                continue
            instance, pin = instance_pin(node)
            if direction == "I":
                if cell in cells and cells[cell].is_clock(pin):
                    classes[net.name].add("clock")
                for kind, patterns in SINKS.items():
                    if any(matches(pattern, instance, pin, cell) for pattern in patterns):
                        classes[net.name].add(kind)
            else:
                for kind, patterns in SOURCES.items():
                    if any(matches(pattern, instance, pin, cell) for pattern in patterns):
                        classes[net.name].add(kind)

    # Back through buffers, inverters, clock gates and the clock multiplexers,
    # and forward through buffers and inverters for the clock and the test
    # mode. The clock reaches the forwarded clock's output pad that way.
    driven = [net for net in nets.values() if net.driver and not net.driver[3]]
    changed = True
    while changed:
        changed = False
        for net in driven:
            node, _, cell_name, _ = net.driver
            instance, pin = instance_pin(node)
            cell = cells.get(cell_name)
            if cell is None:
                continue
            through = cell.through()
            source = net_of.get(f"{instance}:{through}") if through else None
            passed = classes.get(source, set()) & FORWARD if source else set()
            if not passed <= classes[net.name]:
                classes[net.name] |= passed
                changed = True
            kinds = classes.get(net.name)
            if not kinds:
                continue
            inputs = []
            if through:
                inputs = [(through, kinds)]
            elif "clock" in kinds and cell.gate_out == pin and cell.gate_clock:
                inputs = [(cell.gate_clock, {"clock"})]
            elif "clock" in kinds and MUX_CELL.search(cell_name):
                inputs = [(name, {"clock"}) for name in MUX_DATA]
            for name, passed in inputs:
                source = net_of.get(f"{instance}:{name}")
                if source and not passed <= classes[source]:
                    classes[source] |= passed
                    changed = True
    return {name: kinds for name, kinds in classes.items() if kinds}


def driver_text(net):
    if net.driver is None:
        return "none"
    node, _, cell, is_port = net.driver
    if is_port:
        return f"port {plain(node)}"
    instance, pin = instance_pin(node)
    return f"{plain(instance)}/{pin} ({cell})"


class Listed:
    def __init__(self, net, total, kinds):
        self.net = net
        self.total = total
        self.share = net.coupling / total
        self.kinds = kinds
        self.flagged = [kind for kind in FLAGGED if kind in kinds]
        self.status = "flagged" if self.flagged else "listed"
        self.routed = None
        self.short = []


def main():
    parser = argparse.ArgumentParser(description="nets whose coupling is over half their capacitance")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for the pin capacitances")
    parser.add_argument("--def", dest="layout", help="routed DEF whose non-default rules the flagged nets must take")
    parser.add_argument("--lef", help="technology LEF with the default spacing of each layer")
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True, help="name of the level in the figures")
    args = parser.parse_args()
    if args.layout and not args.lef:
        parser.error("--def needs --lef")

    layout = None
    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        nets = read_spef(args.spef)
        if args.layout:
            with open(args.spef, errors="replace") as spef:
                design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', spef.read(4096), re.M)
            layout = read_def(args.layout)
            defaults = read_lef_spacing(args.lef)
            if design is None or design.group(1) != plain(layout.design):
                raise Unreadable(f"the SPEF is of {design.group(1) if design else 'no design'}, "
                                 f"the DEF of {layout.design}")
            layers = {layer for routed in layout.nets.values() for layer in routed.layers} - set(defaults)
            if layers:
                raise Unreadable(f"{args.lef}: no spacing of layer {sorted(layers)[0]}")
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"coupling nets: cannot read the inputs: {error}")
        return 2

    unknown = set()
    over = []
    for net in nets.values():
        pins = 0.0
        for node, direction, cell, is_port in net.pins:
            if is_port or direction != "I":
                continue
            if cell not in cells:
                unknown.add(cell)
                continue
            pins += cells[cell].capacitance(instance_pin(node)[1])
        total = net.wire + pins
        if total > 0 and net.coupling > LIMIT * total:
            over.append((net, total))
    if unknown:
        print(f"coupling nets: no Liberty view of {len(unknown)} cells, {sorted(unknown)[0]} first")
        return 2

    classes = classify(nets, cells)
    rows = sorted((Listed(net, total, classes.get(net.name, set())) for net, total in over),
                  key=lambda row: (-row.share, row.net.name))

    # rule and routing of each listed net
    for row in rows:
        if layout is None:
            break
        row.routed = layout.nets.get(plain(row.net.name))
        if row.routed is None:
            print(f"coupling nets: net {plain(row.net.name)} of the SPEF is not in the DEF")
            return 2
        row.short = short_layers(row.routed, layout, defaults)
        if row.flagged:
            row.status = "missed" if row.short or row.routed.rule is None else "spaced"

    def length_text(row):
        return f"{row.routed.length / layout.dbu:.1f} um" if row.routed else "-"

    def rule_text(row):
        if row.routed is None:
            return "-"
        if row.routed.rule is None:
            return "none"
        if row.short:
            return f"{row.routed.rule}, under {SPACING_FACTOR:g}x on {','.join(row.short)}"
        return row.routed.rule

    with open(args.report, "w") as report:
        report.write(f"# nets of {args.spef} whose coupling is over {LIMIT:.0%} of their capacitance, "
                     "wire and pins, in fF\n")
        if layout:
            report.write(f"# rules and routed lengths from {args.layout}, spacing against {args.lef}\n")
        report.write(f"{'ratio':>6} {'coupling':>9} {'total':>9}  {'class':<24} {'status':<8} {'length':>10}  "
                     "rule  net  driver\n")
        for row in rows:
            kind_text = ",".join(sorted(row.kinds)) or "-"
            report.write(f"{row.share:6.3f} {row.net.coupling:9.3f} {row.total:9.3f}  {kind_text:<24} "
                         f"{row.status:<8} {length_text(row):>10}  {rule_text(row)}  {plain(row.net.name)}  "
                         f"{driver_text(row.net)}\n")

    level = args.level
    flagged = [row for row in rows if row.flagged]
    missed = [row for row in flagged if row.status == "missed"]
    others = [row for row in rows if not row.flagged]
    print(f"coupling nets {level}: {len(rows)} of {len(nets)} nets over {LIMIT:.0%}, {len(flagged)} of them "
          f"flagged ({', '.join(FLAGGED)}), all in {args.report}")
    for row in flagged:
        wire = ""
        if row.routed:
            wire = (f", {length_text(row)} routed over a {row.routed.span() / layout.dbu:.1f} um span, "
                    f"rule {rule_text(row)}")
        print(f"coupling nets {level}: {row.status} {','.join(row.flagged)} {plain(row.net.name)} {row.share:.3f} "
              f"({row.net.coupling:.3f} of {row.total:.3f} fF){wire}, driven by {driver_text(row.net)}")

    data = sum("SRAM data" in row.kinds for row in others)
    print(f"coupling nets {level}: {len(others)} nets listed and not flagged, {data} of them SRAM data, "
          f"with their drivers in {args.report}")
    drivers = Counter("ports" if row.net.driver is None or row.net.driver[3] else row.net.driver[2]
                      for row in others)
    if drivers:
        print(f"coupling nets {level}: their drivers " +
              ", ".join(f"{cell} {count}" for cell, count in drivers.most_common(6)))

    print(f"FIGURE xtalk_glitch_nets_{level} {len(rows)}")
    print(f"FIGURE xtalk_glitch_flagged_{level} {len(flagged)}")
    for kind in FLAGGED:
        count = sum(kind in row.flagged for row in flagged)
        print(f"FIGURE xtalk_glitch_{kind.replace(' ', '_').lower()}_{level} {count}")
    if layout is None:
        return 0
    print(f"FIGURE xtalk_glitch_missed_{level} {len(missed)}")
    if missed:
        by_class = [(kind, sum(kind in row.flagged for row in missed)) for kind in FLAGGED]
        print(f"coupling nets {level}: FAIL, {len(missed)} flagged nets without twice the spacing ("
              + ", ".join(f"{kind} {count}" for kind, count in by_class if count) + ")")
        return 1
    print(f"coupling nets {level}: PASS, every flagged net has twice the spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
