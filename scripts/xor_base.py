#!/usr/bin/env python3
"""XOR of every layer below M1 between two layouts of one cell: fails on any difference."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("reference")
parser.add_argument("other")
args = parser.parse_args()

# GDS layers of M1 to M9 and V1 to V9 in the kit's map. Everything else (wells, fins, active, gate,
# implants, threshold layers, V0, cell outlines) lies below M1.
ROUTING = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}

layouts = []
for path in (args.reference, args.other):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"xor_base: no cell {args.top} in {path}")
    layouts.append((layout, top))

layers = set()
for layout, _ in layouts:
    for info in layout.layer_infos():
        if info.layer not in ROUTING:
            layers.add((info.layer, info.datatype))
if not layers:
    sys.exit("xor_base: no layer below M1 in either layout")

store = db.DeepShapeStore()
store.threads = args.threads
differences = 0
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    count = 0 if xor.is_empty() else xor.count()
    differences += count
    print(f"xor_base: {layer}/{datatype}: {count} shapes differ")

if differences:
    sys.exit(f"xor_base: {differences} shapes below M1 differ")
print(f"xor_base: {len(layers)} layers below M1 equal")
