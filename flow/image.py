import pya

# Arguments come from klayout -rd: def_file, lef_files (space separated), image
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# Draw each LEF macro's own shapes. By default a macro with FOREIGN waits for
# a GDS cell and is drawn as an empty ghost.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("guiding-shape-visible", "false")

# Cell outlines and the macro pins on M4
colours = {"OUTLINE": 0x3060c0, "M4": 0xc03030}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 5 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 2400, 1200)
