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

# Cells by threshold voltage (their implant layers) over their grey
# outlines, memory macros (orange) and partitions (blue) by their
# obstructions. The wires and
# the supply mesh on M6 to M9, which would cover the die, are not drawn.
styles = {
    "LVTN": 0x9ec9f0, "LVTP": 0x9ec9f0,
    "RVTN": 0xa8dca0, "RVTP": 0xa8dca0,
    "SLVTN": 0xf0a0a0, "SLVTP": 0xf0a0a0,
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = view.cellview(node.cellview()).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info is not None and info.name else ""
    base, _, purpose = name.partition(".")
    if base in styles:
        node.fill_color = styles[base]
        node.frame_color = styles[base]
        node.dither_pattern = 0
        node.visible = True
    elif name == "OUTLINE":
        node.fill_color = 0xd8d8d8
        node.frame_color = 0xb0b0b0
        node.dither_pattern = 1
        node.visible = True
    elif name == "M4.OBS":
        # the memory macros, which block M1 to M4
        node.fill_color = 0xe8a040
        node.frame_color = 0xc07010
        node.dither_pattern = 2
        node.visible = True
    elif name == "M5.OBS":
        # the partitions' abstracts, which block M1 to M5 and hide the M4 layer beneath
        node.fill_color = 0x7090d0
        node.frame_color = 0x3050a0
        node.dither_pattern = 0
        node.visible = True
    else:
        node.visible = False
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
