#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import current_density  # noqa: E402
import pad_list  # noqa: E402

EPSILON_UM = 0.001
SAIF_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
TRANSITION_VARIABLES = ("input_net_transition", "input_transition_time")
LOAD_VARIABLE = "total_output_net_capacitance"


class Unreadable(Exception):
    pass


READ_ERRORS = (Unreadable, current_density.Unreadable, pad_list.Unreadable, OSError, ValueError)


# technology and cells

class Technology(current_density.Technology):
    def __init__(self):
        super().__init__()
        self.sheet = {}

    def read_layer(self, tokens, at, path):
        end = super().read_layer(tokens, at, path)
        body = [token.upper() for token in tokens[at:end]]
        for index in range(len(body) - 2):
            if body[index] == "RESISTANCE" and body[index + 1] == "RPERSQ":
                self.sheet[tokens[at]] = float(tokens[at + index + 2])
        return end

    def layer_of(self, name):
        if name not in self.sheet:
            raise Unreadable(f"layer {name} has no sheet resistance in the technology LEF")
        return self.sheet[name], self.per_unit(name)


def merged_width(intervals):
    total = 0.0
    reach = None
    for low, high in sorted(intervals):
        if reach is None or low > reach:
            total += high - low
            reach = high
        elif high > reach:
            total += high - reach
            reach = high
    return total


class Section:
    """metal that a current crosses, as a width on each layer"""

    def __init__(self, technology, widths, what):
        if not widths:
            raise Unreadable(f"{what} has no metal")
        self.widths = widths
        self.conductance = 0.0
        self.limiting = None
        for layer, width in widths.items():
            sheet, limit = technology.layer_of(layer)
            self.conductance += width / sheet
            # the current shares the layers by their conductance, so the layer
            # with the least sheet resistance times limit reaches its limit first
            if self.limiting is None or sheet * limit < self.limiting[1]:
                self.limiting = (layer, sheet * limit)
        self.capacity = self.conductance * self.limiting[1]

    def describe(self):
        return " ".join(f"{layer} {width:g}" for layer, width in self.widths.items())


def ring_section(technology, master, macro, pin):
    # rails of the ring run along the cell's own x axis over its whole width
    length = macro["size"][0]
    spans = defaultdict(list)
    for layer, *rect in macro["pins"].get(pin, []):
        if rect == [None]:
            raise Unreadable(f"pin {pin} of {master} has a polygon")
        x1, y1, x2, y2 = rect
        if x1 <= EPSILON_UM and x2 >= length - EPSILON_UM:
            spans[layer].append((y1, y2))
    widths = {layer: merged_width(intervals) for layer, intervals in spans.items()}
    return Section(technology, widths, f"the {pin} ring of {master}")


