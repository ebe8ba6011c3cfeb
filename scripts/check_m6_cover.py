# ============================================================================
# check_m6_cover.py: no top M6 over a partition outside its bands
# ============================================================================

# The partition's abstract closes M6 outside the reserved bands, its supply
# straps and its pin notches. No M6 shape of the top's own wiring may lie
# in that cover, in any placement.

import re
import sys

import pya

M6_LAYER = (60, 0)

arguments = {name: globals().get(name) for name in ("gds", "lef", "partition")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"FAIL  m6_cover           cannot run, no {', '.join(missing)} given")
    sys.exit(1)


def fail(detail):
    print(f"FAIL  m6_cover           {detail}")
    sys.exit(1)


# ============================================================================
# Cover from the abstract
# ============================================================================

try:
    with open(lef) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read {lef}: {error}")

macro = re.search(rf"^MACRO {re.escape(partition)}\s*$(.*?)^END {re.escape(partition)}\s*$", text, re.S | re.M)
if not macro or "\n  OBS" not in macro.group(1):
    fail(f"{lef} has no obstructions of {partition}")
obstructions = macro.group(1)[macro.group(1).index("\n  OBS"):]

cover_rects = []
layer = None
for line in obstructions.splitlines():
    found = re.match(r"\s*LAYER\s+(\S+)", line)
    if found:
        layer = found.group(1)
        continue
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if found and layer == "M6":
        cover_rects.append(pya.DBox(*(float(value) for value in found.groups())))
if not cover_rects:
    fail(f"{lef} closes no M6 over {partition}")

# ============================================================================
# Top layout
# ============================================================================

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]
block = layout.cell(partition)
if block is None:
    fail(f"{gds} holds no cell {partition}")
m6 = layout.find_layer(*M6_LAYER)
if m6 is None:
    fail(f"{gds} has no M6 layer {M6_LAYER[0]}/{M6_LAYER[1]}")

# The abstract's origin is the partition cell's own origin in the GDS.
closed = pya.Region()
placements = 0
for instance in top.each_inst():
    if instance.cell_index != block.cell_index():
        continue
    transform = instance.dcplx_trans
    for rect in cover_rects:
        closed.insert(rect.transformed(transform).to_itype(layout.dbu))
    placements += 1
if placements == 0:
    fail(f"{top.name} places no {partition}")
closed.merge()

# The top's wires and vias, the partition's own layout left out
shapes = top.begin_shapes_rec(m6)
shapes.unselect_cells([block.cell_index()])
wires = pya.Region(shapes)
over = wires & closed
count = over.count()
detail = f"{placements} placements of {partition}, {wires.count()} top M6 shapes"
if count:
    corners = []
    for piece in list(over.each())[:5]:
        box = piece.bbox().to_dtype(layout.dbu)
        corners.append(f"({box.left:.3f}, {box.bottom:.3f}) {box.width():.3f} x {box.height():.3f} um")
    fail(f"{detail}: {count} pieces of top M6 over a partition outside its bands, first at {', '.join(corners)}")
print(f"PASS  m6_cover           {detail}, none over a partition outside its bands")
