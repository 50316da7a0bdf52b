# ----------------------------------------------------------------------------
# layout_image.py  Small PNG picture of a GDS
# ----------------------------------------------------------------------------

# klayout -zz -r scripts/layout_image.py -rd gds=IN.gds -rd png=OUT.png
#   [-rd lyp=LAYERS.lyp] [-rd size=800] [-rd hide=LAYER/DATATYPE,...]

import pya

size = int(globals().get("size", "800"))
hidden = {entry for entry in globals().get("hide", "").split(",") if entry}

view = pya.LayoutView()
view.load_layout(gds, globals().get("lyp", ""), True)
view.max_hier()

# Fill and pin text would turn the picture grey at this scale.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = f"{properties.source_layer}/{properties.source_datatype}"
    if key in hidden or properties.source_datatype in (22, 25):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, size, size)
print(f"layout_image: {png} ({size} x {size})")
