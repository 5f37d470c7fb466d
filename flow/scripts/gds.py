# Streams a routed level to GDS: the DEF's wiring with the standard cells' layouts and the hardened blocks' GDS.
# klayout -zz -r gds.py -rd tech=LYT -rd lefs="..." -rd def_file=DEF -rd wires=LIST -rd top=NAME -rd gds="..." -rd out=GDS
#   -rd allow_empty=REGEX
# The kit's memories ship no layout: their cells stay empty, which allow_empty names. Any other empty cell, or an
# orphan, is an error.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# every wire segment of the database, from the flow's list (DEF units, 1000 to the micron)
layers = {f"M{n}": (number, 0) for n, number in ((1, 19), (2, 20), (3, 30), (4, 40), (5, 50), (6, 60), (7, 70), (8, 80), (9, 90))}
top_cell = layout.cell(top)
with open(wires) as listing:
    for line in listing:
        name, *corners = line.split()
        layer = layout.layer(*layers[name])
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in corners)
        top_cell.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top)
copy.copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
result.write(out)
print(f"gds: {out}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
