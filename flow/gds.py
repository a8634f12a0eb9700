# GDS of one level: the routed DEF streamed by the platform's layer map, with the layouts of the cells and blocks
# merged in. klayout -zz -r flow/gds.py -rd tech=LYT -rd def=DEF -rd lefs="..." -rd gds="..." -rd blocks="..."
#   -rd top=NAME -rd out=GDS [-rd allow_empty=REGEX] [-rd pins_to_metal=1]

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the LEF hold only their abstracts: empty them, keeping the vias that the DEF made.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# A block's own GDS holds copies of the same library cells, which it replaces whole.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

# A block's pins are drawn as pin shapes only: copy them to the metal, so that the wires of the level above end on
# metal.
if pins_to_metal == "1":
    for info in list(layout.layer_infos()):
        if info.datatype == 251:
            metal = layout.layer(info.layer, 0)
            layout.copy_layer(layout.layer(info), metal)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
