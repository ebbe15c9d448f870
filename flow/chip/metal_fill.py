import pya

# gds, out, layers and inset are set by klayout -rd. The kit's metal fill keeps
# a wide distance to the wires and leaves Metal1 and Metal2 near their
# lowest density, so squares of their fill go into the gaps it leaves.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

inside = pya.Region(top.bbox()).sized(int(-float(inset) / dbu))
trans = layout.find_layer(26, 0)
keep_out = pya.Region()
if trans is not None:
    keep_out = pya.Region(top.begin_shapes_rec(trans)).sized(int(1.0 / dbu))

for number in [int(value) for value in layers.split()]:
    metal = pya.Region()
    for datatype in (0, 2, 22, 23):
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(pya.Region(top.begin_shapes_rec(index)))
    gaps = inside - metal.merged().sized(int(0.6 / dbu)) - keep_out
    print("metal fill: layer %d, %.0f um2 of gaps" % (number, gaps.area() * dbu * dbu))
    for size in (2.0, 1.2):
        unit = layout.create_cell("metal_fill_%d_%d" % (number, int(size * 10)))
        unit.shapes(layout.layer(number, 22)).insert(pya.DBox(0, 0, size, size))
        footprint = pya.DBox(-0.3, -0.3, size + 0.3, size + 0.3).to_itype(dbu)
        remaining = pya.Region()
        top.fill_region(gaps, unit.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                        pya.Vector(0, footprint.height()), None, remaining, pya.Vector(0, 0), None)
        gaps = remaining

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
