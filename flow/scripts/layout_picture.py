# klayout -zz -rd src=DEF -rd out=PNG -rd width=W -rd height=H -r flow/scripts/layout_picture.py
import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
cell_lefs = sorted(name for name in os.listdir(kit) if name.startswith("asap7sc7p5t_28") and name.endswith(".lef"))

# technology first, then the cells and the macros
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "asap7_tech_1x_201209.lef"] + [kit + name for name in cell_lefs] + \
    [kit + "fakeregfile_64x64.lef", kit + "fakeram7_256x256.lef"] + \
    [path for path in os.environ.get("EXTRA_LEFS", "").split() if path]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(src, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
