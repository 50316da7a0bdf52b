# ----------------------------------------------------------------------------
# layout_image.py  Small PNG picture of a GDS
# ----------------------------------------------------------------------------

# klayout -zz -r scripts/layout_image.py -rd gds=IN.gds -rd png=OUT.png [-rd size=800]

import pya

size = int(globals().get("size", "800"))

# Routing layers, seal ring and cell outlines, each in its own colour
layers = [
    ("189/4", 0x808080),
    ("10/0",  0x3060ff),
    ("30/0",  0x20a020),
    ("50/0",  0xe08000),
    ("67/0",  0xc000c0),
    ("126/0", 0xd02020),
    ("134/0", 0x806040),
    ("39/0",  0x000000),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

for source, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.update_content()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, size, size)
print(f"layout_image: {png} ({size} x {size})")
