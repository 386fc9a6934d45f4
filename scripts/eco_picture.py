# Picture of a metal-only ECO: the spare cells that it used and the new wiring of the nets it touched

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture, fail, read_def, read_lef, read_text  # noqa: E402

LAYERS = {"M1": "#7f7f7f", "M2": "#0072b2", "M3": "#009e73", "M4": "#e69f00", "M5": "#cc79a7"}
MARGIN = 4.0


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no {name} given (klayout -rd {name}=...)")
    return value


def routed_segments(text, nets, scale):
    """Wire segments of the named nets, as (layer, x0, y0, x1, y1) in um."""
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not body:
        fail("no NETS section in the DEF")
    segments = []
    found = set()
    for block in re.split(r"^\s*- ", body.group(1), flags=re.M)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", block):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
    missing = nets - found
    if missing:
        fail(f"touched nets missing from the DEF: {sorted(missing)[:5]}")
    return segments


# Read the options and the edit's record
def_path = setting("layout_def")
run_name = setting("run_name", os.path.basename(def_path))
outputs = [(setting("small"), int(setting("small_width", "700"))), (setting("full"), int(setting("full_width", "1800")))]
used = {}
touched = set()
for line in open(setting("record")):
    words = line.split()
    if words and words[0] == "used":
        used[words[1]] = words[2]
    elif words and words[0] == "touched":
        touched.add(words[1])
if not used or not touched:
    fail("the edit's record names no used spare or no touched net")

masters = read_lef(setting("lefs").split())
layout = read_def(def_path, masters)
text = read_text(def_path)
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
segments = routed_segments(text, touched, scale)

# Keep only the wiring that the start layout does not have: new nets whole, and the branches of the
# nets that kept their wires
start_text = read_text(setting("start_def"))
start_nets = {name for name in touched if re.search(r"^\s*- " + re.escape(name) + r"\s", start_text, re.M)}
old = set(routed_segments(start_text, start_nets, scale))
kept = len(segments)
segments = [segment for segment in segments if segment not in old]
print(f"eco picture: {kept - len(segments)} segments of the start layout left out", flush=True)
boxes = {name: box for name, master, kind, box in layout["components"]}
missing = [name for name in used if name not in boxes]
if missing:
    fail(f"used spares missing from the DEF: {missing}")
print(f"eco picture: {def_path}, {len(used)} spares used, {len(touched)} nets, {len(segments)} wire segments",
      flush=True)

# Frame the spares and the wiring
xs = [value for name in used for value in (boxes[name][0], boxes[name][2])] + \
     [value for segment in segments for value in (segment[1], segment[3])]
ys = [value for name in used for value in (boxes[name][1], boxes[name][3])] + \
     [value for segment in segments for value in (segment[2], segment[4])]
window = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)

for path, width in outputs:
    def size(pixels):
        return pixels * width / 700

    picture = Picture(window, width, left=size(10), right=size(10), top=size(44), bottom=size(60))
    clip = picture.rect(window)
    picture.painter.setClipRect(clip)

    # Cells grey, unused spares light blue, macros outlined, then the new wiring and the used spares
    for name, master, kind, box in layout["components"]:
        if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        if kind == "BLOCK":
            picture.fill(picture.rect(box), "#ffffff", "#202020", size(1.5))
        elif name.startswith("spare_"):
            picture.fill(picture.rect(box), "#bcd9f0" if name not in used else "#d62728", None)
        elif not re.match(r"(FILLER|TAP|PHY_EDGE|DECAP)", name):
            picture.fill(picture.rect(box), "#e6e6e6", "#cfcfcf", size(0.3))
    for layer, x0, y0, x1, y1 in segments:
        start = picture.point(x0, y0)
        end = picture.point(x1, y1)
        picture.line(start[0], start[1], end[0], end[1], LAYERS.get(layer, "#000000"), size(1.6))
    clusters = {}
    for name in used:
        picture.fill(picture.rect(boxes[name]), "#d62728", "#7f0000", size(0.8))
        clusters.setdefault(name.rsplit("_", 1)[0], []).append(name)
    for cluster, names in clusters.items():
        rect = picture.rect(boxes[names[0]])
        picture.text(f"{cluster}: {len(names)}", rect.center().x, rect.top - size(7), size(10), "#7f0000",
                     align="center", bold=True)
    picture.painter.setClipping(False)
    picture.fill(clip, None, "#404040", size(1))

    # Title and legend
    picture.text("BOLIDE-VCU release 2.2: spare cells used, by cluster, and their new wiring", size(10), size(14), size(15),
                 bold=True)
    picture.text(f"Layout {run_name}, window {window[2] - window[0]:.1f} x {window[3] - window[1]:.1f} um at "
                 f"({window[0]:.1f}, {window[1]:.1f}) um", size(10), size(32), size(11), "#404040")
    x = size(10)
    top = clip.bottom + size(20)
    for label, colour in [("spare used", "#d62728"), ("spare left", "#bcd9f0")] + \
            [(f"{layer} wire", colour) for layer, colour in LAYERS.items() if layer != "M1"]:
        picture.fill(pya.QRectF(x, top - size(6), size(12), size(12)), colour, "#404040", size(0.8))
        x += picture.text(label, x + size(18), top, size(12)) + size(34)
    picture.save(path)
