import sys
import xml.etree.ElementTree as tree

import pya

# start, changed, layers and out are set by klayout -rd, threads and tile may be
try:
    threads
except NameError:
    threads = "4"
try:
    tile
except NameError:
    tile = "250"

# the metal stack, from Metal1 up, and the text layer
back_end = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "MIM", "Vmim",
    "Passiv", "dfpad", "NoMetFiller", "TEXT",
}
required = ["Activ", "GatPoly", "Cont"]

# layer names of the kit
names = {}
for entry in tree.parse(layers).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source or "/" not in source:
        continue
    number = source.split("@")[0].split("/")[0].strip()
    if number.isdigit():
        names.setdefault(int(number), name.split(".")[0])
if not names:
    print("base layers: no layers named in %s" % layers)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().begin_shapes_rec(index).at_end():
            indexes[(info.layer, info.datatype)] = index
    return layout, indexes


start_layout, start_layers = read(start)
changed_layout, changed_layers = read(changed)
start_top = start_layout.top_cell()
changed_top = changed_layout.top_cell()
if start_top.name != changed_top.name or start_layout.dbu != changed_layout.dbu:
    print("base layers: %s (%g um) and %s (%g um) are not the same design" %
          (start_top.name, start_layout.dbu, changed_top.name, changed_layout.dbu))
    sys.exit(1)

# Every layer that is not known to belong to the metal stack is compared,
# so a layer missing from the kit's list is compared as well.
compared = sorted(key for key in set(start_layers) | set(changed_layers)
                  if names.get(key[0]) not in back_end)
present = {names.get(key[0]) for key in compared if key in start_layers}
missing = [name for name in required if name not in present]
if missing:
    print("base layers: no %s in %s" % (", ".join(missing), start))
    sys.exit(1)


# shapes of a layer as placed, from each cell's own shapes and its use count
def placed_counts(layout, indexes):
    uses = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        for instance in cell.each_inst():
            child = instance.cell_index
            uses[child] = uses.get(child, 0) + uses.get(cell_index, 0) * instance.size()
    return {key: sum(layout.cell(cell_index).shapes(index).size() * count for cell_index, count in uses.items())
            for key, index in indexes.items()}


start_counts = placed_counts(start_layout, start_layers)


def label(key):
    return "%s %d/%d" % (names.get(key[0], "unnamed"), key[0], key[1])


# tiled XOR of all layers in one pass
processor = pya.TilingProcessor()
processor.dbu = start_layout.dbu
processor.tile_size(float(tile), float(tile))
processor.threads = int(threads)
results = []
for number, key in enumerate(compared):
    for side, top, indexes in (("a", start_top, start_layers), ("b", changed_top, changed_layers)):
        if key in indexes:
            processor.input("%s%d" % (side, number), top.begin_shapes_rec(indexes[key]))
        else:
            processor.input("%s%d" % (side, number), pya.Region())
    results.append(pya.Region())
    processor.output("x%d" % number, results[-1])
    processor.queue("_output(x%d, a%d ^ b%d)" % (number, number, number))
processor.execute("base layers")

differences = 0
marks = pya.Layout()
marks.dbu = start_layout.dbu
marks_top = marks.create_cell(start_top.name + "_xor")
for key, result in zip(compared, results):
    result.merge()
    count = result.count()
    differences += count
    print("base layers: %-20s %9d shapes, %d differ" % (label(key), start_counts.get(key, 0), count))
    if count:
        marks_top.shapes(marks.layer(key[0], key[1])).insert(result)
        for polygon in list(result.each())[:5]:
            box = polygon.bbox().to_dtype(start_layout.dbu)
            print("base layers: %s differs at %.3f %.3f to %.3f %.3f um" %
                  (label(key), box.left, box.bottom, box.right, box.top))

skipped = sorted(key for key in set(start_layers) | set(changed_layers) if key not in compared)
print("base layers: metal stack not compared: %s" % " ".join(label(key) for key in skipped))
if differences:
    marks.write(out)
    print("base layers: %d shapes differ on %d layers between %s and %s, written to %s" %
          (differences, sum(1 for result in results if not result.is_empty()), start, changed, out))
    sys.exit(1)
print("base layers: %d layers equal between %s and %s" % (len(compared), start, changed))
