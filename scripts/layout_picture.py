"""Layout picture of a placed or routed level, from its DEF.

Run with KLayout's Python:
    klayout -zz -r scripts/layout_picture.py -rd source=build/hbmc_chan/3_place.def -rd png=doc/hbmc_chan_place.png
"""

import glob
import os

import klayout.db as db
import klayout.lay as lay

# Read the DEF with the kit's LEF views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef/fakeregfile_64x64.lef")))
lefs += [os.path.abspath(path) for path in extra_lefs.split(",") if path] if "extra_lefs" in globals() else []

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
print(f"layout_picture: reading {source}")

# Draw it at a fixed size
view = lay.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.zoom_fit()

# Hide the upper metals, so that the straps do not hide the placement
hidden = ("M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "PLACEMENT_BLK", "REGIONS")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.split(".")[0] in hidden or properties.source.split(".")[0].split("/")[0] in hidden:
        properties.visible = False
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("grid-visible", "false")
box = view.active_cellview().layout().top_cell().dbbox()
height = 480
width = max(160, int(height * box.width() / box.height()))
view.save_image(png, width, height)
print(f"layout_picture: wrote {png}")
