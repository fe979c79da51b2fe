#!/usr/bin/env python3
"""Spare-cell map of one level: its groups, the spares that stepping B0 uses, the reach and a picture."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--title", required=True, help="section title")
parser.add_argument("--def", dest="def_file", required=True, help="the B0 database as DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and block abstracts")
parser.add_argument("--used", required=True, help="spares taken by the B0 change (b0_spares.tsv)")
parser.add_argument("--image", required=True, help="path of the picture as the document names it")
parser.add_argument("--rst", required=True)
parser.add_argument("--svg", required=True)
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare_map: {message}")


# Cell and block sizes
sizes = {}
blocks = set()
for path in args.lef:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(name)
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# Database
text = open(args.def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
if not rows:
    fail(f"no rows in {args.def_file}")
row_ys = sorted({row[1] for row in rows})
row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
core = (min(r[0] for r in rows), row_ys[0], max(r[0] + r[2] * r[3] for r in rows), row_ys[-1] + row_height)

components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
place_pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \S+)*? \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.M)
macros = []
groups = defaultdict(list)
for name, master, x, y, orient in place_pattern.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    match = re.match(r"(spare_g\d+)_", name)
    if match:
        groups[match.group(1)].append((name, master, box))
    elif master in blocks:
        macros.append(box)
if not groups:
    fail(f"no spare groups in {args.def_file}")

# Spares in use
used = {}
uses = []
with open(args.used) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        used[row["spare"]] = row["change"]
        uses.append(row)


def group_box(cells):
    return (min(c[2][0] for c in cells), min(c[2][1] for c in cells),
            max(c[2][2] for c in cells), max(c[2][3] for c in cells))


def kind(master):
    return master.split("_")[0]


boxes = {group: group_box(cells) for group, cells in groups.items()}
contents = {group: Counter(kind(c[1]) for c in cells) for group, cells in groups.items()}
common = Counter(tuple(sorted(c.items())) for c in contents.values()).most_common(1)[0][0]
group_use = {group: sorted({used[c[0]] for c in cells if c[0] in used}) for group, cells in groups.items()}


# Reach: from each point of the core outside the macros, at 1 um, to the far corner of the nearest
# complete group
def reach(names):
    xs = numpy.arange(core[0] + 0.5, core[2], 1.0)
    ys = numpy.arange(core[1] + 0.5, core[3], 1.0)
    px, py = numpy.meshgrid(xs, ys)
    px = px.ravel()
    py = py.ravel()
    inside = numpy.zeros(px.shape, dtype=bool)
    for x0, y0, x1, y1 in macros:
        inside |= (px > x0) & (px < x1) & (py > y0) & (py < y1)
    px = px[~inside]
    py = py[~inside]
    best = numpy.full(px.shape, numpy.inf)
    for name in names:
        x0, y0, x1, y1 = boxes[name]
        far = numpy.hypot(numpy.maximum(abs(px - x0), abs(px - x1)), numpy.maximum(abs(py - y0), abs(py - y1)))
        best = numpy.minimum(best, far)
    worst = int(numpy.argmax(best))
    return float(best[worst]), float(px[worst]), float(py[worst])


# A group stays complete while one cell of every kind in it is free.
def is_complete(cells):
    free = {kind(c[1]) for c in cells if c[0] not in used}
    return free == {kind(c[1]) for c in cells}


complete = [group for group, cells in groups.items() if is_complete(cells)]
reach_a0 = reach(list(groups))
reach_b0 = reach(complete)


# Document section
def table(header, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return lines + [""]


def describe(counts):
    parts = []
    for name, count in sorted(counts):
        parts.append(f"{count} x {name}" if count > 1 else name)
    return ", ".join(parts)


title = args.title
lines = [
    f".. Generated by scripts/spare_map.py from the B0 database of {args.level}. Do not edit.",
    "",
    title,
    "-" * len(title),
    "",
]
lines += table(
    ["figure", "value"],
    [
        ["spare groups", len(groups)],
        ["cells in a group", describe(common)],
        ["spare gates used by B0", len(used)],
        ["groups that B0 leaves complete", len(complete)],
        ["reach in A0", f"{reach_a0[0]:.1f} um, worst at ({reach_a0[1]:.1f}, {reach_a0[2]:.1f})"],
        ["reach in B0, to complete groups", f"{reach_b0[0]:.1f} um, worst at ({reach_b0[1]:.1f}, {reach_b0[2]:.1f})"],
    ],
)
lines += [
    f".. image:: {args.image}",
    f"   :alt: spare groups of {args.level}, with those that B0 uses",
    "",
]
lines += table(
    ["B0 change", "gate driven", "spare", "reach (um)", "farthest pin (um)"],
    [[row["change"], f"``{row['gate']}``", f"``{row['spare']}``", row["reach_um"], row["farthest_pin_um"]]
     for row in uses],
)
body = []
for group in sorted(groups):
    x0, y0, x1, y1 = boxes[group]
    cells = str(sum(contents[group].values()))
    if tuple(sorted(contents[group].items())) != common:
        cells = describe(contents[group].items())
    body.append([group, f"{x0:.2f}", f"{y0:.2f}", cells, ", ".join(group_use[group]) or ""])
lines += table(["group", "x (um)", "y (um)", "cells", "used by B0"], body)
open(args.rst, "w").write("\n".join(lines))

# Picture
margin = 10
scale = (args.width - 2 * margin) / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale)) + 2 * margin + 40


def sx(x):
    return margin + (x - die[0]) * scale


def sy(y):
    return margin + (die[3] - y) * scale


def rect(box, fill, stroke="none", grow=0.0):
    x0, y0, x1, y1 = box
    width = max((x1 - x0) * scale, grow)
    tall = max((y1 - y0) * scale, grow)
    cx = (sx(x0) + sx(x1)) / 2
    cy = (sy(y0) + sy(y1)) / 2
    return (f'<rect x="{cx - width / 2:.1f}" y="{cy - tall / 2:.1f}" width="{width:.1f}" height="{tall:.1f}" '
            f'fill="{fill}" stroke="{stroke}" stroke-width="1"/>')


svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">',
       f'<rect x="0" y="0" width="{args.width}" height="{height}" fill="white"/>',
       rect(core, "#f2f2f2")]
for box in macros:
    svg.append(rect(box, "#b0b0b0"))
for group in sorted(groups):
    colour = "#30a030" if group in complete else "#c03030"
    svg.append(rect(boxes[group], "#e08020" if group_use[group] and group in complete else colour, grow=5.0))
for row in uses:
    ax, ay = float(row["anchor_x_um"]), float(row["anchor_y_um"])
    svg.append(f'<line x1="{sx(ax):.1f}" y1="{sy(ay):.1f}" x2="{sx(float(row["x_um"])):.1f}" '
               f'y2="{sy(float(row["y_um"])):.1f}" stroke="#2050c0" stroke-width="1"/>')
    svg.append(f'<circle cx="{sx(ax):.1f}" cy="{sy(ay):.1f}" r="2.5" fill="#2050c0"/>')
wx, wy = sx(reach_b0[1]), sy(reach_b0[2])
for dx, dy in ((6, 6), (6, -6)):
    svg.append(f'<line x1="{wx - dx:.1f}" y1="{wy - dy:.1f}" x2="{wx + dx:.1f}" y2="{wy + dy:.1f}" '
               f'stroke="black" stroke-width="2"/>')
svg.append(rect(die, "none", "black"))
legend = ["green: untouched group, orange: used by B0 and still complete, red: no longer complete",
          f"blue: gate that a B0 spare drives, cross: worst reach in B0 ({reach_b0[0]:.1f} um)"]
for index, line in enumerate(legend):
    svg.append(f'<text x="{margin}" y="{height - 26 + 16 * index}" font-family="DejaVu Sans" '
               f'font-size="12">{line}</text>')
svg.append("</svg>")
open(args.svg, "w").write("\n".join(svg) + "\n")

print(f"spare_map: {args.level}: {len(groups)} groups, {len(used)} spares used, "
      f"reach {reach_a0[0]:.1f} um in A0 and {reach_b0[0]:.1f} um in B0")
