# Layout picture from a DEF

import os

import pya

# Paths come as klayout -rd def_path=... -rd png_path=...
def_path = globals()["def_path"]
png_path = globals()["png_path"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# Read the DEF with the technology, cell and SRAM abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
config.read_lef_with_def = False
print(f"Reading {def_path}")

# Draw cells as outlines and the power grid and pins as layers
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_path, 960, 492)
print(f"Wrote {png_path}")
