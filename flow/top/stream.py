import os
import sys
import tempfile

import pya

# lefs, layer_map, cells_gds, macro_gds, block_gds, design, top and output come from klayout -rd
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# cell views
# the DEF reader builds every standard cell and macro from its LEF, so those cells are emptied and refilled from
# their GDS; the vias that the reader makes (VIA_*) are drawn geometry and stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(cells_gds)
# the kit's SRAM views hold some cells that are empty in their own GDS (edge, corner and tap cells of the bit
# array); those are noted, and only a cell that the views do draw counts as missing
empty_in_views = set()
for path in [cells_gds] + macro_gds.split():
    view = pya.Layout()
    view.read(path)
    empty_in_views.update(cell.name for cell in view.each_cell() if cell.is_empty())
for path in macro_gds.split():
    layout.read(path)

# hardened blocks
# A block's GDS holds its own copies of the standard cells and its own via cells. The standard cells are emptied
# before the merge, so that the kit's views stay the only ones, and every other cell below the block is renamed
# after it, because a via cell of the same name may differ between the two levels.
standard_cells = set()
library = pya.Layout()
library.read(cells_gds)
for cell in library.each_cell():
    standard_cells.add(cell.name)

for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in standard_cells:
            cell.clear()
        else:
            cell.name = f"{block_top.name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name in empty_in_views:
        print(f"stream: note: cell {cell.name} is empty in its own view")
    elif cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

# via check
# a stream read with wrong LEF paths loses every via and says so only in a warning, so each cut layer must have shapes
cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0), "TopVia2": (133, 0)}
top_cell = stream.cell(top)
for name, (layer, datatype) in cut_layers.items():
    index = stream.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = top_cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"stream: {name} {count} shapes")
    if count == 0:
        errors += 1

# no dates in the library and cell headers, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(output, save_options)
print(f"stream: {output} written with {errors} errors")
sys.exit(1 if errors else 0)
