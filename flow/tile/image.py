import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
# mode 1 draws every cell from its LEF, as no GDS is read
config.macro_resolution_mode = 1
# the property hands out a copy, so the settings are written back
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.max_hier()
for layer in view.each_layer():
    layer.visible = layer.source_name in ("OUTLINE", "Metal4", "Metal2.PIN")
view.zoom_fit()
view.save_image(output, 1000, 1200)