def pad_connection(technology, master, macro, pin):
    # the supply pin's shapes on the cell's outer edge, which meet the bond pad
    spans = defaultdict(list)
    for layer, *rect in macro["pins"].get(pin, []):
        if rect == [None]:
            raise Unreadable(f"pin {pin} of {master} has a polygon")
        x1, y1, x2, y2 = rect
        if y1 <= EPSILON_UM:
            spans[layer].append((x1, x2))
    widths = {layer: merged_width(intervals) for layer, intervals in spans.items()}
    return Section(technology, widths, f"the pad connection of {pin} in {master}")


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tree(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "complex": defaultdict(list), "groups": []}
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: a group closes that was never opened")
            stack.pop()
            at += 1
        elif token == ";":
            at += 1
        elif following == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[at + 2:end]).strip('"')
            at = end
        elif following == "(":
            end = tokens.index(")", at)
            args = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                group = {"type": token, "args": args, "attrs": {}, "complex": defaultdict(list), "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1]["complex"][token].append(args)
        else:
            raise Unreadable(f"{path}: cannot read the Liberty at '{' '.join(tokens[at:at + 4])}'")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise Unreadable(f"{path}: not one whole library")
    return root["groups"][0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


class Library:
    def __init__(self, path):
        self.path = path
        self.library = liberty_tree(path)
        self.name = self.library["args"][0]
        attrs = self.library["attrs"]
        units = (attrs.get("time_unit"), attrs.get("voltage_unit"),
                 tuple(self.library["complex"].get("capacitive_load_unit", [[]])[0]))
        if units != ("1ns", "1V", ("1", "pf")):
            raise Unreadable(f"{path}: units {units} are not ns, V and pF")
        self.voltages = {args[0]: float(args[1]) for args in self.library["complex"].get("voltage_map", [])}
        self.swing = {}
        for edge in ("rise", "fall"):
            lower = float(attrs[f"slew_lower_threshold_pct_{edge}"])
            upper = float(attrs[f"slew_upper_threshold_pct_{edge}"])
            self.swing[edge] = (upper - lower) / 100
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in children(self.library, kind):
                self.templates[template["args"][0]] = template["attrs"]
        self.cells = {cell["args"][0]: cell for cell in children(self.library, "cell")}

    def supply_cells(self, pin):
        return {name for name, cell in self.cells.items()
                for pg in children(cell, "pg_pin")
                if pg["args"][0] == pin and pg["attrs"].get("is_pad") == "true"}

    def drives(self, name):
        cell = self.cells.get(name)
        if cell is None:
            return None
        pads = [pin for pin in children(cell, "pin")
                if pin["attrs"].get("is_pad") == "true" and pin["attrs"].get("direction") in ("output", "inout")]
        return pads[0] if len(pads) == 1 else None

    def rails(self, name):
        pad = self.drives(name)
        return pad["attrs"].get("related_power_pin"), pad["attrs"].get("related_ground_pin")

    def table(self, group, kind, load, what):
        tables = children(group, kind)
        if len(tables) != 1:
            raise Unreadable(f"{self.path}: {what} has {len(tables)} {kind} tables")
        table = tables[0]
        template = self.templates.get(table["args"][0] if table["args"] else "")
        if template is None or template.get("variable_1") not in TRANSITION_VARIABLES \
                or template.get("variable_2") != LOAD_VARIABLE:
            raise Unreadable(f"{self.path}: the {kind} table of {what} is not indexed by input slew and load")
        slews = numbers(table["complex"]["index_1"][0][0])
        loads = numbers(table["complex"]["index_2"][0][0])
        rows = [numbers(row) for row in table["complex"]["values"][0]]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise Unreadable(f"{self.path}: the {kind} table of {what} does not match its indices")
        if not loads[0] <= load <= loads[-1]:
            raise Unreadable(f"{self.path}: {load:g} pF lies outside the {kind} table of {what} "
                             f"({loads[0]:g} to {loads[-1]:g} pF)")
        upper = next(index for index in range(1, len(loads)) if load <= loads[index])
        share = (load - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
        return [row[upper - 1] + share * (row[upper] - row[upper - 1]) for row in rows]

    def output_pad(self, name, load, power):
        """slews and IOVDD internal energy of an output pad at a load, over the input slews of its table"""
        pad = self.drives(name)
        if pad is None:
            raise Unreadable(f"{self.path}: {name} has no single output pad pin")
        what = f"{name}/{pad['args'][0]}"
        arcs = [timing for timing in children(pad, "timing")
                if timing["attrs"].get("timing_type", "combinational") == "combinational"]
        if len(arcs) != 1:
            raise Unreadable(f"{self.path}: {what} has {len(arcs)} data arcs")
        data = arcs[0]["attrs"].get("related_pin")
        powers = [group for group in children(pad, "internal_power")
                  if group["attrs"].get("related_pg_pin") == power
                  and group["attrs"].get("related_pin", data) == data]
        if len(powers) != 1:
            raise Unreadable(f"{self.path}: {what} has {len(powers)} internal power groups on {power}")
        # The fastest edge over the table's input slews gives the largest
        # dV/dt, and the largest energy the most charge, so neither depends
        # on the slew at the pad's core pin.
        return {
            "slew": {edge: min(self.table(arcs[0], f"{edge}_transition", load, what)) for edge in ("rise", "fall")},
            "energy": {edge: max(self.table(powers[0], f"{edge}_power", load, what)) for edge in ("rise", "fall")},
        }


# constraints and activity

def glob_match(pattern, name):
    pattern = pattern.replace("\\", "").replace("[", "[[]")
    return fnmatch.fnmatchcase(name, pattern)


def board_loads(path, outputs):
    loads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text.startswith("set_load"):
            continue
        match = re.fullmatch(r"set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s+\[\s*(all_outputs|get_ports\s+(.+?))\s*\]", text)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read '{text}'")
        if match.group(2) == "all_outputs":
            ports = list(outputs)
        else:
            patterns = match.group(3).strip("{}").split()
            ports = [port for port in outputs if any(glob_match(pattern, port) for pattern in patterns)]
            if not ports:
                raise Unreadable(f"{path}:{number}: '{text}' names no output pad's port")
        for port in ports:
            loads[port] = float(match.group(1))
    missing = sorted(set(outputs) - set(loads))
    if missing:
        raise Unreadable(f"{path} gives no board load to {', '.join(missing)}")
    return loads


SAIF_PORT = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|IG|TB)\s+\d+\))+)\)")


