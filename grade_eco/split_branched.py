#!/usr/bin/env python3
"""Split the nets that keep their wires by whether any wire lies above the first pass's top layer."""

import argparse
import re
import sys


def fail(message):
    print(f"split: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="patched DEF")
parser.add_argument("nets", help="file of nets that keep their wires, one a line")
parser.add_argument("top", help="top routing layer of the first pass, such as M4")
parser.add_argument("low", help="file to write: nets whose wires all lie on the top layer or below")
parser.add_argument("high", help="file to write: nets with a wire above it")
args = parser.parse_args()

top = int(re.fullmatch(r"M(\d+)", args.top).group(1)) if re.fullmatch(r"M(\d+)", args.top) else fail(f"layer {args.top}")
wanted = {line.strip() for line in open(args.nets) if line.strip()}
text = open(args.def_file).read()
body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
if not body:
    fail(f"no NETS section in {args.def_file}")
levels = {}
for block in re.split(r"^\s*- ", body.group(1), flags=re.M)[1:]:
    name = block.split(None, 1)[0].replace("\\", "")
    if name in wanted:
        layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", block)]
        if not layers:
            fail(f"net {name} keeps no wire in {args.def_file}")
        levels[name] = max(layers)
missing = wanted - set(levels)
if missing:
    fail(f"nets not in {args.def_file}: {sorted(missing)[:5]}")
low = sorted(name for name, level in levels.items() if level <= top)
high = sorted(name for name, level in levels.items() if level > top)
open(args.low, "w").write("".join(name + "\n" for name in low))
open(args.high, "w").write("".join(name + "\n" for name in high))
print(f"split: {len(low)} nets with wires up to {args.top}, {len(high)} with a wire above it: {' '.join(high)}")
