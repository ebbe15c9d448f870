#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

BUCKET_UM = 20.0
VIA_REACH_UM = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Unreadable(Exception):
    pass


def lef_tokens(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|\S+', text)


def until_semicolon(tokens, at):
    end = tokens.index(";", at)
    return tokens[at:end], end + 1


def skip_block(tokens, at, name):
    while at < len(tokens) - 1:
        if tokens[at].upper() == "END" and tokens[at + 1] == name:
            return at + 2
        at += 1
    raise Unreadable(f"LEF block {name} has no END")


def numbers(words):
    return [float(word) for word in words if re.match(r"^-?[\d.]+(e-?\d+)?$", word)]


def generated_via(rule):
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = (int(value) for value in rule["ROWCOL"])
    bottom, cut, top = rule["LAYERS"]
    below_x, below_y, above_x, above_y = rule["ENCLOSURE"]
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    shift = rule.get("OFFSET", (0, 0, 0, 0))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    def box(grow_x, grow_y, dx, dy):
        return (origin_x + dx - half_x - grow_x, origin_y + dy - half_y - grow_y,
                origin_x + dx + half_x + grow_x, origin_y + dy + half_y + grow_y)

    return {
        "cut": cut,
        "cuts": rows * columns,
        "rects": {
            bottom: [box(below_x, below_y, shift[0], shift[1])],
            top: [box(above_x, above_y, shift[2], shift[3])],
        },
    }


class Technology:
    def __init__(self):
        self.layers = []
        self.kind = {}
        self.limit = {}
        self.unparsed_limit = {}
        self.vias = {}
        self.macros = {}

    def read_lef(self, path):
        tokens = lef_tokens(path)
        at = 0
        while at < len(tokens):
            word = tokens[at].upper()
            if word == "LAYER":
                at = self.read_layer(tokens, at + 1, path)
            elif word == "VIA":
                at = self.read_via(tokens, at + 1, path)
            elif word == "MACRO":
                at = self.read_macro(tokens, at + 1)
            elif word in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                at = skip_block(tokens, at + 2, tokens[at + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                at = skip_block(tokens, at + 1, tokens[at])
            elif word == "END":
                at += 2
            else:
                _, at = until_semicolon(tokens, at)

    def read_layer(self, tokens, at, path):
        name = tokens[at]
        at += 1
        while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
            statement, at = until_semicolon(tokens, at)
            keyword = statement[0].upper()
            if keyword == "TYPE":
                self.kind[name] = statement[1].upper()
                if name not in self.layers:
                    self.layers.append(name)
            elif keyword == "DCCURRENTDENSITY":
                if len(statement) == 3 and statement[1].upper() == "AVERAGE":
                    self.limit[name] = float(statement[2])
                else:
                    self.unparsed_limit[name] = f"{path}: {' '.join(statement)}"
        return at + 2

    def read_via(self, tokens, at, path):
        name = tokens[at]
        at += 1
        rects = defaultdict(list)
        rule = {}
        layer = None
        while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
            statement, at = until_semicolon(tokens, at)
            keyword = statement[0].upper()
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                rects[layer].append(tuple(numbers(statement[1:])[-4:]))
            elif keyword == "POLYGON":
                raise Unreadable(f"{path}: via {name} has a polygon, which this check does not take")
            elif keyword == "LAYERS":
                rule[keyword] = statement[1:4]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[keyword] = numbers(statement[1:])
            elif keyword == "PATTERN":
                raise Unreadable(f"{path}: via {name} has a cut pattern, which this check does not take")
        self.vias[name] = generated_via(rule) if rule else self.fixed_via(name, rects)
        return at + 2

    def fixed_via(self, name, rects):
        cuts = [layer for layer in rects if self.kind.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise Unreadable(f"via {name} has cuts on {len(cuts)} layers")
        return {"cut": cuts[0], "cuts": len(rects[cuts[0]]),
                "rects": {layer: shapes for layer, shapes in rects.items() if layer != cuts[0]}}

    def read_macro(self, tokens, at):
        name = tokens[at]
        at += 1
        macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
        while not (tokens[at].upper() == "END" and tokens[at + 1] == name):
            keyword = tokens[at].upper()
            if keyword == "PIN":
                pin = tokens[at + 1]
                at, macro["pins"][pin] = self.read_pin(tokens, at + 2, pin)
            elif keyword == "OBS":
                while tokens[at].upper() != "END":
                    at += 1
                at += 1
            else:
                statement, at = until_semicolon(tokens, at)
                if keyword == "SIZE":
                    macro["size"] = (float(statement[1]), float(statement[3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (float(statement[1]), float(statement[2]))
        self.macros[name] = macro
        return at + 2

    def read_pin(self, tokens, at, pin):
        shapes = []
        layer = None
        while not (tokens[at].upper() == "END" and tokens[at + 1] == pin):
            keyword = tokens[at].upper()
            if keyword in ("PORT", "END"):
                at += 1
                continue
            statement, at = until_semicolon(tokens, at)
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                shapes.append((layer, *numbers(statement[1:])[-4:]))
            elif keyword == "POLYGON":
                shapes.append((layer, None))
        return at + 2, shapes

    def cut_between(self, lower, upper):
        first, second = self.layers.index(lower), self.layers.index(upper)
        if second - first != 2 or self.kind.get(self.layers[first + 1]) != "CUT":
            return None
        return self.layers[first + 1]

    def per_unit(self, layer):
        if layer in self.unparsed_limit:
            raise Unreadable(f"current limit not understood: {self.unparsed_limit[layer]}")
        if layer not in self.limit:
            raise Unreadable(f"layer {layer} has no DC current limit in the technology LEF")
        return self.limit[layer]


def place(point, orient):
    x, y = point
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x),
    }[orient]


def placed_rect(rect, orient, origin, shift):
    a = place((rect[0], rect[1]), orient)
    b = place((rect[2], rect[3]), orient)
    return (min(a[0], b[0]) + origin[0] - shift[0], min(a[1], b[1]) + origin[1] - shift[1],
            max(a[0], b[0]) + origin[0] - shift[0], max(a[1], b[1]) + origin[1] - shift[1])


def def_statements(lines, section):
    text = []
    for line in lines:
        if line.startswith(f"END {section}"):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


class Layout:
    def __init__(self, technology):
        self.technology = technology
        self.units = None
        self.vias = {}
        self.components = {}
        self.supply_nets = {}
        self.connections = defaultdict(list)
        self.shapes = defaultdict(list)
        self.placed_vias = defaultdict(list)

    def read_def(self, path):
        with open(path, errors="replace") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "VIAS":
                    for statement in def_statements(lines, "VIAS"):
                        self.read_def_via(statement)
                elif words[0] == "COMPONENTS":
                    for statement in def_statements(lines, "COMPONENTS"):
                        self.read_component(statement)
                elif words[0] == "PINS":
                    for statement in def_statements(lines, "PINS"):
                        self.read_pin(statement)
                elif words[0] == "SPECIALNETS":
                    for statement in def_statements(lines, "SPECIALNETS"):
                        self.read_special_net(statement)
        if self.units is None:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.supply_nets:
            raise Unreadable(f"{path}: no supply net among the special nets")

    def dbu(self, microns):
        return round(microns * self.units)

    def read_def_via(self, words):
        name = words[1]
        rule = {}
        rects = defaultdict(list)
        at = 2
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            keyword = words[at + 1]
            if keyword == "LAYERS":
                rule[keyword] = words[at + 2:at + 5]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = [int(value) for value in words[at + 2:at + 4]]
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = [int(value) for value in words[at + 2:at + 6]]
            elif keyword == "RECT":
                rects[words[at + 2]].append(tuple(int(words[at + n]) for n in (4, 5, 8, 9)))
            elif keyword in ("POLYGON", "PATTERN"):
                raise Unreadable(f"DEF via {name} has a {keyword.lower()}, which this check does not take")
            at += 2
        via = generated_via(rule) if rule else self.technology.fixed_via(name, rects)
        via["rects"] = {layer: [tuple(round(value) for value in rect) for rect in shapes]
                        for layer, shapes in via["rects"].items()}
        self.vias[name] = via

    def via(self, name):
        if name not in self.vias:
            if name not in self.technology.vias:
                raise Unreadable(f"via {name} is defined in neither the DEF nor the LEF")
            via = self.technology.vias[name]
            self.vias[name] = {"cut": via["cut"], "cuts": via["cuts"],
                               "rects": {layer: [tuple(self.dbu(value) for value in rect) for rect in rects]
                                         for layer, rects in via["rects"].items()}}
        return self.vias[name]

    def read_component(self, words):
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                self.components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
                return

    def read_pin(self, words):
        if "NET" not in words or "USE" not in words:
            return
        if words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            return
        net = words[words.index("NET") + 1]
        shapes = []
        for at, word in enumerate(words):
            if word == "LAYER":
                corners = [int(value) for value in words[at + 2:at + 12] if re.match(r"^-?\d+$", value)]
                shapes.append((words[at + 1], *corners[:4]))
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[at + 2]), int(words[at + 3]))
                orient = words[at + 5]
                for layer, *rect in shapes:
                    self.shapes[(net, layer)].append(placed_rect(rect, orient, origin, (0, 0)))
                shapes = []
            elif word == "POLYGON":
                raise Unreadable(f"supply pin of {net} has a polygon, which this check does not take")

    def read_special_net(self, words):
        name = words[1]
        if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            return
        self.supply_nets[name] = words[words.index("USE") + 1]
        at = 2
        while at < len(words) and words[at] == "(":
            self.connections[name].append((words[at + 1], words[at + 2]))
            at += 4
        layer = width = None
        point = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                at += 2 if word == "SHIELD" else 1
                layer, width = words[at], int(words[at + 1])
                point = None
                at += 2
            elif word == "+":
                option = words[at + 1]
                if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    at += 1
                elif option == "RECT":
                    x1, y1, x2, y2 = (int(words[at + n]) for n in (4, 5, 8, 9))
                    self.shapes[(name, words[at + 2])].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    at += 11
                elif option == "POLYGON":
                    raise Unreadable(f"special net {name} has a polygon, which this check does not take")
                elif option == "FIXEDBUMP":
                    at += 2
                elif option == "PROPERTY":
                    at += 4
                else:
                    at += 3
            elif word == "(":
                x = point[0] if words[at + 1] == "*" else int(words[at + 1])
                y = point[1] if words[at + 2] == "*" else int(words[at + 2])
                at += 4 if words[at + 3] == ")" else 5
                if point is not None and width:
                    self.add_wire(name, layer, point, (x, y), width)
                point = (x, y)
            elif word == ";":
                at += 1
            else:
                at = self.add_via(name, words, at, point)

    def add_wire(self, net, layer, start, end, width):
        half = width // 2
        if start[1] == end[1]:
            rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        elif start[0] == end[0]:
            rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        else:
            raise Unreadable(f"special net {net} has a diagonal wire on {layer}")
        self.shapes[(net, layer)].append(rect)

    def add_via(self, net, words, at, point):
        via = self.via(words[at])
        repeat = [(0, 0)]
        at += 1
        if at < len(words) and words[at] == "DO":
            columns, rows, step_x, step_y = (int(words[at + n]) for n in (1, 3, 5, 6))
            repeat = [(i * step_x, j * step_y) for i in range(columns) for j in range(rows)]
            at += 7
        for dx, dy in repeat:
            x, y = point[0] + dx, point[1] + dy
            outline = []
            for layer, rects in via["rects"].items():
                for rect in rects:
                    moved = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    self.shapes[(net, layer)].append(moved)
                    outline.append(moved)
            box = (min(r[0] for r in outline), min(r[1] for r in outline),
                   max(r[2] for r in outline), max(r[3] for r in outline))
            self.placed_vias[(net, via["cut"])].append((box, via["cuts"]))
        return at

    def instance_pins(self):
        for net, connections in self.connections.items():
            wanted = defaultdict(set)
            for instance, pin in connections:
                if instance != "PIN":
                    wanted[instance].add(pin)
            everyone = wanted.pop("*", set())
            for instance, (master_name, x, y, orient) in self.components.items():
                pins = everyone | wanted.get(instance, set())
                if not pins:
                    continue
                master = self.technology.macros.get(master_name)
                if master is None:
                    raise Unreadable(f"no LEF for {master_name} of {instance}")
                width, height = (self.dbu(value) for value in master["size"])
                corner = placed_rect((0, 0, width, height), orient, (0, 0), (0, 0))
                origin = tuple(self.dbu(value) for value in master["origin"])
                for pin in pins:
                    for layer, *rect in master["pins"].get(pin, []):
                        if rect == [None]:
                            raise Unreadable(f"pin {pin} of {master_name} has a polygon, which this check does not take")
                        rect = [self.dbu(value) for value in rect]
                        rect = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
                        self.shapes[(net, layer)].append(placed_rect(rect, orient, (x, y), corner[:2]))


class ShapeIndex:
    def __init__(self, rects, bucket):
        self.bucket = bucket
        self.rects = rects
        self.grid = defaultdict(list)
        for number, (x1, y1, x2, y2) in enumerate(rects):
            for i in range(x1 // bucket, x2 // bucket + 1):
                for j in range(y1 // bucket, y2 // bucket + 1):
                    self.grid[(i, j)].append(number)

    def holding(self, point, slack):
        x, y = point
        found = set()
        for i in range((x - slack) // self.bucket, (x + slack) // self.bucket + 1):
            for j in range((y - slack) // self.bucket, (y + slack) // self.bucket + 1):
                found.update(number for number in self.grid.get((i, j), [])
                             if self.rects[number][0] - slack <= x <= self.rects[number][2] + slack
                             and self.rects[number][1] - slack <= y <= self.rects[number][3] + slack)
        return found

    def width(self, number, start, end):
        x1, y1, x2, y2 = self.rects[number]
        if start[1] == end[1]:
            return y2 - y1
        if start[0] == end[0]:
            return x2 - x1
        return min(x2 - x1, y2 - y1)

    def area(self, number):
        x1, y1, x2, y2 = self.rects[number]
        return (x2 - x1) * (y2 - y1)


def conductor_width(index, start, end, slack):
    # The width is a shape's extent across the segment, or its smaller side
    # for a slanted segment. A segment within one shape takes that shape's,
    # the widest where shapes overlap, and one that runs from shape to shape
    # takes the narrower end.
    first, second = index.holding(start, slack), index.holding(end, slack)
    if not first or not second:
        return None
    common = first & second
    if common:
        return max(index.width(number, start, end) for number in common)
    return min(max(index.width(number, start, end) for number in first),
               max(index.width(number, start, end) for number in second))


def via_at(index, start, end, reaches):
    # The solver joins a via to the nearest nodes of its two layers, which
    # can lie a little outside its metal.
    for slack in reaches:
        first, second = index.holding(start, slack), index.holding(end, slack)
        found = (first & second) or (first | second)
        if found:
            return min(found, key=index.area)
    return None


def main():
    parser = argparse.ArgumentParser(description="DC current density of supply wires and vias against the technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the IR solution was made on")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--current", action="append", default=[], metavar="NET=CSV", help="segment currents of one net")
    parser.add_argument("--report", type=Path, help="file for the segments over their limit")
    parser.add_argument("--unanalysed", action="append", default=[], metavar="NET",
                        help="supply net that the IR analysis left out, named in the output and not checked")
    args = parser.parse_args()

    # Status 1 is kept for segments over their limit, so that a crash can't
    # pass for a failed check.
    try:
        failures = run(args)
    except (Unreadable, OSError) as error:
        print(f"current density: cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("current density: cannot run")
        return 2
    if failures:
        print(f"current density: FAIL, {failures} segments over their limit")
        return 1
    print("current density: passed")
    return 0


def run(args):
    technology = Technology()
    for path in args.lef:
        technology.read_lef(path)
    layout = Layout(technology)
    layout.read_def(args.def_file)
    layout.instance_pins()

    currents = {}
    for item in args.current:
        net, _, path = item.partition("=")
        currents[net] = path
    for net in args.unanalysed:
        if net not in layout.supply_nets:
            raise Unreadable(f"{net} is no supply net of {args.def_file}")
        if net in currents:
            raise Unreadable(f"{net} has segment currents and is also named as left out")
        print(f"current density: {net} not checked, since the IR analysis gives it no currents")
    missing = sorted(set(layout.supply_nets) - set(currents) - set(args.unanalysed))
    if missing:
        raise Unreadable(f"no segment currents given for {', '.join(missing)}")

    slack = 1
    reaches = (slack, layout.dbu(1.0), layout.dbu(VIA_REACH_UM))
    bucket = layout.dbu(BUCKET_UM)
    worst = {}
    over = []
    for net, path in sorted(currents.items()):
        if net not in layout.supply_nets:
            raise Unreadable(f"{net} is no supply net of {args.def_file}")
        shapes = {layer: ShapeIndex(rects, bucket) for (owner, layer), rects in layout.shapes.items() if owner == net}
        vias = {cut: ShapeIndex([box for box, _ in placed], bucket)
                for (owner, cut), placed in layout.placed_vias.items() if owner == net}
        cuts = {cut: [count for _, count in placed] for (owner, cut), placed in layout.placed_vias.items() if owner == net}

        results = []
        through = defaultdict(list)
        unmatched = []
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                raise Unreadable(f"{path}: not a segment current file")
            for row in rows:
                if len(row) != 7:
                    raise Unreadable(f"{path}: line {rows.line_num} has {len(row)} fields")
                lower, upper = row[0], row[3]
                start = (layout.dbu(float(row[1])), layout.dbu(float(row[2])))
                end = (layout.dbu(float(row[4])), layout.dbu(float(row[5])))
                milliamperes = abs(float(row[6])) * 1e3
                if not math.isfinite(milliamperes):
                    raise Unreadable(f"{path}: line {rows.line_num} has no finite current")
                where = f"{net} {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})"
                if lower == upper:
                    width = conductor_width(shapes[lower], start, end, slack) if lower in shapes else None
                    if width is None:
                        unmatched.append(rows.line_num)
                        continue
                    limit = technology.per_unit(lower) * width / layout.units
                    results.append((lower, milliamperes / limit, f"{where} {milliamperes:.4f} mA in {width / layout.units:.3f} um"))
                    continue
                if technology.layers.index(lower) > technology.layers.index(upper):
                    start, end = end, start
                    lower, upper = upper, lower
                cut = technology.cut_between(lower, upper)
                if cut is None:
                    raise Unreadable(f"{path}: line {rows.line_num} joins {lower} and {upper}, which no cut layer joins")
                number = via_at(vias[cut], start, end, reaches) if cut in vias else None
                if number is None:
                    unmatched.append(rows.line_num)
                    continue
                through[(cut, number)].append((milliamperes, where))

        # The solver splits a large via array into several connections
        # between its nodes. Each one is held to an equal share of the
        # array's cuts.
        for (cut, number), connections in through.items():
            share = cuts[cut][number] / len(connections)
            limit = technology.per_unit(cut) * share
            for milliamperes, where in connections:
                detail = f"{where} {milliamperes:.4f} mA through {share:.1f} of {cuts[cut][number]} cuts"
                results.append((cut, milliamperes / limit, detail))

        if not results:
            raise Unreadable(f"{path}: no segments")
        if unmatched:
            listed = ", ".join(str(number) for number in unmatched[:10])
            raise Unreadable(f"{path}: {len(unmatched)} segments lie on no wire, pin or via of {net} (lines {listed})")
        for layer, ratio, detail in results:
            line = f"{ratio:.4f} {detail}"
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, line)
            if ratio > 1.0:
                over.append((ratio, line))
        print(f"current density: {net} {len(results)} segments")

    for layer in technology.layers:
        if layer in worst:
            print(f"worst {layer:<10} {worst[layer][1]}")
    for layer in technology.layers:
        if layer in worst:
            print(f"FIGURE current_density_ratio_{layer} {worst[layer][0]:.4f}")
    over.sort(reverse=True)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("".join(f"{line}\n" for _, line in over))
    for _, line in over[:20]:
        print(f"over {line}")
    return len(over)


if __name__ == "__main__":
    sys.exit(main())
