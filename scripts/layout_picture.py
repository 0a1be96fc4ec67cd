# Layout picture of a DEF: klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd png=OUT.png
import os

import pya

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
)
options.lefdef_config.read_lef_with_def = False

# Draw cells and macros without the supply grid, which hides them
view = pya.LayoutView()
view.load_layout(def_file := globals()["def"], options, True)
view.max_hier()
for layer in view.each_layer():
    name = layer.source.split("@")[0]
    if name.startswith(("M5", "M6", "M7", "M8", "M9", "V")):
        layer.visible = False
view.zoom_fit()
view.save_image(png, 800, 800)
print(f"layout_picture: {def_file} -> {png}")
