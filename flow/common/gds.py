import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell and block layouts to merge")
parser.add_argument("--allow-empty", default="", help="regular expression of cells with no layout")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed by the DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ABSOLUTE LEF PATHS
# The technology file names its LEF relative to the DEF's folder, and a wrong path only
# warns and loses every via, so the LEFs are given here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# The DEF reader fills each cell from its LEF; those shapes go, and the cells' own layouts
# are read over them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# MIRRORED BLOCKS
# The DEF reader places a mirrored block at its DEF location without the offset of its height,
# so the block's outline would hang below it. Each block instance is moved back so that its
# outline starts at its DEF location.
for inst in list(top.each_inst()):
    if inst.cell.name not in args.blocks:
        continue
    box = inst.dbbox()
    place = inst.dcplx_trans.disp
    shift = db.DVector(place.x - box.left, place.y - box.bottom)
    if shift.x or shift.y:
        inst.transform(db.DCplxTrans(shift))
        print(f"gds: {inst.cell.name} at {place.x:.3f} {place.y:.3f} moved by {shift.x:.3f} {shift.y:.3f}")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# MISSING LAYOUTS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
        else:
            print(f"gds: {cell.name} has no layout, as allowed")
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Without time stamps, the same DEF gives the same file, so a stage run again leaves the GDS
# that a sign-off run has read as it was
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(args.out, options)
print(f"gds: wrote {args.out} with {merged.cells()} cells")
