#!/usr/bin/env python3
"""Unit areas and local placement density of a DEF."""
import argparse
import glob
import os
import sys
from collections import defaultdict

UNITS = [
    ("intake, race window, pending map", ("u_intake.", "u_race.", "u_map.")),
    ("directory lanes", ("u_lane[",)),
    ("tracker lanes", ("u_trk[",)),
    ("response and poison queues", ("u_rsp.", "u_poison.")),
    ("APB, registers, BIST", ("u_apb.", "u_regs.", "u_mbist.")),
    ("home pipeline request", ("u_hp_req.",)),
    ("walk control, viral", ("u_walk.", "u_viral.")),
]


def fail(message):
    print(f"unit-density: FAIL, {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


OTHER = "clock tree, unreached logic"


def unit_of(name):
    name = name.replace("\\", "")
    for label, prefixes in UNITS:
        if name.startswith(prefixes):
            return label
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes(glob.glob(os.path.join(platform, "*.lef")))
    if not sizes:
        fail(f"no LEF in {platform}")

    # Read units, die and components
    print(f"unit-density: reading {args.def_file}")
    units_per_um = None
    die = None
    cells = []
    rows = []
    ended = False
    in_components = False
    in_nets = False
    nets = []
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[2]) / units_per_um, float(words[3]) / units_per_um,
                       float(words[6]) / units_per_um, float(words[7]) / units_per_um]
            elif words[0] == "ROW":
                rows.append((float(words[3]) / units_per_um, float(words[4]) / units_per_um,
                             int(words[7]), float(words[11]) / units_per_um))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                in_components = False
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets and (words[0] == "-" or (words[0] == "(" and nets)):
                if words[0] == "-":
                    nets.append([])
                for at in range(len(words) - 2):
                    if words[at] == "(" and words[at + 1] != "PIN":
                        nets[-1].append(words[at + 1])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            elif in_components and words[0] == "-":
                name, master = words[1], words[2]
                if "(" not in words:
                    continue
                at = words.index("(")
                x = float(words[at + 1]) / units_per_um
                y = float(words[at + 2]) / units_per_um
                if master not in sizes:
                    fail(f"no size for {master}")
                cells.append((name, master, x, y))
    if not ended or die is None:
        fail(f"{args.def_file} is cut off or has no die area")

    # Give each cell without a unit's name the unit of the nearest named cell through its nets, one
    # step at a time, leaving out nets of more than 32 pins (clocks, resets, enables)
    named = {name: unit_of(name) for name, _, _, _ in cells}
    neighbours = defaultdict(set)
    for pins in nets:
        if 2 <= len(pins) <= 32:
            for pin in pins:
                neighbours[pin].update(pins)
    labels = {name: unit for name, unit in named.items() if unit != OTHER}
    frontier = list(labels)
    while frontier:
        reached = []
        for name in frontier:
            for other in neighbours[name]:
                if other not in labels and other in named:
                    labels[other] = labels[name]
                    reached.append(other)
        frontier = reached

    # Free row area by bin, from the rows
    step = args.bin
    columns = int((die[2] - die[0]) / step) + 1
    lines = int((die[3] - die[1]) / step) + 1
    free = defaultdict(float)
    site_h = 0.27
    for x, y, count, pitch in rows:
        end = x + count * pitch
        position = x
        while position < end - 1e-9:
            cut = min(end, (int(position / step) + 1) * step)
            free[(int(position / step), int(y / step))] += (cut - position) * site_h
            position = cut

    # Cell area by bin and by unit; fill and taps do not count as logic
    used = defaultdict(float)
    unit_area = defaultdict(float)
    unit_bins = defaultdict(lambda: defaultdict(float))
    macro_area = 0.0
    for name, master, x, y in cells:
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        key = (int((x + width / 2) / step), int((y + height / 2) / step))
        used[key] += width * height
        unit = labels.get(name, OTHER)
        unit_area[unit] += width * height
        unit_bins[unit][key] += width * height

    density = {key: used[key] / free[key] for key in used if free.get(key, 0) > 1.0}
    print(f"unit-density: {len(cells)} components, macros {macro_area:.1f} um2, bins of {step:g} um")
    print(f"unit-density: {'unit':36s} {'um2':>9s} {'mean':>6s} {'p90':>6s}")
    for unit in sorted(unit_area, key=lambda item: -unit_area[item]):
        weights = [(density[key], area) for key, area in unit_bins[unit].items() if key in density]
        total = sum(area for _, area in weights)
        mean = sum(value * area for value, area in weights) / total if total else 0.0
        ordered = sorted(weights)
        running = 0.0
        p90 = 0.0
        for value, area in ordered:
            running += area
            if running >= 0.9 * total:
                p90 = value
                break
        print(f"unit-density: {unit:36s} {unit_area[unit]:9.1f} {100 * mean:5.1f}% {100 * p90:5.1f}%")
    hottest = sorted(density.items(), key=lambda item: -item[1])[:5]
    print("unit-density: densest bins " + ", ".join(
        f"({key[0] * step:g},{key[1] * step:g}) {100 * value:.0f}%" for key, value in hottest))


if __name__ == "__main__":
    main()
