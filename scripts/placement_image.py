# ----------------------------------------------------------------------------
# placement_image.py  Small PNG picture of a placed DEF
# ----------------------------------------------------------------------------

# klayout -zz -r scripts/placement_image.py -rd def=IN.def -rd png=OUT.png
#   -rd lefs=A.lef,B.lef,... [-rd size=600]

import pya

size = int(globals().get("size", "600"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [name for name in lefs.split(",") if name]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, size, size)
print(f"placement_image: {png} ({size} x {size})")
