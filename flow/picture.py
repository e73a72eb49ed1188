import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing_blockages = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_def, options, True)
view.max_hier_levels = 2
layout = view.cellview(0).layout()

# Cell outlines, blockages and signal pins only, since the grid would cover the rest.
shown = {"OUTLINE", "PLACEMENT_BLK", "met1.BLK", "met2.PIN", "met3.PIN"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.layer_index() < 0 or layout.get_info(node.layer_index()).name not in shown:
        node.visible = False
    layers.next()

view.zoom_fit()
view.save_image(image, 1200, 800)
