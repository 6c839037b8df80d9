import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_def, picture = sys.argv[1:3]
image_width, image_height = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (2000, 1300)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(cells, "sg13g2_tech.lef"),
    os.path.join(cells, "sg13g2_stdcell.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
]
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"

view = lay.LayoutView()
view.load_layout(layout_def, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# Cell outlines below the top level, SRAM obstructions and pins, and on a
# routed block its Metal5 wires and TopMetal1 supply straps.
for source, color, dither, width in [
    ("67/0", 0xe0a060, 1, 0),
    ("126/0", 0x707070, 1, 0),
    ("189/4", 0x4a7fb5, 0, 1),
    ("50/4", 0xc9a227, 5, 1),
    ("10/2", 0x000000, 0, 2),
    ("30/2", 0x000000, 0, 2),
]:
    layer = lay.LayerProperties()
    layer.source = source
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = dither
    layer.width = width
    if source == "189/4":
        layer.lower_hier_level = 1
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(picture, image_width, image_height)
