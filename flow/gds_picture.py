# ==============================================================================
# gds_picture.py  Small PNG picture of the final GDS
# ==============================================================================
# Run with the Python that has the klayout module:
#   python flow/gds_picture.py GDS PNG

import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Pin and supply labels are left out: at this scale they overlap into an
# unreadable band along the top and right edges
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 850)
