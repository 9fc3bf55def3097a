import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# cell outlines, regions, pins and the M8 and M9 mesh
shown = {"OUTLINE": 0x404040, "REGIONS": 0xff8000, "M4.PIN": 0xd00000, "M5.PIN": 0xd00000, "M6.PIN": 0xd00000,
         "M7.PIN": 0xd00000, "M8": 0xa0c0ff, "M9": 0xa0e0a0}
# a routed database also shows the signal wires of M2 to M7
if "route" in definition or "final" in definition:
    shown.update({"M2": 0xc0c0c0, "M3": 0xb0b0e0, "M4": 0xe0b0b0, "M5": 0xb0d0b0, "M6": 0xe0d0a0, "M7": 0xd0a0d0})
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(0).layout().get_info(properties.layer_index()).name
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 1 if name in ("OUTLINE", "REGIONS", "M8", "M9") else 0
        properties.width = 2 if name == "REGIONS" else 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1600, 1240)
