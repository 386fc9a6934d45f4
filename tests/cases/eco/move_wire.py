#!/usr/bin/env python3
"""Copy of a DEF with the first wire of one clock net moved by a track"""

import re
import sys

# Two M3 tracks, in DEF units
SHIFT = 72

source, target = sys.argv[1], sys.argv[2]
in_nets = False
net = None
clock = False
moved = None
with open(source) as file, open(target, "w") as out:
    for line in file:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and moved is None:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                clock = False
            clock = clock or "+ USE CLOCK" in line
            wire = re.match(r"(\s*\+ ROUTED \S+ )(.*)$", line)
            if clock and wire:
                # Shift every x coordinate that the segment gives
                shifted = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + SHIFT} ", wire.group(2))
                line = wire.group(1) + shifted + "\n"
                moved = net
        out.write(line)

if moved is None:
    sys.exit(f"move_wire: no routed clock net in {source}")
print(f"move_wire: moved the first wire of clock net {moved} by {SHIFT} in x")
