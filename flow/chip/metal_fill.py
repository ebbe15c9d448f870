import pya

# gds, out, layers and inset are set by klayout -rd. The kit's metal fill keeps
# a wide distance to the wires and leaves Metal1 and Metal2 near their
# lowest density over the die, and Metal2 to Metal5 below it in windows over
# the tiles and the SRAMs, so squares of fill go into the gaps it leaves.
# The die is taken in windows of 300 um, so that each region stays small;
# the fill raster has a fixed origin, so that squares line up across the
# windows and stay on the 5 nm grid.
layout = pya.Layout()
layout.read(gds)
top = layout.cell(layout.top_cell().name if len(layout.top_cells()) == 1 else "sca_chip")
dbu = layout.dbu
window = int(300.0 / dbu)
halo = int(1.0 / dbu)
spacing = int(0.5 / dbu)

box = top.bbox()
inside = pya.Region(box).sized(int(-float(inset) / dbu))
trans = layout.find_layer(26, 0)

for number in [int(value) for value in layers.split()]:
    metals = [layout.find_layer(number, datatype) for datatype in (0, 2, 22, 23)]
    metals = [index for index in metals if index is not None]
    units = []
    for size in (2.0, 1.0):
        unit = layout.create_cell("metal_fill_%d_%d" % (number, int(size * 10)))
        unit.shapes(layout.layer(number, 22)).insert(pya.DBox(0, 0, size, size))
        units.append((unit, pya.DBox(-0.25, -0.25, size + 0.25, size + 0.25).to_itype(dbu)))
    gap_area = 0.0
    placed = 0
    for x in range(box.left, box.right, window):
        for y in range(box.bottom, box.top, window):
            tile = pya.Box(x, y, min(x + window, box.right), min(y + window, box.top))
            gaps = inside & pya.Region(tile)
            if gaps.is_empty():
                continue
            search = tile.enlarged(halo, halo)
            metal = pya.Region()
            for index in metals:
                metal.insert(pya.Region(top.begin_shapes_rec_touching(index, search)))
            gaps -= metal.merged().sized(spacing)
            if trans is not None:
                gaps -= pya.Region(top.begin_shapes_rec_touching(trans, search)).sized(halo)
            gap_area += gaps.area()
            for unit, footprint in units:
                remaining = pya.Region()
                before = top.child_instances()
                top.fill_region(gaps, unit.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                pya.Vector(0, footprint.height()), pya.Point(0, 0), remaining, pya.Vector(0, 0), None)
                placed += top.child_instances() - before
                gaps = remaining
    # a fill cell that found no place is dropped, so that the GDS keeps one top cell
    for unit, _ in units:
        if unit.parent_cells() == 0:
            unit.delete()
    print("metal fill: layer %d, %.0f um2 of gaps, %d arrays of squares" % (number, gap_area * dbu * dbu, placed))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
