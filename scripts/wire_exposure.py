#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

BUCKET_UM = 10.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Unreadable("FLOW_HOME is not set and no --lef was given")
    folder = Path(home) / "platforms" / "ihp-sg13g2" / "lef"
    root = Path(__file__).resolve().parent.parent
    return [folder / "sg13g2_tech.lef", folder / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
            root / "build" / "sca_tile" / "views" / "sca_tile.lef"]


def read_lefs(paths):
    layers, macros = {}, {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            if not width or not pitch:
                raise Unreadable(f"{path}: routing layer {name} has no WIDTH or PITCH")
            layers[name] = {"width": float(width.group(1)), "pitch": float(pitch.group(1))}
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if kind and size and kind.group(1) == "BLOCK":
                macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                                "pins": re.findall(r"^\s*PIN\s+(\S+)", body, re.M)}
    if not layers:
        raise Unreadable("no routing layer in the LEF files; the technology LEF must be among them")
    return layers, macros


class Layout:
    def __init__(self, layers):
        self.layers = layers
        self.components = {}
        self.connections = {}
        self.rules = defaultdict(dict)
        self.net_rule = {}
        self.use = {}
        self.wires = defaultdict(list)
        self.special = set()
        self.dbu = None

    def read(self, path):
        section = None
        net = None
        connecting = False
        rule = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    net = None
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                        section = words[0]
                    continue

                if section == "COMPONENTS":
                    if words[0] == "-":
                        self.components[words[1]] = {"master": words[2]}
                    placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    if placed and self.components:
                        last = next(reversed(self.components))
                        self.components[last]["at"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
                elif section == "NONDEFAULTRULES":
                    if words[0] == "-":
                        rule = words[1]
                    elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                        self.rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                else:
                    if words[0] == "-":
                        net = words[1]
                        self.connections[net] = []
                        if section == "SPECIALNETS":
                            self.special.add(net)
                        connecting = True
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                        words = line.split()
                    if net is None:
                        continue
                    if connecting:
                        head = re.split(r"(^|\s)[+;]", line)[0]
                        self.connections[net] += CONNECTION.findall(head)
                        if head != line:
                            connecting = False
                    if "NONDEFAULTRULE" in words:
                        self.net_rule[net] = words[words.index("NONDEFAULTRULE") + 1]
                    if "USE" in words:
                        self.use[net] = words[words.index("USE") + 1]
                    for start in ("ROUTED", "FIXED", "COVER", "NEW"):
                        if start in words:
                            self.wiring(net, words[words.index(start) + 1:], section == "SPECIALNETS")
                            break
        if self.dbu is None:
            raise Unreadable(f"{path}: no UNITS")

    def wiring(self, net, words, special):
        if not words or words[0] not in self.layers or "RECT" in words:
            return
        layer = words[0]
        text = " ".join(words[1:])
        if special:
            if len(words) < 2 or not words[1].isdigit():
                return
            width = int(words[1])
        else:
            width = int(round(self.layers[layer]["width"] * self.dbu))
            rule = self.net_rule.get(net)
            if rule and "TAPER" not in words and layer in self.rules.get(rule, {}):
                width = self.rules[rule][layer]
        points = []
        for x, y, extension in POINT.findall(text):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, int(extension) if extension and extension != "*" else width // 2))
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if width == 0 or (x1 != x2 and y1 != y2):
                continue
            half = width // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2) - (e1 if y1 <= y2 else e2), x1 + half, max(y1, y2) + (e2 if y1 <= y2 else e1))
                length = abs(y2 - y1)
            else:
                box = (min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half)
                length = abs(x2 - x1)
            self.wires[layer].append((box, net, length, x1 == x2))


def bucket_index(wires, bucket):
    index = defaultdict(list)
    for number, (box, _, _, _) in enumerate(wires):
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                index[(bx, by)].append(number)
    return index


def corridors(layout, macros):
    # the strips between a tile's edge and its SRAM column, from the column's
    # far end to the tile
    placed = {}
    for name, component in layout.components.items():
        master = component["master"]
        if master in macros and "at" in component:
            width, height = macros[master]["size"]
            x, y, orient = component["at"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            placed[name] = (master, (x, y, x + int(width * layout.dbu), y + int(height * layout.dbu)))
    tiles = {name: box for name, (master, box) in placed.items()
             if any(pin.startswith("list_") for pin in macros[master]["pins"])}
    others = [box for name, (master, box) in placed.items() if name not in tiles]
    boxes = []
    for tile in tiles.values():
        below = [box for box in others if box[0] >= tile[0] and box[2] <= tile[2] and box[3] <= tile[1]]
        above = [box for box in others if box[0] >= tile[0] and box[2] <= tile[2] and box[1] >= tile[3]]
        gap_below = min((tile[1] - box[3] for box in below), default=None)
        gap_above = min((box[1] - tile[3] for box in above), default=None)
        if gap_below is None and gap_above is None:
            continue
        if gap_above is None or (gap_below is not None and gap_below <= gap_above):
            column, low, high = below, min(box[1] for box in below), tile[1]
        else:
            column, low, high = above, tile[3], max(box[3] for box in above)
        inner_west, inner_east = min(box[0] for box in column), max(box[2] for box in column)
        boxes.append((tile[0], low, inner_west, high))
        boxes.append((inner_east, low, tile[2], high))
    return boxes


def clipped_length(box, vertical, regions):
    total = 0
    for region in regions:
        if vertical:
            if region[0] <= (box[0] + box[2]) // 2 <= region[2]:
                total += max(0, min(box[3], region[3]) - max(box[1], region[1]))
        elif region[1] <= (box[1] + box[3]) // 2 <= region[3]:
            total += max(0, min(box[2], region[2]) - max(box[0], region[0]))
    return total


def exposure(args):
    layers, macros = read_lefs(args.lef or default_lefs())
    layout = Layout(layers)
    layout.read(args.def_file)
    dbu = layout.dbu

    masters = {name: component["master"] for name, component in layout.components.items()}
    supplies = {net for net, use in layout.use.items() if use in ("POWER", "GROUND")}
    if args.all:
        routed = {net for wires in layout.wires.values() for _, net, _, _ in wires}
        victims = sorted(routed - supplies - layout.special)
    else:
        victims = sorted(net for net, pairs in layout.connections.items()
                         if any(masters.get(instance) in macros and fnmatch.fnmatch(pin, args.pins)
                                for instance, pin in pairs))
    if not victims:
        raise Unreadable(f"no net of {args.def_file} reaches a block pin named {args.pins}")
    if not supplies:
        raise Unreadable(f"{args.def_file} has no supply net")
    regions = corridors(layout, macros)
    if not regions:
        raise Unreadable("no SRAM column stands beside a tile, so the corridors are unknown")

    bucket = int(BUCKET_UM * dbu)
    minimum_run = int(args.minimum_run * dbu)
    victim_set = set(victims)
    figures = {net: {"length": 0, "layers": defaultdict(int), "corridor": 0, "run": 0, "shield": 0,
                     "nearest": None, "neighbours": defaultdict(int)} for net in victims}
    for layer, wires in layout.wires.items():
        window = int(layers[layer]["pitch"] * dbu)
        index = bucket_index(wires, bucket)
        for box, net, length, vertical in wires:
            if net not in victim_set:
                continue
            figure = figures[net]
            figure["length"] += length
            figure["layers"][layer] += length
            figure["corridor"] += clipped_length(box, vertical, regions)
            seen = set()
            for bx in range((box[0] - window) // bucket, (box[2] + window) // bucket + 1):
                for by in range((box[1] - window) // bucket, (box[3] + window) // bucket + 1):
                    for number in index.get((bx, by), ()):
                        if number in seen:
                            continue
                        seen.add(number)
                        other, other_net = wires[number][0], wires[number][1]
                        if other_net == net:
                            continue
                        # run along the victim, gap across it
                        if vertical:
                            run = min(box[3], other[3]) - max(box[1], other[1])
                            gap = max(other[0] - box[2], box[0] - other[2])
                        else:
                            run = min(box[2], other[2]) - max(box[0], other[0])
                            gap = max(other[1] - box[3], box[1] - other[3])
                        # only wires along the victim count, not the ends of
                        # crossing ones
                        along = (other[3] - other[1]) >= (other[2] - other[0])
                        if run < minimum_run or gap < 0 or gap > window or along != vertical:
                            continue
                        figure["run"] += run
                        figure["neighbours"][other_net] += run
                        if other_net in supplies:
                            figure["shield"] += run
                        if figure["nearest"] is None or gap < figure["nearest"]:
                            figure["nearest"] = gap

    rows = []
    for net in victims:
        figure = figures[net]
        if figure["length"] == 0:
            raise Unreadable(f"net {net} has no routed wire")
        neighbour, neighbour_run = max(figure["neighbours"].items(), key=lambda item: item[1], default=("", 0))
        rows.append({
            "net": net.replace("\\", ""),
            "length_um": figure["length"] / dbu,
            "corridor_um": figure["corridor"] / dbu,
            "layers": " ".join(f"{layer}:{value / dbu:.0f}" for layer, value in
                               sorted(figure["layers"].items(), key=lambda item: -item[1]) if value >= dbu),
            "parallel_run_um": figure["run"] / dbu,
            "nearest_um": figure["nearest"] / dbu if figure["nearest"] is not None else None,
            "neighbour": neighbour.replace("\\", ""),
            "neighbour_run_um": neighbour_run / dbu,
            "supply_run_um": figure["shield"] / dbu,
        })
    rows.sort(key=lambda row: -row["parallel_run_um"])
    return rows


def write_csv(rows, path):
    columns = list(rows[0])
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else ("" if value is None else value)
                             for key, value in row.items()})


def write_rst(rows, path):
    header = ("Net", "Length (um)", "In corridors (um)", "Layers", "Parallel run (um)", "Nearest spacing (um)",
              "Longest neighbour (um)", "Beside a supply (um)")
    lines = [header]
    for row in rows:
        layers = ", ".join(item.split(":")[0] for item in row["layers"].split())
        nearest = "none" if row["nearest_um"] is None else f"{row['nearest_um']:.2f}"
        lines.append((f"``{row['net']}``", f"{row['length_um']:,.0f}", f"{row['corridor_um']:,.0f}", layers,
                      f"{row['parallel_run_um']:,.0f}", nearest,
                      f"``{row['neighbour']}``, {row['neighbour_run_um']:,.0f}", f"{row['supply_run_um']:,.0f}"))
    text = [".. list-table::", "   :header-rows: 1", ""]
    for line in lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {cell}" for cell in line[1:]]
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="nets at the chip top most exposed to coupling on their own layer")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the chip")
    parser.add_argument("--lef", action="append", help="technology LEF and the macros' LEFs")
    parser.add_argument("--pins", default="list_*", help="block pins whose nets are examined")
    parser.add_argument("--all", action="store_true", help="examine every routed signal net instead")
    parser.add_argument("--out", required=True, help="CSV of every examined net, most exposed first")
    parser.add_argument("--minimum-run", type=float, default=1.0, help="shortest run beside a wire counted, in um")
    parser.add_argument("--count", type=int, default=20, help="nets printed")
    parser.add_argument("--rst", help="RST table of the first --rst-count nets")
    parser.add_argument("--rst-count", type=int, default=10)
    args = parser.parse_args()

    try:
        rows = exposure(args)
    except (Unreadable, OSError) as error:
        print(f"wire exposure: cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("wire exposure: cannot run")
        return 2

    write_csv(rows, args.out)
    if args.rst:
        write_rst(rows[:args.rst_count], args.rst)
    print(f"{'net':44} {'length':>7} {'corridor':>8} {'run':>7} {'nearest':>7} {'supply':>6}  layers; longest neighbour")
    for row in rows[:args.count]:
        nearest = "-" if row["nearest_um"] is None else f"{row['nearest_um']:.2f}"
        print(f"{row['net']:44} {row['length_um']:7.0f} {row['corridor_um']:8.0f} {row['parallel_run_um']:7.0f} "
              f"{nearest:>7} {row['supply_run_um']:6.0f}  {row['layers']}; {row['neighbour']} {row['neighbour_run_um']:.0f}")
    unshielded = sum(row["supply_run_um"] == 0 for row in rows)
    print(f"wire exposure: {len(rows)} nets, {unshielded} with no supply wire beside them, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
