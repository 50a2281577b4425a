# -----------------------------------------------------------------------------
# stream_gds.py
# GDS stream of a routed DEF with kit cells
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------

# The technology file names its LEF by a relative path, which would resolve
# against the DEF's folder, so the LEF list is given in full here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# Cell abstracts from the LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

# -----------------------------------------------------------------------------
# Top cell and its tree only
# -----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.match(cell.name):
        print(f"stream: {cell.name} has no layout and stays an empty instance")
    else:
        print(f"stream: ERROR {cell.name} has no layout")
        errors += 1

result.write(args.out)
instances = sum(1 for _ in result.cell(args.top).each_inst())
print(f"stream: {args.out}, {instances} instances, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
