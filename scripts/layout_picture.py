"""Usage: klayout -zz -r scripts/layout_picture.py -rd layout=LAYOUT.def -rd lefs=/abs/A.lef,/abs/B.lef -rd png=OUT.png

Draws a placed or routed layout from its DEF, with the supply grid left out by the DEF writer, to a
small PNG for the README and the run records. KLayout reads relative LEF paths from the
DEF's folder, so the LEF paths are absolute.
"""

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 800, 780)
