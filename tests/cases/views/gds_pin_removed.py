# GDS with the pin shape and label of link_credit removed

import re
import sys

import klayout.db as kdb

source, target, layer_file = sys.argv[1:4]
name = "link_credit"
with open(layer_file) as file:
    layer_map = dict((key, (int(number), int(datatype)))
                     for key, number, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", file.read()))

layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]

# Delete the label and every pin shape under it, on each metal
removed = 0
for key, (number, datatype) in layer_map.items():
    if not key.endswith(".LABEL") or key[:-6] + ".PIN" not in layer_map:
        continue
    labels = layout.find_layer(number, datatype)
    pins = layout.find_layer(*layer_map[key[:-6] + ".PIN"])
    if labels is None or pins is None:
        continue
    for label in list(top.shapes(labels).each(kdb.Shapes.STexts)):
        if label.text_string != name:
            continue
        point = kdb.Point(label.text.x, label.text.y)
        for shape in list(top.shapes(pins).each_touching(kdb.Box(point, point))):
            top.shapes(pins).erase(shape)
            removed += 1
        top.shapes(labels).erase(label)
if not removed:
    print(f"no pin shape of {name} in {source}")
    sys.exit(1)
layout.write(target)
print(f"removed {removed} pin shape of {name}")
