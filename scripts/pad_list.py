#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import textwrap
import traceback
from pathlib import Path

SIDES = ("south", "west", "east", "north")
COLUMNS = ["side", "signal", "cell", "instance", "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"]

# where the cell's own bottom edge, the side that faces its bond pad, points
# after each DEF orientation
OUTWARD = {
    "N": "south", "FN": "south",
    "S": "north", "FS": "north",
    "W": "east", "FE": "east",
    "E": "west", "FW": "west",
}
TURNED = {"W", "E", "FW", "FE"}


class Unreadable(Exception):
    pass


def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Unreadable("FLOW_HOME is not set and no --lef was given")
    folder = Path(home) / "platforms" / "ihp-sg13g2" / "lef"
    return [folder / "sg13g2_io.lef", folder / "bondpad_70x70.lef"]


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Unreadable(f"{path}: macro {name} has no CLASS or SIZE")
            pins = re.findall(r"^\s*PIN\s+(\S+)", body, re.M)
            macros[name] = {
                "class": kind.group(1).split(),
                "size": (float(size.group(1)), float(size.group(2))),
                "pins": pins,
            }
    if not macros:
        raise Unreadable("the LEF files hold no macro")
    return macros


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "ports": {}, "nets": {}, "wildcards": {}}
    section = None
    net = None
    connecting = False
    component_lines = []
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
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = values[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS":
                component_lines.append(line)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    design["ports"][match.group(2)] = match.group(1)
            else:
                # only the connections before the first '+' of a net matter
                if words[0] == "-":
                    net = words[1]
                    design["nets"].setdefault(net, [])
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is not None and connecting:
                    head = re.split(r"(^|\s)[+;]", line)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance == "*":
                            design["wildcards"].setdefault(pin, set()).add(net)
                        elif instance != "PIN":
                            design["nets"][net].append((instance, pin))
                    if head != line:
                        connecting = False

    for text in statements(component_lines):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, float(x), float(y), orient)
    if "die" not in design or "dbu" not in design:
        raise Unreadable(f"{path}: no DIEAREA or UNITS")
    if not design["components"]:
        raise Unreadable(f"{path}: no placed component")
    return design


def placed_box(component, macros, dbu):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in TURNED:
        width, height = height, width
    x, y = x / dbu, y / dbu
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def side_of(box, orient, die):
    # the side is the die edge that the cell's bottom faces, and that edge
    # must also be the nearest one, closer than the cell is deep
    outward = OUTWARD.get(orient)
    depth = max(box[2] - box[0], box[3] - box[1])
    gaps = {"south": box[1] - die[1], "west": box[0] - die[0],
            "east": die[2] - box[2], "north": die[3] - box[3]}
    if outward is None or min(gaps.values()) < 0:
        return None
    nearest = sorted(gaps, key=gaps.get)
    if nearest[0] != outward or gaps[nearest[1]] == gaps[outward] or gaps[outward] > depth:
        return None
    return outward


