# Layout picture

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
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"Wrote {png}")
