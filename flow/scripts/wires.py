# Routed layout picture

import pya

tech = pya.Technology()
tech.load(f"{kit}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.001

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{kit}/KLayout/asap7.lyp")
view.max_hier()

# Show only the routing layers
colours = [0x3060ff, 0xff3030, 0x30d030, 0xffd020, 0xd040d0, 0x30d0d0]
shown = [int(number) for number in layers.split(",")]
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    if props.visible:
        colour = colours[shown.index(props.source_layer) % len(colours)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#000000")

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"Wrote {png}")
