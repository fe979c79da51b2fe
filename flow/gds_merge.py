"""Stream a final DEF to GDS and put the cells' own layouts in place of their abstracts."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="abstracts of hardened blocks")
parser.add_argument("--gds", nargs="*", default=[], help="layouts of hardened blocks")
parser.add_argument("--out", required=True)
parser.add_argument("--empty", default=r"fakeregfile_.*", help="cells that may stay empty")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Layer map and LEF/DEF options from the platform's technology file
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which loses every via when the
# DEF lies elsewhere. We give the full paths instead.
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(lef_dir, "fakeregfile_128x64.lef")]
lefs += [os.path.abspath(path) for path in args.lef]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# Empty every abstract and mark it a ghost, so that the first layout read for it fills it and
# later files that bring the same cell add nothing.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
gds_files = [os.path.abspath(path) for path in args.gds]
gds_files += [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for path in gds_files:
    print(f"reading {path}")
    layout.read(path, read_options)

# Top cell alone, without what the cell libraries bring but the design doesn't use
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

errors = 0
allowed = re.compile(args.empty)
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1

result.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
