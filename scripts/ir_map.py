# IR drop map from sign-off's node voltages

import math
import os
import re
import sys
import tomllib

import numpy as np
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture, fail, read_def, read_lef, read_text  # noqa: E402

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NETS = ("VDD", "VSS")
VIRIDIS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no {name} given (klayout -rd {name}=...)")
    return value


def read_voltages(path, net, die):
    """Node positions in um and voltages in V, with every line checked."""
    lines = read_text(path).splitlines()
    if lines[0].strip() != HEADER:
        fail(f"{path}:1: header is not {HEADER}")
    if len(lines) < 2:
        fail(f"{path} has a header and no nodes")
    names, rows = [], []
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or not fields[0]:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            if not all(map(math.isfinite, (x, y, volts))):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        if fields[1] != net:
            fail(f"{path}:{number}: terminal {fields[1]} in the file of {net}")
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            fail(f"{path}:{number}: node at {x}, {y} lies outside the die")
        names.append(fields[0].replace("\\", ""))
        rows.append((x, y, volts))
    return names, np.array(rows)


def bumps(net, sources, pins, die, pitch):
    """Bump centres of a net: the configuration's sources, else the bump grid points that the net's
    pins in the layout cover."""
    if sources.get(net):
        return [(x, y) for layer, x, y in sources[net]]
    points = set()
    for layer, box in pins.get(net, []):
        for column in range(math.ceil((box[0] - die[0]) / pitch - 1e-9), math.floor((box[2] - die[0]) / pitch + 1e-9) + 1):
            for row in range(math.ceil((box[1] - die[1]) / pitch - 1e-9), math.floor((box[3] - die[1]) / pitch + 1e-9) + 1):
                points.add((die[0] + column * pitch, die[1] + row * pitch))
    return sorted(points)


def colours(values, top):
    """Viridis colours of values from 0 to top."""
    position = np.clip(values / top, 0.0, 1.0) * (len(VIRIDIS) - 1)
    low = np.minimum(position.astype(int), len(VIRIDIS) - 2)
    part = (position - low)[..., None]
    return VIRIDIS[low] * (1 - part) + VIRIDIS[low + 1] * part


def step(span, count):
    """A round tick step that gives about count ticks over span."""
    for value in (0.05, 0.1, 0.2, 0.25, 0.5, 1, 2, 5, 10, 20, 50):
        if span / value <= count:
            return value
    return 100


# Read the options
ir_folder = setting("ir_folder")
def_path = setting("layout_def")
config_path = setting("config")
out = setting("out")
supply = float(setting("supply"))
run_name = setting("run_name", ir_folder)
width = int(setting("width", "800"))
bin_um = float(setting("bin_um", "2.0"))
bump_pitch = float(setting("bump_pitch", "50"))

# Hold the stated supply to the one that sign-off's log of the VDD run gives, where it is there
log_path = os.path.join(ir_folder, "VDD.log")
if os.path.exists(log_path):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(log_path), re.M)
    if not match:
        fail(f"{log_path} has no supply voltage line")
    if abs(float(match.group(1)) - supply) > 1e-4:
        fail(f"supply given as {supply} V, and {log_path} has {float(match.group(1))} V")
    print(f"ir map: supply {supply} V, as {log_path} has it", flush=True)

# Read the bumps and the limit from the sign-off configuration
with open(config_path, "rb") as file:
    config = tomllib.load(file)
limits_path = config.get("include", "")
with open(limits_path, "rb") as file:
    limit_pct = tomllib.load(file)["limits"]["ir_drop_pct"]
sources = config.get("power", {}).get("sources", {})
limit_mv = limit_pct / 100 * supply * 1e3
print(f"ir map: supply {supply:.2f} V, limit {limit_pct}% ({limit_mv:.1f} mV) from {limits_path}", flush=True)

masters = read_lef(setting("lefs").split())
layout = read_def(def_path, masters)
die = layout["die"]
macros = [(name, box) for name, master, kind, box in layout["components"] if kind == "BLOCK"]
print(f"ir map: {def_path}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros", flush=True)

