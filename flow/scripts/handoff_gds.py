"""Read-back of a hand-off GDS against its LEF."""

import re
import sys

import klayout.db as db

gds, lef, name, abstract_only = sys.argv[1:5]

layout = db.Layout()
layout.read(gds)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    faults.append(f"top cells {tops}, expected [{name}]")

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
if not size:
    faults.append(f"{lef} gives no SIZE")
elif layout.has_cell(name):
    box = layout.cell(name).dbbox()
    drawn = (round(box.width(), 3), round(box.height(), 3))
    given = (round(float(size.group(1)), 3), round(float(size.group(2)), 3))
    if drawn != given:
        faults.append(f"drawn {drawn[0]} x {drawn[1]} um, LEF gives {given[0]} x {given[1]} um")

# A cell left empty is a missing view, unless the kit gives it as an abstract only
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
abstracts = [cell for cell in empty if re.fullmatch(abstract_only, cell)]
empty = [cell for cell in empty if cell not in abstracts]
if abstracts:
    print(f"{name}.gds: empty abstract-only cells {abstracts}")
if empty:
    faults.append(f"{len(empty)} empty cells, first {empty[:5]}")

for fault in faults:
    print(f"FAIL: {name}.gds: {fault}")
print(f"{name}.gds: {layout.cells()} cells, {len(faults)} failures")
sys.exit(1 if faults else 0)
