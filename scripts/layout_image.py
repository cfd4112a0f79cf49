"""Render a placed or routed DEF to PNG with KLayout, for runs/ and the README."""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "routing"):
    sys.exit("usage: layout_image.py DEF PNG PIXELS [routing]")
def_file, png_file, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
routing = len(sys.argv) == 5
if not os.path.isfile(def_file):
    sys.exit(f"layout_image: no file {def_file}")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram_256x128.lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# supply straps above M4 hide the cells; a routing picture shows the signal layers M2 to M7 only
signal_layers = ("M2", "M3", "M4", "M5", "M6", "M7")
for layer in view.each_layer():
    source = layer.source_name or ""
    if routing:
        layer.visible = any(source.startswith(metal) for metal in signal_layers) and "VIA" not in source.upper()
    elif any(metal in source for metal in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")):
        layer.visible = False

view.zoom_fit()
view.save_image(png_file, pixels, pixels)
if not os.path.isfile(png_file):
    sys.exit(f"layout_image: {png_file} was not written")
