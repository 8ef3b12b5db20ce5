import sys

import pya

# lefs, layer_map, cells_gds, design, top and output come from klayout -rd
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
# the DEF reader builds every standard cell from its LEF, so those cells are emptied and refilled from the kit's GDS,
# while the vias that the reader makes (VIA_*) are drawn geometry and stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(cells_gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

# via check
# a stream read with wrong LEF paths loses every via and says so only in a warning, so each cut layer must have shapes
cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0)}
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
