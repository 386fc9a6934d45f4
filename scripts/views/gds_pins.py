# GDS outline and pins against the LEF abstract

import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


def read_lef(path):
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S)
    if not macro:
        fail(f"no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (0.0 - origin[0], 0.0 - origin[1], float(size.group(1)) - origin[0], float(size.group(2)) - origin[1])

    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        rects = []
        for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = tuple(float(word) for word in words[1:5])
                    rects.append((layer, box))
                elif words and words[0] not in ("CLASS",):
                    fail(f"unparsed port line of {pin.group(1)} in {path}: {line.strip()}")
        if not rects:
            fail(f"pin {pin.group(1)} has no port shape in {path}")
        pins[pin.group(1)] = rects
    if not pins:
        fail(f"no PIN in {path}")
    return name, outline, pins


def read_layer_map(path):
    with open(path) as file:
        text = file.read()
    entries = {}
    for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        entries[entry[0]] = (int(entry[1]), int(entry[2]))
    if "DIEAREA" not in entries or not any(key.endswith(".PIN") for key in entries):
        fail(f"no outline or pin layers in the layer map of {path}")
    return entries


def inside(inner, outer, slack):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def describe(box):
    return "(" + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + ")"


gds_path, lef_path, map_path = sys.argv[1:4]
macro, outline, pins = read_lef(lef_path)
layer_map = read_layer_map(map_path)
pin_datatypes = sorted({value[1] for key, value in layer_map.items() if key.endswith(".PIN")})
label_datatypes = sorted({value[1] for key, value in layer_map.items()
                          if key.endswith(".LABEL") and key[:-6] + ".PIN" in layer_map})
print(f"views: gds layer map: pin shapes on datatype {pin_datatypes}, labels on datatype "
      f"{label_datatypes}, outline on {layer_map['DIEAREA'][0]}/{layer_map['DIEAREA'][1]}")

print(f"views: reading {gds_path}")
layout = kdb.Layout()
layout.read(gds_path)
top = layout.cell(macro)
if top is None:
    fail(f"no cell {macro} in {gds_path}")
if [cell.name for cell in layout.top_cells()] != [macro]:
    fail(f"top cells of {gds_path} are {[cell.name for cell in layout.top_cells()]}, not {macro} alone")
dbu = layout.dbu
slack = dbu / 2
failures = []

# Hold the die area and the extent of every shape to the LEF outline
print(f"views: LEF outline {describe(outline)}")
die_layer = layout.find_layer(*layer_map["DIEAREA"])
die_boxes = []
if die_layer is not None:
    die_boxes = [shape.dbbox() for shape in top.shapes(die_layer).each() if not shape.is_text()]
if len(die_boxes) != 1:
    failures.append(f"the top cell has {len(die_boxes)} outline shapes, not one")
else:
    die = (die_boxes[0].left, die_boxes[0].bottom, die_boxes[0].right, die_boxes[0].top)
    print(f"views: GDS outline {describe(die)}")
    if not (inside(die, outline, slack) and inside(outline, die, slack)):
        failures.append(f"GDS outline {describe(die)} differs from the LEF outline {describe(outline)}")
extent = top.dbbox()
extent = (extent.left, extent.bottom, extent.right, extent.top)
print(f"views: GDS extent {describe(extent)}")
if not inside(extent, outline, slack):
    failures.append(f"the GDS reaches {describe(extent)}, beyond the LEF outline {describe(outline)}")
for name, rects in sorted(pins.items()):
    for layer, box in rects:
        if not inside(box, outline, slack):
            failures.append(f"LEF pin {name} on {layer} at {describe(box)} reaches beyond the LEF outline")

# Collect the GDS pin shapes and labels of the top cell
shapes = {}
labels = {}
for key, (number, datatype) in layer_map.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    if key.endswith(".PIN"):
        metal = key[:-4]
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                failures.append(f"pin shape on {metal} at {shape.dbbox()} is no rectangle")
            box = shape.dbbox()
            shapes.setdefault(metal, []).append((box.left, box.bottom, box.right, box.top))
    elif key.endswith(".LABEL") and key[:-6] + ".PIN" in layer_map:
        metal = key[:-6]
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(metal, []).append((text.string, text.x, text.y))
print(f"views: GDS has {sum(map(len, shapes.values()))} pin shapes and {sum(map(len, labels.values()))} "
      f"labels, the LEF {len(pins)} pins")

# Find each LEF pin's shape and label inside its own rectangle
matched_shapes = set()
for name, rects in sorted(pins.items()):
    for layer, box in rects:
        inner = [(layer, index) for index, shape in enumerate(shapes.get(layer, [])) if inside(shape, box, slack)]
        named = [label for label in labels.get(layer, [])
                 if label[0] == name and inside((label[1], label[2]) * 2, box, slack)]
        named_in_shape = [label for label in named
                          if any(inside((label[1], label[2]) * 2, shapes[layer][index], slack) for _, index in inner)]
        if inner and named_in_shape:
            matched_shapes.update(inner)
            continue
        elsewhere = [label for metal, found in labels.items() for label in found if label[0] == name]
        if not inner and not elsewhere:
            failures.append(f"LEF pin {name} on {layer} at {describe(box)} is missing from the GDS")
        elif not inner:
            failures.append(f"LEF pin {name} on {layer} at {describe(box)} has no GDS pin shape inside it")
        else:
            where = ", ".join(f"{metal} ({x:g} {y:g})" for metal in labels for text, x, y in labels[metal] if text == name)
            failures.append(f"LEF pin {name} on {layer} at {describe(box)} has no label of its name on its "
                            f"shape (labels at {where or 'none'})")

# Match every GDS pin shape and label to a LEF pin
for metal, found in sorted(shapes.items()):
    for index, shape in enumerate(found):
        if (metal, index) not in matched_shapes:
            failures.append(f"GDS pin shape on {metal} at {describe(shape)} has no LEF pin")
for metal, found in sorted(labels.items()):
    for name, x, y in found:
        if name not in pins:
            failures.append(f"GDS label {name} on {metal} at ({x:g} {y:g}) has no LEF pin")
        elif not any(layer == metal and inside((x, y, x, y), box, slack) for layer, box in pins[name]):
            failures.append(f"GDS label {name} on {metal} at ({x:g} {y:g}) lies outside its LEF pin")

if failures:
    for failure in failures[:30]:
        print(f"views: gds {failure}")
    fail(f"GDS and LEF differ at {len(failures)} points")
print(f"views: PASS, GDS outline and {len(pins)} pins agree with the LEF")
