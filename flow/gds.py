import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layer map and reader options from the platform
# The technology names its LEF relative to the DEF's folder, so every LEF is given by full path here, or the
# signal vias are lost with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
# A placement blockage (the notch's) is a placer keep-out with no mask of its own. The reader would draw it on
# a layer outside the kit's layer table, so it is left out of the layout.
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# cells from the kit's layout
# The DEF reader draws each master from its LEF. Those drawings are cleared, vias aside, and the kit's GDS
# then fills the cells of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# checks
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name} kept: the kit has no layout for it")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(f"{errors} errors, no GDS written")
merged.write(args.out)
print(f"wrote {args.out}: {merged.cells()} cells")
