#!/usr/bin/env python3
"""Copy of a GDS with one standard cell moved"""

import sys

import klayout.db as db

# Four placement sites, in um
SHIFT_UM = 0.216

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Move the first logic cell that carries an instance name, leaving taps, fill and decaps
for instance in top.each_inst():
    name = instance.property(1)
    kind = instance.cell.name
    if name and "ASAP7" in kind and not any(word in kind for word in ("TAPCELL", "FILLER", "DECAP")):
        break
else:
    sys.exit(f"move_cell_gds: no named standard cell in {source}")
instance.transform(db.DCplxTrans(1.0, 0, False, SHIFT_UM, 0))
print(f"move_cell_gds: moved {name} ({instance.cell.name}) by {SHIFT_UM} um in x")

layout.write(target)
print(f"move_cell_gds: wrote {target}")
