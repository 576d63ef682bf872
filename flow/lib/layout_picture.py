# Layout picture with macro outlines

import pya

# Draw the cell outlines, the signal metals from M3 up and the macro outlines on white
# The supply rails on M1 and M2 and the mesh on M8 and M9 cover most of the die, so they are left out.
styles = [
    ("cells", "100/0", 0xb0b0b0, 0xd8d8d8, 0),
    ("M3", "30/0", 0xd04040, 0xd04040, 1),
    ("M4", "40/0", 0x2f9e44, 0x2f9e44, 1),
    ("M5", "50/0", 0xe08a00, 0xe08a00, 1),
    ("M6", "60/0", 0x3b6fd6, 0x3b6fd6, 1),
    ("M7", "70/0", 0x8e44ad, 0x8e44ad, 1),
    ("macros", "1000/0", 0x000000, 0xf5d142, 2),
    ("marked", "1001/0", 0xff00ff, 0xff00ff, 0),
    ("die", "235/0", 0x000000, 0x000000, 1),
]

view = pya.LayoutView()
view.load_layout(gds_file, False)

# Draw the macro outlines, which the black-box views leave empty
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.layer(1000, 0)
with open(macro_boxes) as handle:
    for line in handle:
        name, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        top.shapes(outline).insert(pya.DBox(x0, y0, x1, y1))
# Draw the marked cells, if a list is given (the ECO's own cells)
marked = layout.layer(1001, 0)
if "marked_boxes" in globals() and marked_boxes:
    with open(marked_boxes) as handle:
        for line in handle:
            name, *box = line.split()
            x0, y0, x1, y1 = (float(value) for value in box)
            top.shapes(marked).insert(pya.DBox(x0, y0, x1, y1))
view.set_config("background-color", "#ffffff")
view.clear_layers()
for name, source, frame, fill, dither in styles:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 2000, 1000)
print(f"layout_png: wrote {out_file}")
