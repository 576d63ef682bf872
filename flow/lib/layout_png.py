# Layout picture

import pya

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1600, 800)
print(f"layout_png: wrote {out_file}")
