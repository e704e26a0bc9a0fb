# Run as: klayout -zz -r scripts/stream_gds.py -rd design=D -rd out=G -rd tech=T -rd gds="A B" -rd empty=PATTERN
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: ERROR: {message}")
    sys.exit(1)


# TECHNOLOGY
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.produce_obstructions = False

# DESIGN
# The DEF brings the wires, vias, pins and the cell placements. Cell views
# come from LEF here and are replaced by the library GDS below.
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gave no top cell")
top_index = top.cell_index()

# CELL VIEWS
# Every cell except the top and the generated vias is emptied, so that the
# library GDS alone gives its shapes.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA"):
        continue
    placed.add(cell.name)
    cell.clear()

for path in gds.split():
    layout.read(path)

# A placed cell without shapes is allowed only for the macros that have no
# layout, which sign-off treats as black boxes.
missing = []
for cell in layout.each_cell():
    if cell.name in placed and cell.is_empty() and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    fail(f"no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Library cells that the design does not place are left out
for cell in list(layout.each_cell()):
    if cell.cell_index() != top_index and cell.name not in placed and not cell.name.startswith("VIA"):
        if cell.parent_cells() == 0:
            cell.prune_cell()

# CHECKS
# The stack ends at M7: no shape may stand on V7, M8 or above.
above = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (75, 80, 85, 90, 95):
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes:
            above.append(f"{info.layer}/{info.datatype}: {shapes}")
if above:
    fail(f"shapes above M7: {', '.join(above)}")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top_index)
layout.write(out, writer)
print(f"stream_gds: wrote {out} ({top.name}, {len(placed)} cells, empty allowed: {empty})")
