import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# the cells come from the kit's views and the macros from the LEF list given
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + "asap7_tech_1x_201209.lef"] \
    + [lef_dir + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] \
    + [lef_dir + "fakeregfile_128x64.lef"] \
    + [os.path.abspath(name) for name in sys.argv[5:]]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(picture, width, height)
