import pya

# gds, out and shift (um) are set by klayout -rd
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
activ = layout.find_layer(1, 0)
centre = top.bbox().center()

# the logic cell nearest the middle of the die, moved along its row
nearest = None
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("sg13g2_fill", "sg13g2_decap")) or cell.bbox_per_layer(activ).empty():
        continue
    distance = instance.bbox().center().distance(centre)
    if nearest is None or distance < nearest_distance:
        nearest = instance
        nearest_distance = distance

before = nearest.dbbox()
nearest.transform(pya.DTrans(float(shift), 0.0))
print("bad copy: %s at %.3f %.3f um moved by %s um" % (nearest.cell.name, before.left, before.bottom, shift))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
