# usage: klayout -zz -r flow/picture.py -rd layout=DEF -rd image=PNG -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_routing = False
config.produce_special_routing = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, "", True)
view.max_hier()
view.min_hier_levels = 1
view.clear_layers()

# cell and macro outlines only
outline = pya.LayerPropertiesNode()
outline.source = "1000/0@1"
outline.frame_color = 0x8a8a8a
outline.fill_color = 0xb9cdee
outline.dither_pattern = 0
view.insert_layer(view.end_layers(), outline)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1400, 680)
