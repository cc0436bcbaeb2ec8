import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="merge the routed top with the cells' and the partition's GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cell-gds", action="append", required=True)
parser.add_argument("--partition-gds", required=True)
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's own LEF list counts from the DEF's folder, so the LEFs are
# named here in full. Vias then come from the technology LEF and the DEF.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}
print(f"gds: {top.name} from {args.def_file}, {len(placed)} cells below the top")

# Each drawn layout replaces its cell's LEF abstract. The partition's GDS
# holds the kit's cells too, and these are the same layouts again.
drawn = set()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.cell_gds + [args.partition_gds]:
    names = db.Layout()
    names.read(path)
    drawn.update(cell.name for cell in names.each_cell())
    layout.read(path, gds_options)
    print(f"gds: read {path}")

# the kit's unused cells
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# Every cell placed in the DEF must have a drawn layout, vias aside. The
# memories' kit layouts are empty stubs, and so may stay empty.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        continue
    if (cell.name in placed and cell.name not in drawn and not cell.name.startswith("VIA_")) or cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells without layout: {', '.join(sorted(missing)[:10])}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(args.out, save_options)
print(f"gds: wrote {args.out}, {top.child_instances()} instances in {top.name}")
