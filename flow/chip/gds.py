import os
import sys
import tempfile

import pya

# design, lefs, layers, cells, block, out, inset and clearance are set by klayout -rd
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = layers
lefdef.read_lef_with_def = False
lefdef.produce_via_geometry = True
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# the kit's layouts and the tile's take the place of the LEF abstracts
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.append(cell.name)
        cell.clear()
for path in cells.split():
    layout.read(path)

# The tile's GDS holds its own copies of the kit's cells and of the vias.
# Those that the chip already has are emptied in a copy of it, so that
# reading it adds nothing to them.
tile = pya.Layout()
tile.read(block)
for cell in tile.each_cell():
    known = layout.cell(cell.name)
    if cell.cell_index() != tile.top_cell().cell_index() and known is not None and not known.is_empty():
        cell.clear()
with tempfile.TemporaryDirectory() as folder:
    copy = os.path.join(folder, "block.gds")
    tile.write(copy)
    layout.read(copy)

missing = [name for name in abstracts if layout.cell(name).is_empty()]
if missing:
    print("gds: cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# Activ and GatPoly fill, in the top cell, on the die inside the seal ring
# and away from every cell; the kit's own fill of these layers takes too
# long on a die of this size. Each unit is a square of Activ crossed by
# bars of GatPoly that pass its edges by 0.2 um, as a dummy device would.
# Larger units go first, and smaller ones fill what they leave.
dbu = layout.dbu
inside = pya.Region(top.bbox()).sized(int(-float(inset) / dbu))
outlines = pya.Region()
for inst in top.each_inst():
    outlines.insert(inst.bbox())
free = inside - outlines.merged().sized(int(float(clearance) / dbu))
free_area = free.area() * dbu * dbu
activ_layer = layout.layer(1, 22)
poly_layer = layout.layer(5, 22)


def fill_unit(name, width, height, bars, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    cell.shapes(activ_layer).insert(pya.DBox(0, 0, width, height))
    for bottom, top_edge in bars:
        cell.shapes(poly_layer).insert(pya.DBox(-0.2, bottom, width + 0.2, top_edge))
    margin_x = (pitch_x - width) / 2.0
    margin_y = (pitch_y - height) / 2.0
    footprint = pya.DBox(-margin_x, -margin_y, width + margin_x, height + margin_y)
    return cell, footprint.to_itype(dbu)


units = [
    fill_unit("fill_unit_large", 4.8, 5.6, [(0.3, 1.4), (2.2, 3.3), (4.1, 5.2)], 6.0, 6.6),
    fill_unit("fill_unit_medium", 2.4, 2.4, [(0.6, 1.8)], 3.6, 3.6),
    fill_unit("fill_unit_small", 1.2, 1.2, [], 2.2, 2.2),
]
region = free
for cell, footprint in units:
    remaining = pya.Region()
    # a fixed origin keeps the fill on the 5 nm grid; a fitted one is off it
    top.fill_region(region, cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                    pya.Vector(0, footprint.height()), pya.Point(0, 0), remaining, pya.Vector(0, 0), None)
    region = remaining
activ = pya.Region(top.begin_shapes_rec(activ_layer)).area() * dbu * dbu
poly = pya.Region(top.begin_shapes_rec(poly_layer)).area() * dbu * dbu
print("gds: fill of %.0f um2 Activ and %.0f um2 GatPoly on %.0f um2 free" % (activ, poly, free_area))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print("gds: %s with %d cell layouts" % (out, len(abstracts)))
