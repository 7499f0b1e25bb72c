# ============================================================================
# save_picture.py: KLayout drawing of a placed DEF
# ============================================================================

import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(index).layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# The die outline, cells in grey, M5 straps and pins in blue, and the SRAMs'
# M4 pins in red
def show(info, fill, frame, solid, levels):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layout.layer(info)
    node.source_cellview = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    if levels:
        node.set_lower_hier_level(levels[0], False)
        node.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), node)

view.clear_layers()
for info in layout.layer_infos():
    name = info.name or ""
    if name == "OUTLINE":
        show(info, 0x000000, 0x000000, False, (0, 1))
        show(info, 0xc8c8c8, 0xa0a0a0, True, (1, 2))
    elif name.startswith("M5"):
        show(info, 0x3060c8, 0x3060c8, True, None)
    elif name.startswith("M4.PIN"):
        show(info, 0xe09090, 0xe09090, True, None)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(width * box.height() / box.width())
view.save_image(os.environ["PICTURE_FILE"], width, height)