# Read both nets before drawing either, so that they share one colour scale
data = {}
for net in NETS:
    path = os.path.join(ir_folder, f"{net}.voltage.csv")
    if not os.path.exists(path):
        fail(f"no node voltages of {net} ({path})")
    feeds = bumps(net, sources, layout["supply_pins"], die, bump_pitch)
    if not feeds:
        fail(f"no bumps of {net}: no power.sources.{net} in {config_path} and no pin of {net} on the bump grid in {def_path}")
    names, rows = read_voltages(path, net, die)
    drop = (supply - rows[:, 2] if net == "VDD" else rows[:, 2]) * 1e3
    if drop.min() < -1e-6 or drop.max() > supply * 1e3:
        fail(f"{path}: drop from {drop.min():.3f} to {drop.max():.3f} mV does not fit a {supply} V supply")
    worst = int(np.argmax(drop))
    data[net] = {"names": names, "x": rows[:, 0], "y": rows[:, 1], "drop": drop, "worst": worst, "bumps": feeds}
    print(f"ir map: {net} {len(names)} nodes, worst {drop[worst]:.2f} mV ({drop[worst] / supply / 10:.2f}%)"
          f" at {rows[worst, 0]:.2f}, {rows[worst, 1]:.2f} um ({names[worst]}), mean {drop.mean():.2f} mV,"
          f" {len(feeds)} bumps", flush=True)
top = math.ceil(max(limit_mv, *(item["drop"].max() for item in data.values())))
os.makedirs(out, exist_ok=True)

summary = [f"IR drop at the peak workload, from {run_name} and {os.path.basename(def_path)}",
           f"Supply {supply:.2f} V, limit {limit_pct}% ({limit_mv:.1f} mV)", "",
           f"{'Net':4} {'Nodes':>7} {'Worst mV':>9} {'Worst %':>8} {'Mean mV':>8} {'Mean %':>7}  Worst at (um, instance)"]
for net in NETS:
    item = data[net]
    drop, worst = item["drop"], item["worst"]
    summary.append(f"{net:4} {len(drop):7d} {drop[worst]:9.2f} {drop[worst] / supply / 10:8.2f} {drop.mean():8.2f}"
                   f" {drop.mean() / supply / 10:7.2f}  {item['x'][worst]:.2f}, {item['y'][worst]:.2f}"
                   f" {item['names'][worst]}")
summary += ["", f"{'Macro':32} {'VDD mV':>7} {'VSS mV':>7}"]
lookup = {net: dict(zip(data[net]["names"], data[net]["drop"])) for net in NETS}
for name, box in macros:
    figures = [f"{lookup[net][name]:7.2f}" if name in lookup[net] else f"{'none':>7}" for net in NETS]
    summary.append(f"{name:32} {' '.join(figures)}")