def port_toggles(path, scope):
    """transitions of each port of the top, and the window in seconds"""
    duration = unit = None
    inside = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = float(text.strip("()").split()[1])
            elif text.startswith("(TIMESCALE"):
                match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
                if not match or match.group(2) not in SAIF_UNITS:
                    raise Unreadable(f"{path}:{number}: cannot read '{text}'")
                unit = int(match.group(1)) * SAIF_UNITS[match.group(2)]
            elif text.startswith("(INSTANCE") and text.count("(") == 1:
                inside.append(text.split()[1].replace("\\", ""))
            elif text == "(NET" and inside == scope:
                toggles = {}
                for number, line in enumerate(stream, number + 1):
                    text = line.strip()
                    if text == ")":
                        break
                    match = SAIF_PORT.fullmatch(text)
                    if not match:
                        raise Unreadable(f"{path}:{number}: cannot read '{text}'")
                    states = dict(re.findall(r"\((\w+)\s+(\d+)\)", match.group(2)))
                    toggles[match.group(1).replace("\\", "")] = int(states.get("TC", 0))
                if duration is None or unit is None:
                    raise Unreadable(f"{path}: no DURATION or TIMESCALE ahead of the ports")
                return toggles, duration * unit
    raise Unreadable(f"{path}: no nets under {'/'.join(scope)}")


def worst_rates(entries, outputs):
    rates = {}
    rules = []
    for entry in entries:
        match = re.fullmatch(r"([^=]+)=([\d.]+):(\d+)", entry)
        if not match:
            raise Unreadable(f"--worst {entry} is not PATTERN=PERIOD_NS:EDGES")
        rules.append((match.group(1), float(match.group(2)) * 1e-9, int(match.group(3))))
    for port in outputs:
        rule = next((rule for rule in rules if glob_match(rule[0], port)), None)
        if rule is None:
            raise Unreadable(f"no --worst rule takes {port}")
        rates[port] = rule[2] / rule[1]
    return rates


# ring

class Ring:
    """the cells of one side in order along it, with the I/O supply rails of each"""

    def __init__(self, side, cells):
        self.side = side
        self.cells = sorted(cells, key=lambda cell: cell["low"])

    def pieces(self, corners):
        """runs of abutting cells, and the places where the ring is open"""
        pieces = [[self.cells[0]]]
        opens = []
        for before, after in zip(self.cells, self.cells[1:]):
            gap = after["low"] - before["high"]
            if abs(gap) > EPSILON_UM:
                kind = "gap" if gap > 0 else "overlap"
                opens.append(f"{self.side} side: {kind} of {abs(gap):.3f} um between {before['name']} "
                             f"and {after['name']} at {before['high']:.3f} um")
                pieces.append([])
            pieces[-1].append(after)
        for end, cell in (("low", self.cells[0]), ("high", self.cells[-1])):
            if not any(touches(cell["box"], corner) for corner in corners):
                opens.append(f"{self.side} side: {cell['name']} at its {end} end meets no corner cell")
        return pieces, opens


def touches(box, other):
    overlap_x = min(box[2], other[2]) - max(box[0], other[0])
    overlap_y = min(box[3], other[3]) - max(box[1], other[1])
    return overlap_x >= -EPSILON_UM and overlap_y >= -EPSILON_UM and max(overlap_x, overlap_y) > EPSILON_UM


