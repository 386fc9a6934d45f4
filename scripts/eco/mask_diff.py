#!/usr/bin/env python3
"""Layers that differ between two GDS files"""

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"mask_diff: FAIL: {message}")
    sys.exit(2)


def layer_names(platform):
    """Names of the kit's layers, from the platform's KLayout technology and layer properties."""
    by_name = {}
    by_number = {}
    technologies = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    properties = glob.glob(os.path.join(platform, "KLayout", "*.lyp"))
    if not technologies or not properties:
        fail(f"no KLayout technology or layer properties under {platform}/KLayout")

    # LEF and DEF names, such as M2 : 20/0 and M2.PIN : 20/251
    text = open(technologies[0]).read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        key = (int(layer), int(datatype))
        by_name[name.upper()] = key
        by_number.setdefault(key, name)

    # Drawing names of the cells' layers, such as Gate drawing at 7/0
    for entry in ElementTree.parse(properties[0]).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        words = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).split()
        if not words:
            continue
        label = words[0] if words[1:2] == ["drawing"] else "_".join(words)
        by_name.setdefault(label.upper(), key)
        by_number.setdefault(key, label)
    return by_name, by_number


def allowed_layers(names, by_name):
    """A name or number without a datatype allows every datatype of that GDS layer."""
    layers, pairs = set(), set()
    for name in names:
        if re.fullmatch(r"\d+/\d+", name):
            pairs.add(tuple(int(part) for part in name.split("/")))
        elif re.fullmatch(r"\d+", name):
            layers.add(int(name))
        elif name.upper() in by_name:
            layer, datatype = by_name[name.upper()]
            if "." in name or datatype != 0:
                pairs.add((layer, datatype))
            else:
                layers.add(layer)
        else:
            fail(f"layer {name} is not in the kit's layer map")
    return layers, pairs


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.count = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.count += obj.count()
        self.area += obj.area()


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells; name one with --top")
    return tops[0]


def texts(layout, cell, layer):
    found = set()
    if layer is None:
        return found
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS at the start")
    parser.add_argument("after", help="GDS to compare with it")
    parser.add_argument("--allowed", nargs="*", default=None,
                        help="layers that may change: kit names (M2, V1, M2.PIN) or numbers (20, 20/0)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder whose KLayout files name the layers")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    args = parser.parse_args()

    by_name, by_number = layer_names(args.platform)
    allowed = allowed_layers(args.allowed, by_name) if args.allowed is not None else None

    print(f"mask_diff: reading {args.before}")
    before = load(args.before)
    print(f"mask_diff: reading {args.after}")
    after = load(args.after)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    before_top = top_cell(before, args.top, args.before)
    after_top = top_cell(after, args.top, args.after)
    dbu = before.dbu

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    print(f"mask_diff: {len(keys)} layers, {args.threads} threads, tiles of {args.tile} um")
    rows = []
    for key in keys:
        start = time.time()
        before_layer = before.find_layer(*key)
        after_layer = after.find_layer(*key)
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.dbu = dbu
        processor.tile_size(args.tile, args.tile)
        processor.input("a", before_top.begin_shapes_rec(before_layer) if before_layer is not None
                        else db.RecursiveShapeIterator())
        processor.input("b", after_top.begin_shapes_rec(after_layer) if after_layer is not None
                        else db.RecursiveShapeIterator())
        receiver = AreaReceiver()
        processor.output("difference", receiver)
        processor.queue("_output(difference, a ^ b)")
        processor.execute(f"XOR of {key[0]}/{key[1]}")
        changed_texts = len(texts(before, before_top, before_layer) ^ texts(after, after_top, after_layer))
        name = by_number.get(key, "")
        area = receiver.area * dbu * dbu
        print(f"mask_diff: {key[0]}/{key[1]} {name}: {area:.4f} um2 in {receiver.count} polygons, "
              f"{changed_texts} texts, {time.time() - start:.1f} s")
        if receiver.count or changed_texts:
            rows.append((key, name, area, receiver.count, changed_texts))

    print(f"mask_diff: {len(rows)} layers differ")
    refused = 0
    if rows:
        print(f"mask_diff: {'layer':>7} {'name':<10} {'area um2':>10} {'polygons':>9} {'texts':>6}  verdict")
    for key, name, area, count, changed_texts in rows:
        verdict = ""
        if allowed is not None:
            layers, pairs = allowed
            permitted = key[0] in layers or key in pairs
            verdict = "allowed" if permitted else "NOT ALLOWED"
            refused += not permitted
        print(f"mask_diff: {key[0]:>4}/{key[1]:<3} {name:<10} {area:>10.4f} {count:>9} {changed_texts:>6}  {verdict}")
    if allowed is not None:
        if refused:
            print(f"mask_diff: FAIL: {refused} layers outside the allowed list differ")
            return 1
        print("mask_diff: PASS: only allowed layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
