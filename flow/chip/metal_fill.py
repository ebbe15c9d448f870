import pya

# klayout -rd gds=IN -rd layer=N -rd inset=UM -rd out=OUT writes the fill of
# one metal layer alone, as arrays in the top cell of OUT; klayout -rd
# gds=IN -rd merge="FILES" -rd out=OUT adds such files to IN.
#
# The kit's metal fill keeps a wide distance to the wires, and leaves
# Metal1 and Metal2 near their lowest density over the die and Metal2 to
# Metal5 below it in windows over the tiles and the SRAMs. This fill goes
# into the gaps that it leaves: squares of 2 um, bars of 1 by 2 um along the
# layer's routing direction and squares of 1 um, the least width that the
# kit allows fill. Fill keeps 0.45 um from metal and 0.44 um from other fill,
# and on Metal2 0.43 um from both (the kit's rules ask 0.42 for both). The die is taken in windows of
# 300 um, so that each region stays small.
layout = pya.Layout()
layout.read(gds)
top = layout.cell("sca_chip")
dbu = layout.dbu

if "merge" in globals():
    for name in merge.split():
        layout.read(name)
    print("metal fill: %d files merged" % len(merge.split()))
else:
    number = int(layer)
    # Metal2 and Metal4 run upright, Metal1, Metal3 and Metal5 across
    upright = number in (10, 50)
    window = int(300.0 / dbu)
    halo = int(1.0 / dbu)
    # The gaps keep 0.23 um from metal, and each shape's own margin of
    # 0.22 um takes it to 0.45. A sparse layer gets 1 um squares 1 um apart
    # alone, at most a quarter of its gaps, since its wires and the kit's
    # fill already bring it near its highest density over the die (60 %).
    sparse = globals().get("sparse", "0") == "1"
    gap, edge, passes = (0.0 if sparse else 0.23), 0.22, 2
    # Metal2 over the tiles: their wires take about 12 % of a window, and the
    # fill above left one 800 um window of the 160 MHz chip at 24.74 %,
    # under the kit's 25 % (run record Release 1.2). Keeping 0.43 um from
    # metal and fill, with four passes into what is left beside each raster,
    # raised it to 25.03 % in the same probe.
    if number == 10 and not sparse:
        gap, edge, passes = 0.215, 0.215, 4
    spacing = int(gap / dbu)
    box = top.bbox()
    inside = pya.Region(box).sized(int(-float(inset) / dbu))

    bar = (1.0, 2.0) if upright else (2.0, 1.0)
    shapes = [(1.0, 1.0, 0.5)] if sparse else [(2.0, 2.0, edge), bar + (edge,), (1.0, 1.0, edge)]
    metals = [layout.find_layer(number, datatype) for datatype in (0, 2, 22, 23)]
    metals = [index for index in metals if index is not None]
    units = []
    for width, height, margin in shapes:
        unit = layout.create_cell("metal_fill_%d_%d_%d" % (number, int(width * 10), int(height * 10)))
        unit.shapes(layout.layer(number, 22)).insert(pya.DBox(0, 0, width, height))
        footprint = pya.DBox(-margin, -margin, width + margin, height + margin).to_itype(dbu)
        units.append((unit, footprint))

    gap_area = 0.0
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
            gap_area += gaps.area()
            for unit, footprint in units:
                # One raster is fitted to each gap as a whole, so a gap is
                # taken again while the last pass placed anything. What the
                # next pass may fill: the parts of each filled gap left
                # beside the fill, and the gaps where nothing fitted.
                for _ in range(passes):
                    remaining, unfilled = pya.Region(), pya.Region()
                    before = top.child_instances()
                    top.fill_region(gaps, unit.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                    pya.Vector(0, footprint.height()), None, remaining, pya.Vector(0, 0), unfilled)
                    gaps = remaining + unfilled
                    if top.child_instances() == before:
                        break

    # Keep the fill alone: the top cell's own shapes and every other
    # instance go. Each gap's raster is fitted to it, so its origin is moved
    # to the 5 nm grid; the steps are whole multiples of it. The move, at
    # most 2.5 nm, is within the margins above.
    fill_cells = {unit.cell_index() for unit, _ in units}
    grid = int(round(0.005 / dbu))
    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index in fill_cells:
            placed += instance.size()
            place = instance.cell_inst
            shift = place.trans.disp
            place.trans = pya.Trans(place.trans.rot, place.trans.is_mirror(),
                                    pya.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid))
            instance.cell_inst = place
        else:
            instance.delete()
    for index in layout.layer_indexes():
        top.shapes(index).clear()
    layout.delete_cells([one.cell_index() for one in layout.each_cell()
                         if one.cell_index() != top.cell_index() and one.cell_index() not in fill_cells])
    for unit, _ in units:
        if unit.parent_cells() == 0:
            unit.delete()
    print("metal fill: layer %d, %.0f um2 of gaps, %d shapes of fill" % (number, gap_area * dbu * dbu, placed))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