def distribute(piece, pin, pads, loads):
    """each load's current split between the nearest pads on either side of it by the
    rail resistance to each; returns the pads' currents and every cell's largest current"""
    resistance = [0.0]
    for cell in piece:
        resistance.append(resistance[-1] + (cell["high"] - cell["low"]) / cell["ring"][pin].conductance)

    def at(position):
        for index, cell in enumerate(piece):
            if cell["low"] - EPSILON_UM <= position <= cell["high"] + EPSILON_UM:
                return resistance[index] + (position - cell["low"]) / cell["ring"][pin].conductance
        raise Unreadable(f"position {position:.3f} um lies in no cell")

    supplied = defaultdict(float)
    flows = []
    unfed = []
    for position, current, name in loads:
        before = [pad for pad in pads if pad[0] < position]
        after = [pad for pad in pads if pad[0] > position]
        left = max(before, default=None)
        right = min(after, default=None)
        if left is None and right is None:
            unfed.append(name)
            continue
        if left is None:
            shares = {right: current}
        elif right is None:
            shares = {left: current}
        else:
            share = (at(right[0]) - at(position)) / (at(right[0]) - at(left[0]))
            shares = {left: current * share, right: current * (1 - share)}
        for pad, amount in shares.items():
            supplied[pad[1]] += amount
            direction = 1 if pad[0] < position else -1
            flows.append((min(pad[0], position), max(pad[0], position), direction * amount))

    through = []
    for cell in piece:
        edges = []
        for edge in (cell["low"], cell["high"]):
            edges.append(abs(sum(amount for low, high, amount in flows if low < edge < high)))
        through.append(max(edges))
    return supplied, through, unfed


# analysis

