import sys
import pya

# design, lefs, layers, cells and out are set by klayout -rd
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

# the kit's layouts take the place of the LEF abstracts
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.append(cell.name)
        cell.clear()
for path in cells.split():
    layout.read(path)

missing = [name for name in abstracts if layout.cell(name).is_empty()]
if missing:
    print("gds: cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print("gds: %s with %d cell layouts" % (out, len(abstracts)))
