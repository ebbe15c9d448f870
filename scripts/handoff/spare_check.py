#!/usr/bin/env python3
import argparse
import csv
import re
import sys

KINDS = ("inv", "nand2", "nand3", "nor2", "nor3", "a21oi", "mux2", "buf2", "buf4", "flop")
CELL = re.compile(r"^spare_(.+)_(%s)_\d+$" % "|".join(KINDS))
TIE = re.compile(r"^spare_(.+)_tie\d+$")
TIE_FANOUT = 8


def read_lef(paths):
    """signal pins of each macro by direction"""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in (pin, macro):
                macro, pin = (None, None) if words[1] == macro else (macro, None)
    return pins


def read_def(path):
    """placed components, and the signal nets with their pins"""
    text = open(path, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("spare check: %s has no UNITS" % path)
    dbu = float(units.group(1))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match and match.group(1).startswith("spare_"):
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    nets = {}
    pins = {}
    for statement in section("NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        head = re.split(r"\s\+\s", match.group(2))[0]
        connections = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if instance.startswith("spare_")]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for connection in connections:
            pins[connection] = match.group(1)
    return components, nets, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--list", required=True, help="the spare list of the hand-off")
    parser.add_argument("--lef", action="append", required=True, help="the cell LEF")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    pins = read_lef(args.lef)
    components, nets, connected = read_def(args.def_file)
    failures = []

    # spares of the layout that are still free: each input on a tie net of
    # its group, driven by that group's tie, and the output open
    expected = {}
    used = 0
    groups = set()
    for name, (master, x, y, orient) in components.items():
        cell, tie = CELL.match(name), TIE.match(name)
        if not cell and not tie:
            continue
        group = (cell or tie).group(1)
        groups.add(group)
        if master not in pins:
            failures.append("%s: master %s is in no LEF" % (name, master))
            continue
        if tie:
            net = connected.get((name, "L_LO"))
            loads = [pin for pin in nets.get(net, []) if pin != (name, "L_LO")]
            if net != name + "_net" or not loads or len(loads) > TIE_FANOUT:
                failures.append("%s: drives %s with %d loads" % (name, net, len(loads)))
            elif any(not instance.startswith("spare_%s_" % group) for instance, _ in loads):
                failures.append("%s: its net reaches beyond group %s" % (name, group))
        else:
            free = True
            for pin, direction in pins[master].items():
                net = connected.get((name, pin))
                if direction == "OUTPUT":
                    free = free and net is None
                else:
                    free = free and net is not None and re.fullmatch(r"spare_%s_tie\d+_net" % re.escape(group), net)
            if not free:
                used += 1
                continue
        expected[name] = (master, group, x, y, orient)

    # the list against the layout
    listed = {}
    rows = 0
    with open(args.list, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["instance"] in listed:
                failures.append("%s: listed twice" % row["instance"])
            rows += not TIE.match(row["instance"])
            listed[row["instance"]] = (row["master"], row["group"], float(row["x_um"]), float(row["y_um"]),
                                       row["orientation"])
    free = sum(1 for name in expected if not TIE.match(name))
    if rows != free:
        failures.append("the list has %d free cells, the layout %d" % (rows, free))
    for name in sorted(set(expected) | set(listed)):
        if name not in listed:
            failures.append("%s: free in the layout, not in the list" % name)
        elif name not in expected:
            failures.append("%s: in the list, not a free spare of the layout" % name)
        else:
            master, group, x, y, orient = listed[name]
            real = expected[name]
            if (master, group, orient) != (real[0], real[1], real[4]):
                failures.append("%s: listed as %s %s %s, the layout has %s %s %s" % (
                    name, master, group, orient, real[0], real[1], real[4]))
            if abs(x - real[2]) > 0.0005 or abs(y - real[3]) > 0.0005:
                failures.append("%s: listed at %.3f, %.3f, placed at %.3f, %.3f" % (name, x, y, real[2], real[3]))

    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print("... and %d more" % (len(failures) - 40))
    ties = sum(1 for name in expected if TIE.match(name))
    if failures or not expected:
        print("spares %s: FAIL, %d findings" % (args.name, len(failures)))
        sys.exit(1)
    print("spares %s: %d free cells, %d in use and %d ties in %d groups, as listed" % (
        args.name, len(expected) - ties, used, ties, len(groups)))


if __name__ == "__main__":
    main()
