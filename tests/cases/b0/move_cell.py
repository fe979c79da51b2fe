#!/usr/bin/env python3
"""Copy of a layout with its first inverter moved one site to the right, for the XOR case."""

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
site = int(round(0.054 / layout.dbu))
for inst in top.each_inst():
    if inst.cell.name.startswith("INV"):
        inst.transform(db.Trans(site, 0))
        print(f"move_cell: {inst.cell.name} moved by {site * layout.dbu:.3f} um")
        break
else:
    sys.exit(f"move_cell: no inverter in {top_name}")
layout.write(target)