def pad_list(def_path, lef_paths):
    macros = read_lefs(lef_paths)
    design = read_def(def_path)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]

    pads, bonds = [], []
    for name, component in design["components"].items():
        master = component[0]
        if master not in macros:
            continue
        kind = macros[master]["class"]
        if kind[0] == "PAD" and "SPACER" not in kind:
            pads.append(name)
        elif kind[0] == "COVER":
            bonds.append(name)
    if not pads:
        raise Unreadable(f"{def_path}: no pad cell of the given LEFs is placed")

    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net

    def net_of(instance, pin):
        if (instance, pin) in pins_of:
            return pins_of[(instance, pin)]
        wildcard = design["wildcards"].get(pin, set())
        return next(iter(wildcard)) if len(wildcard) == 1 else None

    bond_boxes = {name: placed_box(design["components"][name], macros, dbu) for name in bonds}
    taken = {}
    rows, errors = [], []
    for name in sorted(pads):
        component = design["components"][name]
        master, orient = component[0], component[3]
        label = unescape(name)
        box = placed_box(component, macros, dbu)
        side = side_of(box, orient, die)
        if side is None:
            errors.append(f"{label} ({master}, {orient} at {box[0]:.2f}, {box[1]:.2f}) stands on no side of the die")
            continue

        # a supply pad carries the supply that its cell is named after, a
        # signal pad the port on its pad pin
        if "POWER" in macros[master]["class"]:
            kind = master.split("IOPad", 1)[-1].lower()
            if kind not in macros[master]["pins"]:
                errors.append(f"{label}: supply cell {master} has no pin {kind}")
                continue
            net = net_of(name, kind)
        else:
            net = net_of(name, "pad")
        if net is None:
            errors.append(f"{label}: its pad is on no net")
            continue
        signal = design["ports"].get(net)
        if signal is None:
            errors.append(f"{label}: net {unescape(net)} reaches no port")
            continue

        # the bond pad stands outboard of the pad, on its net and centred on it
        along = 0 if side in ("south", "north") else 1
        across = 1 - along
        x, y = centre(box)
        found = []
        for bond in bonds:
            if (bond, "pad") not in pins_of or pins_of[(bond, "pad")] != net:
                continue
            bond_box = bond_boxes[bond]
            bond_centre = centre(bond_box)
            if abs(bond_centre[along] - (x, y)[along]) > (box[along + 2] - box[along]) / 2:
                continue
            if side in ("south", "west") and bond_box[across + 2] > box[across] + 1e-6:
                continue
            if side in ("north", "east") and bond_box[across] < box[across + 2] - 1e-6:
                continue
            found.append(bond)
        if len(found) != 1:
            what = "no bond pad" if not found else f"{len(found)} bond pads"
            errors.append(f"{label} ({signal}, {side}): {what} outboard of it on net {unescape(net)}")
            continue
        bond = found[0]
        if bond in taken:
            errors.append(f"{label}: bond pad {unescape(bond)} is also matched to {taken[bond]}")
            continue
        taken[bond] = label
        bond_x, bond_y = centre(bond_boxes[bond])
        rows.append({
            "side": side, "signal": unescape(signal), "cell": master, "instance": label,
            "pad_x_um": x, "pad_y_um": y, "bond_x_um": bond_x, "bond_y_um": bond_y,
        })

    rows.sort(key=lambda row: (SIDES.index(row["side"]),
                               row["pad_x_um"] if row["side"] in ("south", "north") else row["pad_y_um"]))
    return rows, errors


def write_csv(rows, path):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})


def write_rst(rows, path, commit):
    table = [("Side", "Signal", "Cell", "Pad centre (um)", "Bond pad centre (um)")]
    for row in rows:
        signal = row["signal"]
        table.append((row["side"], f"``{signal}``" if signal not in ("VDD", "VSS", "IOVDD", "IOVSS") else signal,
                      row["cell"], f"{row['pad_x_um']:.1f}, {row['pad_y_um']:.1f}",
                      f"{row['bond_x_um']:.1f}, {row['bond_y_um']:.1f}"))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()

    note = f"The table is generated by ``scripts/pad_list.py`` from the final DEF of the chip at commit {commit}."
    text = textwrap.wrap(note, 78) + ["", rule, format_line(table[0]), rule]
    text += [format_line(line) for line in table[1:]]
    text += [rule, ""]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="pad list of the chip from its final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="CSV file")
    parser.add_argument("--lef", action="append", help="pad and bond pad LEFs, by default the platform's")
    parser.add_argument("--rst", help="also write the list as an RST table to this file")
    parser.add_argument("--commit", help="commit of the DEF, named in the RST table's note")
    args = parser.parse_args()
    if args.rst and not args.commit:
        parser.error("--rst needs --commit")

    try:
        rows, errors = pad_list(args.def_file, args.lef or platform_lefs())
    except (Unreadable, OSError) as error:
        print(f"pad list: cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("pad list: cannot run")
        return 2

    for error in errors:
        print(f"pad list: {error}")
    if errors:
        # no list at all, so that a stale one is never handed on
        Path(args.out).unlink(missing_ok=True)
        print(f"pad list: FAIL, {len(errors)} of {len(rows) + len(errors)} pads not placed")
        return 1

    write_csv(rows, args.out)
    if args.rst:
        write_rst(rows, args.rst, args.commit)
    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    print(f"pad list: {len(rows)} pads ({counts}) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
