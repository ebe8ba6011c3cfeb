# ============================================================================
# stream_gds.py: DEF to GDS with the kit's cell layouts
# ============================================================================

# Run as: klayout -zz -r stream_gds.py -rd tech_file=... -rd def_file=...
#   -rd lef_files="..." -rd gds_files="..." -rd design=... -rd empty_cells=REGEX
#   -rd short_wires=... -rd out_file=...
# and, for a top with a hardened partition,
#   -rd partition=NAME -rd partition_gds=...

import re
import sys

import pya

# ============================================================================
# DEF with the platform's layer map
# ============================================================================

# LEF paths are given absolute: a .lyt's relative ones count from the DEF's
# folder, and a missed LEF loses the vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# ============================================================================
# Cell layouts
# ============================================================================

# Cells made from LEF views are emptied and refilled from the kit's GDS;
# the vias that the DEF instantiates stay, under names of the design's own,
# so that a via of the same name in a partition's layout cannot take their
# place.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.startswith("via"):
        cell.name = f"{design}_{cell.name}"
    else:
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# ============================================================================
# Wires that the DEF reader joins
# ============================================================================

# The first line gives the database units a micron, each further line a
# layer name and a rectangle. These are the true shapes of nets whose DEF
# paths the reader joined.
layer_map = options.lefdef_config.layer_map
top = layout.cell(top_index)
lines = open(short_wires).read().split("\n")
units = 1.0 / layout.dbu / float(lines[0].split()[1])
for line in filter(None, lines[1:]):
    name, *box = line.split()
    target = layout.layer(layer_map.mapping(layer_map.logical(pya.LayerInfo(name))))
    x0, y0, x1, y1 = (round(int(value) * units) for value in box)
    top.shapes(target).insert(pya.Box(x0, y0, x1, y1))

# ============================================================================
# Partition
# ============================================================================

# The partition's cell is marked as a ghost, so its layout merges into it.
# Every other cell of that file whose name exists already (the kit's cells)
# is skipped: the partition was streamed from the same kit files.
partition = globals().get("partition", "")
if partition:
    layout.cell(partition).ghost_cell = True
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(partition_gds, merge)
    if layout.cell(partition).is_empty():
        print(f"[ERROR] {partition} took no layout from {partition_gds}")
        sys.exit(1)

# ============================================================================
# Top cell only
# ============================================================================

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(top_index))

# A macro without a layout (the fakeregfile) stays an empty black box;
# any other empty cell is an error.
allowed = re.compile(empty_cells)
errors = 0
for cell in stream.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allowed.match(cell.name):
        print(f"[INFO] {cell.name} has no layout and stays a black box")
    else:
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1

for cell in stream.each_cell():
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)

stream.write(out_file)
print(f"[INFO] wrote {out_file}: {sum(1 for _ in stream.each_cell())} cells")
