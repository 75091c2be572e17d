# ==============================================================
# top_gds.py   Top GDS merged with the partitions' GDS
# ==============================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# --------------------------------------------------------------
# DEF with the platform's layer map
# --------------------------------------------------------------

# The layer map and pin, label and via settings come from the
# platform's technology file. Its LEF paths are relative to where the
# flow runs, so every LEF is named here by its full path instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

# --------------------------------------------------------------
# Cell and partition layouts
# --------------------------------------------------------------

# The DEF leaves each master as an empty cell of its name, and each
# library fills its cells in place. The partitions' GDS files hold
# their own copies of the kit's cells, so every cell read again
# replaces the one of its name instead of adding its shapes a second
# time, and the partitions replace the outlines made from their LEFs.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# --------------------------------------------------------------
# Black boxes
# --------------------------------------------------------------

# Macros with no layout stay empty cells, which sign-off reads as
# their LEF pins. Any other empty cell is a master that no library
# holds, and stops the merge.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            cell.clear()
            cell.ghost_cell = False
            continue
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

layout.write(args.out)
print(f"gds: wrote {args.out} with {len(top.called_cells())} cells under {args.top}")
