# GDS of a level: the routed DEF with the cells' layouts merged in, run in KLayout
#   klayout -zz -r gds_merge.py -rd def_file=DEF -rd top=TOP -rd out=GDS -rd tech=LYT -rd lefs="..."
#     -rd layouts="..." [-rd empty=REGEX]

import os
import re
import sys

import klayout.db as db

# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute first.
lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = layouts.split()
empty_allowed = re.compile(globals().get("empty", "") or "^$")

# Reader settings
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so
# the full list is given here instead, and no other LEF in that folder is read.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
layer_map = lefdef.layer_map.to_string()
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_merge: ERROR the DEF has no cell {top}")
    sys.exit(1)

# Cell layouts
# The DEF reader fills each master with its LEF view. Those views are emptied and marked as
# ghosts, so each takes the drawing of the first layout file that holds it and the files after
# it change nothing. A hardened block is listed before the kit, so its cells keep its own copy.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for layout_file in layout_files:
    layout.read(layout_file, merge_options)

# Pin shapes onto the drawing layers
# The DEF's pins land on the pin datatype alone. Each is copied to the drawing datatype of its
# metal, so that a wire of the level above that ends on any part of a pin touches real metal.
drawing = {}
for name, number, kind in re.findall(r"'(\w+) : (\d+)/(\d+)'", layer_map):
    drawing[name] = (int(number), int(kind))
pins = {}
for name, number, kind in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", layer_map):
    pins[name] = (int(number), int(kind))
for name, (number, kind) in pins.items():
    source = layout.find_layer(number, kind)
    if source is None or name not in drawing:
        continue
    target = layout.layer(*drawing[name])
    top_cell.shapes(target).insert(top_cell.shapes(source))

# Top cell and what it uses
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() or cell.bbox().empty():
        if empty_allowed.match(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"gds_merge: ERROR {cell.name} is not placed under {top}")
        errors += 1
# KLayout turns only a numeric exit status into the process's own.
if errors:
    print(f"gds_merge: {errors} errors, no GDS written")
    sys.exit(1)

result.write(out)
print(f"gds_merge: wrote {out} with {result.cells()} cells")