for net in NETS:
    item = data[net]
    drop, worst = item["drop"], item["worst"]

    # Bin the nodes, keeping the worst in each bin
    columns = math.ceil((die[2] - die[0]) / bin_um)
    rows = math.ceil((die[3] - die[1]) / bin_um)
    column = np.minimum(((item["x"] - die[0]) / bin_um).astype(int), columns - 1)
    row = np.minimum(((item["y"] - die[1]) / bin_um).astype(int), rows - 1)
    grid = np.full((rows, columns), np.nan)
    np.fmax.at(grid, (row, column), drop)

    # Write the grid
    grid_path = os.path.join(out, f"{net}.grid.csv")
    with open(grid_path, "w") as file:
        file.write("x_um,y_um,drop_mv\n")
        for index_row, index_column in zip(*np.nonzero(~np.isnan(grid))):
            file.write(f"{die[0] + (index_column + 0.5) * bin_um:.2f},{die[1] + (index_row + 0.5) * bin_um:.2f},"
                       f"{grid[index_row, index_column]:.3f}\n")
    print(f"ir map: wrote {grid_path}, {int(np.count_nonzero(~np.isnan(grid)))} bins of {bin_um:g} um", flush=True)

    # Draw the map and the macros, with the worst node between the macros and their labels, since it
    # can be a macro's own node
    picture = Picture(die, width, left=14, right=150, top=54, bottom=84)
    rgb = colours(np.nan_to_num(grid), top)
    rgb[np.isnan(grid)] = 255
    bins = (die[0], die[1], die[0] + columns * bin_um, die[1] + rows * bin_um)
    picture.raster(picture.rect(bins), rgb, smooth=False, clip=picture.rect(die))
    picture.fill(picture.rect(die), None, "#808080")
    for name, box in macros:
        picture.fill(picture.rect(box), "#dcdcdc", "#303030", 1.2)
    worst_x, worst_y = picture.point(item["x"][worst], item["y"][worst])
    picture.circle(worst_x, worst_y, 8, None, "#e41a1c", 2.5)
    picture.circle(worst_x, worst_y, 1.5, "#e41a1c", "#e41a1c")
    for name, box in macros:
        centre = picture.rect(box).center()
        label = name.split(".")[0]
        if name in lookup[net]:
            picture.text(label, centre.x - 7, centre.y, 11, align="center", vertical=True)
            picture.text(f"{lookup[net][name]:.1f} mV", centre.x + 7, centre.y, 10, "#404040", "center", True)
        else:
            picture.text(label, centre.x, centre.y, 11, align="center", vertical=True)

    # Mark the bumps of the net
    for x, y in item["bumps"]:
        picture.circle(*picture.point(x, y), 5, "#ffffff", "#000000", 1.5)

    # Title
    picture.text(f"{net} static drop at the peak workload", 14, 16, 16, bold=True)
    picture.text(f"Sign-off IR check of {run_name}, layout {os.path.basename(def_path)}, supply {supply:.2f} V",
                 14, 38, 12, "#404040")

    # Colour scale, in mV on the left and in percent of the supply on the right
    bar_top = picture.rect(die).top
    bar_bottom = picture.rect(die).bottom
    bar_left = picture.rect(die).right + 62
    bar = pya.QRectF(bar_left, bar_top, 16, bar_bottom - bar_top)
    gradient = colours(np.linspace(0, top, 512), top)[:, None, :]
    picture.raster(bar, gradient, smooth=True)
    picture.fill(bar, None, "#000000")
    picture.text("mV", bar_left - 8, bar_top - 17, 12, align="right", bold=True)
    picture.text("%", bar_left + 24, bar_top - 17, 12, bold=True)
    span = bar_bottom - bar_top
    tick = step(top, 9)
    for value in np.arange(0, top + 1e-9, tick):
        y = bar_bottom - span * value / top
        picture.line(bar_left - 5, y, bar_left, y, "#000000")
        picture.text(f"{value:g}", bar_left - 8, y, 11, align="right")
    top_pct = top / supply / 10
    tick = step(top_pct, 9)
    limit_y = bar_bottom - span * limit_mv / top
    for value in np.arange(0, top_pct + 1e-9, tick):
        y = bar_bottom - span * value / top_pct
        picture.line(bar_left + 16, y, bar_left + 21, y, "#000000")
        if abs(y - limit_y) > 12:
            picture.text(f"{value:g}", bar_left + 24, y, 11)
    picture.line(bar_left - 3, limit_y, bar_left + 21, limit_y, "#e41a1c", 2)
    picture.text(f"{limit_pct:g} limit", bar_left + 24, limit_y, 11, "#e41a1c")

    # Legend and figures under the map
    legend_y = picture.rect(die).bottom + 20
    picture.circle(20, legend_y, 5, "#ffffff", "#000000", 1.5)
    x = 30 + picture.text(f"{net} bump", 30, legend_y, 12)
    picture.circle(x + 24, legend_y, 8, None, "#e41a1c", 2.5)
    picture.text(f"worst {drop[worst]:.2f} mV ({drop[worst] / supply / 10:.2f}%) at {item['x'][worst]:.1f}, "
                 f"{item['y'][worst]:.1f} um, {item['names'][worst]}", x + 36, legend_y, 12)
    picture.fill(pya.QRectF(14, legend_y + 16, 12, 12), "#dcdcdc", "#303030", 1.2)
    picture.text("macro, with the drop at its own node", 30, legend_y + 22, 12)
    picture.text(f"Mean {drop.mean():.2f} mV ({drop.mean() / supply / 10:.2f}%) over {len(drop):,} cell nodes."
                 f" Each {bin_um:g} um square shows its worst node.", 14, legend_y + 44, 12, "#404040")
    picture.save(os.path.join(out, f"{net}.png"))

# Write the summary
summary_path = os.path.join(out, "summary.txt")
with open(summary_path, "w") as file:
    file.write("\n".join(summary) + "\n")
print("\n".join(summary), flush=True)
print(f"ir map: wrote {summary_path}", flush=True)
