# Picture of a placed or routed DEF with KLayout, for the README and the run records
import os
import glob
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_64x64", "fakeram7_128x64", "fakeregfile_128x64")]
# abstracts of hardened blocks, for a level above the block
lefs += os.environ.get("PICTURE_LEFS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# straps above M4 hide the cells and macros
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(".")[0].split(" ")[0]
    if name[:2] in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8") or name[:1] == "P" and name[1:2].isdigit():
        layer.visible = False
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "600")), int(os.environ.get("PICTURE_HEIGHT", "900")))
