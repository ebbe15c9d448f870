#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def read_layer_map(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and "NET" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)),
                     text, re.S | re.M)
    if not body:
        sys.exit("layout check: no macro %s in %s" % (macro, path))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body.group(1), re.M)
    if not size:
        sys.exit("layout check: %s has no SIZE" % macro)
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))

    pins = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                numbers = [float(word) for word in words[1:5]]
                pins.append((name, layer, tuple(numbers)))
    return outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", required=True, help="the platform's layer map")
    parser.add_argument("--boundary", default="189/4", help="GDS layer of the outline")
    parser.add_argument("--opening", action="append", default=[], metavar="LEF_LAYER=GDS_LAYER",
                        help="pins on the layer must also lie inside these openings, such as the passivation over a bond pad")
    args = parser.parse_args()

    layers = read_layer_map(args.layers)
    outline, pins = read_lef(args.lef, args.macro)
    if not pins:
        sys.exit("layout check: %s has no pin rectangles in %s" % (args.macro, args.lef))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.macro)
    if top is None:
        sys.exit("layout check: no cell %s in %s" % (args.macro, args.gds))
    dbu = layout.dbu

    def index(spec):
        number, datatype = (int(word) for word in spec.split("/"))
        return layout.find_layer(number, datatype)

    failures = []

    # outline
    lef_box = db.DBox(*outline)
    boundary = index(args.boundary)
    shown = {"bounding box": top.dbbox()}
    if boundary is not None:
        shown["boundary %s" % args.boundary] = top.dbbox_per_layer(boundary)
    for what, box in shown.items():
        if box != lef_box:
            failures.append("outline: LEF %s, GDS %s %s" % (lef_box, what, box))
    print("outline: LEF %s, GDS %s" % (lef_box, ", ".join("%s %s" % item for item in shown.items())))

    # pins
    openings = dict(entry.split("=") for entry in args.opening)
    checked = 0
    for name, layer, rect in pins:
        if layer not in layers:
            failures.append("pin %s: layer %s has no GDS layer in the map" % (name, layer))
            continue
        box = db.DBox(*rect).to_itype(dbu)
        needs = [("%s %d/%d" % (layer, *layers[layer]), layout.find_layer(*layers[layer]))]
        if layer in openings:
            needs.append(("opening %s" % openings[layer], index(openings[layer])))
        for what, found in needs:
            drawn = db.Region() if found is None else db.Region(top.begin_shapes_rec_touching(found, box))
            missing = db.Region(box) - drawn
            if not missing.is_empty():
                failures.append("pin %s: %s uncovered by %s (%.3f of %.3f um2)" % (
                    name, db.DBox(*rect), what, missing.area() * dbu * dbu, box.area() * dbu * dbu))
        checked += 1
    print("pins: %d rectangles of %d pins checked" % (checked, len({pin[0] for pin in pins})))

    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print("... and %d more" % (len(failures) - 40))
    if failures:
        print("layout check: FAIL, %d findings" % len(failures))
        sys.exit(1)
    print("layout check: passed")


if __name__ == "__main__":
    main()
