# Read the layout stream back in KLayout
# klayout -b -r flow/views_gds.py -rd gds=GDS -rd lef=LEF

import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)  # noqa: F821, set by -rd
failures = []

# Check the top cell and its outline against the abstract
tops = [cell.name for cell in layout.top_cells()]
print(f"views_gds: {layout.cells()} cells, top cells {', '.join(tops)}, database unit {layout.dbu} um")
if tops != ["ncic"]:
    failures.append(f"the top cell is not ncic alone: {tops}")
else:
    box = layout.top_cell().dbbox()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())  # noqa: F821
    print(f"views_gds: ncic spans {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f})")
    if not size:
        failures.append("the abstract has no SIZE")
    elif abs(box.width() - float(size.group(1))) > 0.01 or abs(box.height() - float(size.group(2))) > 0.01:
        failures.append(f"ncic is {box.width():.2f} x {box.height():.2f} um but the abstract is {size.group(1)} x {size.group(2)} um")

# Check that every cell placed in the block was merged with its layout
# Empty cells deeper down are the SRAM kit's own.
placed = []
if "ncic" in tops:
    placed = [layout.cell(index) for index in layout.top_cell().each_child_cell()]
    for cell in placed:
        if cell.bbox().empty():
            failures.append(f"cell {cell.name} has no shapes")
print(f"views_gds: {len(placed)} cells placed in ncic, {len(list(layout.layer_indexes()))} layers")

for line in failures:
    print(f"FAIL  {line}")
if failures:
    print("views_gds: FAIL")
    sys.exit(1)
print("views_gds: PASS")
