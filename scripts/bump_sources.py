#!/usr/bin/env python3
"""Bump feed points for sign-off's IR check"""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", section):
        head = re.match(r"\s*(\S+) \+ NET (\S+)", block)
        if not head or head.group(2) not in ("VDD", "VSS"):
            continue
        for layer, x1, y1, x2, y2, x, y, orient in re.findall(
                r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", block):
            if orient != "N":
                sys.exit(f"bump pin of {head.group(2)} in orientation {orient}")
            x, y = int(x), int(y)
            box = [(x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units]
            pins.setdefault(head.group(2), []).append((layer, box))
    return die, pins


def bumps(die, pitch):
    """VDD where the column and row indexes add up to an even number."""
    found = []
    column = 0
    while die[0] + column * pitch <= die[2]:
        row = 0
        while die[1] + row * pitch <= die[3]:
            net = "VSS" if (column + row) % 2 else "VDD"
            found.append((net, die[0] + column * pitch, die[1] + row * pitch))
            row += 1
        column += 1
    return found


def sources(die, pins, pitch):
    """One point for each bump at its centre, on the layer of its own net's pin there."""
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps(die, pitch):
        under = [layer for layer, box in pins.get(net, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not under:
            sys.exit(f"bump {net} at {x:g} {y:g}: no pin of {net} covers its centre")
        other = "VSS" if net == "VDD" else "VDD"
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in pins.get(other, [])):
            sys.exit(f"bump {net} at {x:g} {y:g}: a pin of {other} covers its centre")
        points[net].append((under[0], x, y))
    return points


def toml_lines(points):
    lines = []
    for net in ("VDD", "VSS"):
        entries = [f'["{layer}", {x:.1f}, {y:.1f}]' for layer, x, y in points[net]]
        rows = [", ".join(entries[index:index + 4]) for index in range(0, len(entries), 4)]
        prefix = f"sources.{net} = ["
        lines.append(prefix + (",\n" + " " * len(prefix)).join(rows) + "]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--write", action="store_true", help="rewrite the configuration's sources")
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    points = sources(die, pins, args.pitch)
    wanted = toml_lines(points)
    text = open(args.config).read()
    pattern = re.compile(r"^sources\.VDD = \[.*?\]\]\nsources\.VSS = \[.*?\]\]\n", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"bump sources: no sources.VDD and sources.VSS lines in {args.config}")
    count = sum(map(len, points.values()))
    if match.group(0) == wanted:
        print(f"bump sources: {count} points in {args.config} match the bumps of {args.def_file}")
        return
    if args.write:
        open(args.config, "w").write(text[:match.start()] + wanted + text[match.end():])
        print(f"bump sources: wrote {count} points into {args.config}")
        return
    print(f"bump sources: {args.config} differs from the bumps of {args.def_file}; run make bump-sources")
    print(wanted, end="")
    sys.exit(1)


if __name__ == "__main__":
    main()
