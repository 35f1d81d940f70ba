# Layout picture of a placed or routed level, for runs/ and the README
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=build/lane/3_place.def -rd png=runs/lane_place.png [-rd lef=extra.lef,...]
import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
extra_lefs = [path for path in globals().get("lef", "").split(",") if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
] + extra_lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path if "def_path" in globals() else globals()["def"], options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

# Keep the outline's aspect ratio in a picture about 700 pixels tall
box = view.cellview(0).cell.dbbox()
height = 700
width = max(200, int(height * box.width() / box.height()))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
