import csv
import re

import pya

# design, lefs, spares, out and width are set by klayout -rd

# macro sizes from the LEF views
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

text = open(design, errors="replace").read()
dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
numbers = [int(value) / dbu for value in re.findall(r"-?\d+", re.search(r"^DIEAREA([^;]*);", text, re.M).group(1))]
die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])

layout = pya.Layout()
top = layout.create_cell("picture")
cells = layout.layer(1, 0)
macros = layout.layer(2, 0)
frame = layout.layer(3, 0)
marks = layout.layer(4, 0)
top.shapes(frame).insert(die)

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for master, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                       components, re.M):
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    across, up = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        across, up = up, across
    x, y = int(x) / dbu, int(y) / dbu
    large = across > 50 or up > 50
    top.shapes(macros if large else cells).insert(pya.DBox(x, y, x + across, y + up))

# A square and the group's name at the middle of each group, large enough
# to see on the whole die; the cells themselves are a few pixels wide. Of
# two groups close above each other, the lower one is named on the left.
groups = {}
for row in csv.DictReader(open(spares)):
    x, y = float(row["x_um"]), float(row["y_um"])
    place = pya.DBox(x, y, x, y)
    groups[row["group"]] = groups[row["group"]] + place if row["group"] in groups else place
size = die.width() / 250.0
centres = {name: box.center() for name, box in groups.items()}
for name, centre in centres.items():
    top.shapes(marks).insert(pya.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
    lower = any(abs(other.x - centre.x) < 10 * size and 0 < other.y - centre.y < 4 * size
                for other in centres.values())
    label = pya.DText(name, pya.DTrans(centre.x + (-2 if lower else 2) * size, centre.y))
    label.halign = 2 if lower else 0
    label.valign = 1
    top.shapes(marks).insert(label)

# cells in grey, macros and the die outlined, the groups in red
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, color, pattern in ((cells, 0x505050, 0), (macros, 0x8080a0, 1), (frame, 0xa0a0a0, 1), (marks, 0xff3030, 0)):
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", str(3 * size))
view.max_hier()
view.zoom_box(die)
view.save_image(out, int(width), int(int(width) * die.height() / die.width()))
print("spares picture: %d groups marked in %s" % (len(groups), out))