def run(args):
    technology = Technology()
    for path in args.lef:
        technology.read_lef(path)
    library = Library(args.liberty)

    design = pad_list.read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    pads, errors = pad_list.pad_list(args.def_file, args.lef[1:])
    if errors:
        raise Unreadable(f"pad list: {errors[0]}")

    # output pads and their supplies
    outputs = {row["signal"]: row for row in pads if library.drives(row["cell"]) is not None}
    if not outputs:
        raise Unreadable(f"{args.def_file}: no output pad that the Liberty drives")
    loads = board_loads(args.sdc, outputs)
    supplies_of = {library.rails(row["cell"]) for row in outputs.values()}
    if len(supplies_of) != 1 or None in next(iter(supplies_of)):
        raise Unreadable("the output pads do not share one power and one ground pin")
    power, ground = supplies_of.pop()
    rails = (power, ground)
    volts = library.voltages.get(power)
    if not volts:
        raise Unreadable(f"{library.path}: no voltage_map for {power}")
    electrical = {port: library.output_pad(row["cell"], loads[port], power) for port, row in outputs.items()}

    supply_cells = {pin: library.supply_cells(pin) for pin in rails}
    supplies = {pin: [row for row in pads if row["cell"] in cells] for pin, cells in supply_cells.items()}
    for pin, rows in supplies.items():
        if not rows:
            raise Unreadable(f"{args.def_file}: no supply pad of {pin}")

    print(f"io supply: {library.name}, {power} at {volts:g} V, slews from {library.swing['rise']:.0%} "
          f"of the swing")
    print(f"io supply: {len(outputs)} output pads, supply pads "
          + ", ".join(f"{len(rows)} of {pin}" for pin, rows in supplies.items()))

    # charge per edge and peak current of each output
    for port, value in electrical.items():
        load = loads[port]
        internal = {edge: value["energy"][edge] / volts for edge in ("rise", "fall")}
        value["charge"] = {
            (power, "rise"): load * volts + internal["rise"],
            (power, "fall"): internal["fall"],
            (ground, "rise"): internal["rise"],
            (ground, "fall"): load * volts + internal["fall"],
        }
        value["peak"] = {
            power: load * library.swing["rise"] * volts / value["slew"]["rise"],
            ground: load * library.swing["fall"] * volts / value["slew"]["fall"],
        }

    # edges per second of each output in each case
    misses = []
    rates = {}
    worst = worst_rates(args.worst, outputs) if args.worst else None
    for entry in args.activity:
        case, _, path = entry.partition("=")
        toggles, seconds = port_toggles(path, args.scope.split("/"))
        missing = sorted(set(outputs) - set(toggles))
        if missing:
            raise Unreadable(f"{path} holds no activity for {', '.join(missing)}")
        rates[case] = {port: toggles[port] / seconds for port in outputs}
        print(f"io supply: {case} from {path}, a window of {seconds * 1e9:.0f} ns")
        if worst:
            for port in outputs:
                # one edge more at each end of the window is allowed
                if toggles[port] > worst[port] * seconds + 2:
                    misses.append(f"{case}: {port} toggles {toggles[port]} times in {seconds * 1e9:.0f} ns, "
                                  f"above the worst case of {worst[port] * 1e-6:.0f} M edges a second")
    if worst:
        rates["worst"] = worst
    if not rates:
        raise Unreadable("no activity and no worst case given")

    print()
    print(f"{'port':<20}{'side':<7}{'cell':<21}{'pF':>5}{'rise ns':>9}{'fall ns':>9}{'rise pC':>9}{'fall pC':>9}"
          f"{'peak mA':>9}" + "".join(f"{case + ' M/s':>14}" for case in rates))
    for port, row in sorted(outputs.items(), key=lambda item: (item[1]["side"], item[0])):
        value = electrical[port]
        print(f"{port:<20}{row['side']:<7}{row['cell']:<21}{loads[port]:>5g}{value['slew']['rise']:>9.3f}"
              f"{value['slew']['fall']:>9.3f}{value['charge'][(power, 'rise')]:>9.2f}"
              f"{value['charge'][(power, 'fall')]:>9.2f}{max(value['peak'].values()):>9.2f}"
              + "".join(f"{rates[case][port] * 1e-6:>14.2f}" for case in rates))

    # the ring of each side and its pieces
    corners = []
    sides = defaultdict(list)
    for name, component in design["components"].items():
        master = component[0]
        macro = technology.macros.get(master)
        if macro is None or not all(pin in macro["pins"] for pin in rails):
            continue
        box = pad_list.placed_box(component, technology.macros, dbu)
        side = pad_list.side_of(box, component[3], die)
        if side is None:
            corners.append(box)
            continue
        along = 0 if side in ("south", "north") else 1
        sides[side].append({
            "name": pad_list.unescape(name), "master": master, "box": box,
            "low": box[along], "high": box[along + 2],
            "ring": {pin: ring_section(technology, master, macro, pin) for pin in rails},
        })

    def position(row):
        return row["pad_x_um"] if row["side"] in ("south", "north") else row["pad_y_um"]

    supply_rows = {(pin, row["instance"]): row for pin, rows in supplies.items() for row in rows}
    pad_current = defaultdict(float)
    ring_worst = {}
    for side in pad_list.SIDES:
        if side not in sides:
            continue
        pieces, opens = Ring(side, sides[side]).pieces(corners)
        misses += [f"ring open, {text}" for text in opens]
        print(f"ring: {side} side, {len(sides[side])} cells in {len(pieces)} "
              f"{'run' if len(pieces) == 1 else 'runs'} from {pieces[0][0]['low']:.3f} to {pieces[-1][-1]['high']:.3f} um")
        for piece in pieces:
            low, high = piece[0]["low"], piece[-1]["high"]

            def within(row):
                return row["side"] == side and low < position(row) < high

            for pin in rails:
                feeders = [(position(row), row["instance"]) for row in supplies[pin] if within(row)]
                fed = [(port, row) for port, row in outputs.items() if within(row)]
                for case, case_rates in rates.items():
                    for kind in ("average", "peak"):
                        if kind == "peak" and case != "worst" and "worst" in rates:
                            continue
                        demand = []
                        for port, row in fed:
                            value = electrical[port]
                            rate = case_rates[port] / 2
                            if kind == "average":
                                amount = rate * (value["charge"][(pin, "rise")] + value["charge"][(pin, "fall")])
                            else:
                                amount = value["peak"][pin] if rate > 0 else 0.0
                            demand.append((position(row), amount * (1e-9 if kind == "average" else 1.0), port))
                        supplied, through, unfed = distribute(piece, pin, feeders, demand)
                        for port in unfed:
                            message = f"{port} on the {side} side reaches no {pin} supply pad along the ring"
                            if message not in misses:
                                misses.append(message)
                        for instance, amount in supplied.items():
                            pad_current[(pin, instance, case, kind)] += amount
                        for cell, amount in zip(piece, through):
                            key = (side, pin, kind)
                            ratio = amount / cell["ring"][pin].capacity
                            if key not in ring_worst or ratio > ring_worst[key][0]:
                                ring_worst[key] = (ratio, amount, cell, case)

    # supply pads
    peak_case = "worst" if "worst" in rates else next(iter(rates))
    over = []
    figures = {}
    print()
    connections = {}
    print(f"{'supply pad':<56}{'side':<7}{'pin':<7}" + "".join(f"{case + ' mA':>12}" for case in rates)
          + f"{'peak mA':>10}{'width um':>10}{'limit mA':>10}{'average':>9}{'peak':>7}")
    for (pin, instance), row in sorted(supply_rows.items(), key=lambda item: (item[1]["side"], item[0])):
        macro = technology.macros[row["cell"]]
        section = pad_connection(technology, row["cell"], macro, pin)
        connections[(row["cell"], pin)] = section
        averages = {case: pad_current[(pin, instance, case, "average")] for case in rates}
        peak = pad_current[(pin, instance, peak_case, "peak")]
        average_ratio = max(averages.values()) / section.capacity
        peak_ratio = peak / section.capacity
        width = max(section.widths.values())
        print(f"{instance:<56}{row['side']:<7}{pin:<7}" + "".join(f"{averages[case]:>12.3f}" for case in rates)
              + f"{peak:>10.2f}{width:>10.1f}{section.capacity:>10.0f}{average_ratio:>9.4f}{peak_ratio:>7.4f}")
        for kind, ratio in (("average", average_ratio), ("peak", peak_ratio)):
            figures[kind] = max(figures.get(kind, 0.0), ratio)
            if ratio > args.limit:
                over.append(f"{ratio:.4f} {kind} current of {instance} ({pin}) through its pad connection")
        for case in rates:
            figures[f"pad_{case}"] = max(figures.get(f"pad_{case}", 0.0), averages[case])
        figures["peak_ma"] = max(figures.get("peak_ma", 0.0), peak)
    for (master, pin), section in sorted(connections.items()):
        print(f"pad connection of {master}: {pin} at the bond pad, {section.describe()} um, "
              f"limited by {section.limiting[0]}")

    # ring segments
    print()
    print(f"{'side':<7}{'pin':<7}{'current':<9}{'case':<10}{'mA':>9}{'limit mA':>10}{'ratio':>8}   cell")
    for (side, pin, kind), (ratio, amount, cell, case) in sorted(ring_worst.items()):
        section = cell["ring"][pin]
        if amount == 0.0:
            case = "-"
        print(f"{side:<7}{pin:<7}{kind:<9}{case:<10}{amount:>9.3f}{section.capacity:>10.0f}{ratio:>8.4f}   "
              f"{cell['name']} ({cell['master']}: {section.describe()} um, limited by {section.limiting[0]})")
        figures[kind] = max(figures.get(kind, 0.0), ratio)
        if ratio > args.limit:
            over.append(f"{ratio:.4f} {kind} current of the {pin} ring on the {side} side in {cell['name']}")

    print()
    for case in rates:
        print(f"FIGURE io_supply_pad_ma_{case} {figures.get(f'pad_{case}', 0.0):.3f}")
    print(f"FIGURE io_supply_peak_ma {figures.get('peak_ma', 0.0):.2f}")
    print(f"FIGURE io_supply_ratio_average {figures.get('average', 0.0):.4f}")
    print(f"FIGURE io_supply_ratio_peak {figures.get('peak', 0.0):.4f}")
    for line in misses:
        print(f"miss {line}")
    for line in sorted(over, reverse=True):
        print(f"over {line}")
    return len(misses) + len(over)


def main():
    parser = argparse.ArgumentParser(description="current of the I/O supply pads and their ring against the DC limits")
    parser.add_argument("--def", dest="def_file", required=True, help="the chip's final DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the I/O and bond pad LEFs")
    parser.add_argument("--liberty", required=True, help="I/O Liberty of the corner to take")
    parser.add_argument("--sdc", required=True, help="constraints with the board loads (set_load, in pF)")
    parser.add_argument("--activity", action="append", default=[], metavar="CASE=SAIF",
                        help="activity of a simulation, by port of the top")
    parser.add_argument("--scope", default="sca_chip_tb/dut", help="instance path of the chip in the activity")
    parser.add_argument("--worst", action="append", default=[], metavar="PORT=PERIOD_NS:EDGES",
                        help="most edges of a port in one period of its clock, the first matching pattern")
    parser.add_argument("--limit", type=float, default=1.0, help="largest ratio of current to the DC limit")
    args = parser.parse_args()

    # status 2 for input that cannot be read, so that it never reads as a miss
    try:
        failures = run(args)
    except READ_ERRORS as error:
        print(f"io supply: cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("io supply: cannot run")
        return 2
    if failures:
        print(f"io supply: FAIL, {failures} misses")
        return 1
    print("io supply: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
