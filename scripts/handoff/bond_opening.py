#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


# prints the opening of a bond pad's layout in microns, in the cell's own
# coordinates: x1 y1 x2 y2
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype of the opening")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    number, datatype = (int(word) for word in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if cell is None or index is None:
        sys.exit("bond opening: no cell %s or no layer %s in %s" % (args.cell, args.layer, args.gds))
    region = db.Region(cell.begin_shapes_rec(index)).merged()
    if region.count() != 1 or not region.is_box():
        sys.exit("bond opening: %s holds %d shapes on %s, not one rectangle" % (args.cell, region.count(), args.layer))
    box = region.bbox().to_dtype(layout.dbu)
    print("%.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))


if __name__ == "__main__":
    main()
