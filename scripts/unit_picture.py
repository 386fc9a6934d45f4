# Layout picture coloured by unit

import collections
import os
import re
import sys

import numpy as np
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture, fail, read_def, read_lef  # noqa: E402

UNITS = [
    ("Link intake, race window and pending map", "#e69f00", ("u_intake.", "u_race.", "u_map.")),
    ("Directory lanes", "#0072b2", ("u_lane[",)),
    ("Tracker lanes", "#009e73", ("u_trk[",)),
    ("Response and poison queues", "#d55e00", ("u_rsp.", "u_poison.")),
    ("APB, registers and BIST", "#9b59b6", ("u_apb.", "u_regs.", "u_mbist.")),
]
OTHER = len(UNITS)
FILL = OTHER + 1
LEGEND = UNITS + [("Other logic, clock tree and buffers", "#8c8c8c", ()),
                  ("Fill, decaps and taps", "#e8e8e8", ())]
PHYSICAL = re.compile(r"(FILLER|TAP|PHY_EDGE)")
UNNAMED = re.compile(r"_\d+_|remap\d+")
UNCLOCKED_PINS = {"CLK", "GCLK", "SE", "SI"}
FANOUT = 32
SITE = (0.054, 0.27)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no {name} given (klayout -rd {name}=...)")
    return value


def named_unit(name):
    for index, (label, colour, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def propagate(labels, nets):
    """Give each unnamed cell the unit that most of its neighbours have, nearest ones first."""
    neighbours = collections.defaultdict(list)
    for pins in nets:
        members = sorted({inst for inst, pin in pins if pin not in UNCLOCKED_PINS})
        if len(members) < 2 or len(members) > FANOUT:
            continue
        weight = 1.0 / (len(members) - 1)
        for inst in members:
            neighbours[inst].append((members, weight))
    rounds = 0
    while True:
        votes = {}
        for inst in [inst for inst, label in labels.items() if label is None]:
            tally = collections.Counter()
            for members, weight in neighbours[inst]:
                for other in members:
                    if labels.get(other) is not None and other != inst:
                        tally[labels[other]] += weight
            if tally:
                votes[inst] = tally.most_common(1)[0][0]
        if not votes:
            return rounds
        labels.update(votes)
        rounds += 1


# Read the options
def_path = setting("layout_def")
run_name = setting("run_name", os.path.basename(def_path))
outputs = [(setting("small"), int(setting("small_width", "700"))), (setting("full"), int(setting("full_width", "2400")))]

masters = read_lef(setting("lefs").split())
layout = read_def(def_path, masters, connections=True)
die = layout["die"]
cells = [item for item in layout["components"] if item[2] != "BLOCK"]
macros = [item for item in layout["components"] if item[2] == "BLOCK"]
print(f"unit picture: {def_path}, {len(cells)} cells, {len(macros)} macros, {len(layout['nets'])} nets", flush=True)

# Name the units of the synthesized cells that carry a hierarchical name. Unnamed logic and the
# buffers that the flow inserted take a unit from their connections, so that labels pass through
# the buffers, but the buffers are drawn grey.
labels = {}
for name, master, kind, box in cells:
    if PHYSICAL.match(name):
        continue
    unit = named_unit(name)
    labels[name] = unit if unit is not None else (OTHER if "." in name or "$" in name else None)
named = sum(label is not None for label in labels.values())
rounds = propagate(labels, layout["nets"])
unplaced = sum(label is None for label in labels.values())
print(f"unit picture: {named} cells named, {len(labels) - named} unnamed or inserted by the flow placed by"
      f" connection in {rounds} rounds, {unplaced} left unplaced", flush=True)
for name, label in labels.items():
    inserted = not UNNAMED.fullmatch(name) and "." not in name and "$" not in name
    if label is None or inserted:
        labels[name] = OTHER

# Rasterize the rows on the site grid
origin_x = min(box[0] for name, master, kind, box in cells)
origin_y = min(box[1] for name, master, kind, box in cells)
columns = round((max(box[2] for name, master, kind, box in cells) - origin_x) / SITE[0])
rows = round((max(box[3] for name, master, kind, box in cells) - origin_y) / SITE[1])
grid = np.full((rows, columns), -1, np.int8)
area = collections.Counter()
for name, master, kind, box in cells:
    label = labels.get(name, FILL)
    label = OTHER if label is None else label
    column0, column1 = (round((value - origin_x) / SITE[0]) for value in (box[0], box[2]))
    row0, row1 = (round((value - origin_y) / SITE[1]) for value in (box[1], box[3]))
    grid[row0:row1, column0:column1] = label
    area[label] += (box[2] - box[0]) * (box[3] - box[1])
for index, (label, colour, prefixes) in enumerate(LEGEND):
    print(f"unit picture: {label:42} {area[index]:9.1f} um2", flush=True)
palette = np.array([[int(colour[i:i + 2], 16) for i in (1, 3, 5)] for label, colour, prefixes in LEGEND]
                   + [[255, 255, 255]], np.uint8)
rgb = palette[grid]

for path, width in outputs:
    def size(pixels):
        return pixels * width / 700

    picture = Picture(die, width, left=size(10), right=size(10), top=size(40), bottom=size(104))

    # Draw the cells, then the macros over them
    grid_box = (origin_x, origin_y, origin_x + columns * SITE[0], origin_y + rows * SITE[1])
    picture.raster(picture.rect(grid_box), rgb, smooth=True)
    picture.fill(picture.rect(die), None, "#404040", size(1))
    for name, master, kind, box in macros:
        rect = picture.rect(box)
        picture.fill(rect, "#ffffff", "#202020", size(1.5))
        centre = rect.center()
        picture.text(name.split(".")[0], centre.x, centre.y, size(12), align="center", vertical=True)

    # Title
    picture.text("BOLIDE-VCU standard cells by unit", size(10), size(14), size(15), bold=True)
    picture.text(f"Layout {run_name}, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", size(10), size(31), size(11),
                 "#404040")

    # Legend in two columns
    top = picture.rect(die).bottom + size(18)
    for index, (label, colour, prefixes) in enumerate(LEGEND):
        x = size(10) + (index // 4) * size(350)
        y = top + (index % 4) * size(18)
        picture.fill(pya.QRectF(x, y - size(6), size(12), size(12)), colour, "#404040", size(0.8))
        picture.text(label, x + size(18), y, size(12))
    picture.text("Unnamed synthesized cells take the unit of the cells they connect to.", size(10), top + size(76),
                 size(11), "#404040")
    picture.save(path)
