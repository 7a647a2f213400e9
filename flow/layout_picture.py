# usage: klayout -zz -r flow/layout_picture.py -rd layout=GDS -rd image=PNG
import pya

view = pya.LayoutView()
view.load_layout(layout, True)
view.max_hier()
view.clear_layers()

# metals from met1 up, the power grid on top
for number, color in ((68, 0x4f6fd0), (69, 0xd04f4f), (70, 0x3fa05a), (71, 0xc09030), (72, 0x8a5fc0)):
    layer = pya.LayerPropertiesNode()
    layer.source = "%d/20@1" % number
    layer.frame_color = color
    layer.fill_color = color
    layer.dither_pattern = 0
    layer.transparent = False
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1400, 680)
